set top $::env(LOOP_TOP)
set work $::env(LOOP_WORK)
set clock $::env(LOOP_CLOCK)
set reset $::env(LOOP_RESET)
set reset_cycles $::env(LOOP_RESET_CYCLES)

proc read_variant {name list_file} {
  set handle [open $list_file]
  set files [split [string trim [read $handle]] "\n"]
  close $handle
  yosys read_slang --top $::top {*}$files
  yosys hierarchy -top $::top
  yosys proc
  yosys chformal -remove
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys rename $::top $name
  yosys design -stash $name
}

read_variant golden $::env(LOOP_RECORD_LIST)
read_variant candidate $::env(LOOP_RTL_LIST)

yosys design -copy-from golden -as golden golden
yosys design -copy-from candidate -as candidate candidate
yosys miter -equiv -flatten -ignore_gold_x golden candidate miter
yosys hierarchy -top miter
yosys opt -fast

# a module without the clock is compared as logic alone
yosys tee -q -o $work/clock_count.txt select -count miter/w:in_$clock
set handle [open $work/clock_count.txt]
set clock_count [regexp -inline {[0-9]+} [read $handle]]
close $handle

# start both sides from the state that the reset leaves
# Registers that the reset does not set start at zero in both designs, as in a two-state
# simulation. A difference that only their power-up value could show is not seen here.
if {$clock_count > 0} {
  yosys sim -clock in_$clock -resetn in_$reset -rstlen $reset_cycles -n $reset_cycles -zinit -w miter
  yosys setundef -init -zero
  yosys clk2fflogic
}
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys setundef -zero
yosys write_aiger -zinit $work/miter.aig

# prove with abc: the sequential engines first, then interpolation
proc abc_run {engine} {
  catch {exec yosys-abc -c "read_aiger $::work/miter.aig; strash; $engine"} output
  set handle [open $::work/abc.log a]
  puts $handle "== $engine\n$output"
  close $handle
  return $output
}

# an engine that gives up, runs out of time or crashes leaves the next one to try,
# and no proof from any of them is a failure. LOOP_ENGINES can give another list,
# engines separated by semicolons.
set limit $::env(LOOP_ABC_LIMIT_S)
set engines [list dprove "pdr -T $limit" "int -T $limit"]
if {[info exists ::env(LOOP_ENGINES)]} {
  set engines [split $::env(LOOP_ENGINES) ";"]
}

file delete $work/abc.log
foreach engine $engines {
  set output [abc_run $engine]
  if {[regexp -line -nocase {^[^\n]*(not equivalent|was asserted|\mSATISFIABLE)[^\n]*} $output line]} {
    error "$top: record and rtl differ: [string trim $line]"
  }
  if {[regexp -line {^(Networks are equivalent|Property proved|UNSATISFIABLE)} $output]} {
    puts "$top: record = rtl: proved by [lindex $engine 0]"
    return
  }
}
error "$top: FAIL, no answer from dprove, nor from pdr or int in $limit s each"
