set top $::env(LOOP_TOP)
set work $::env(LOOP_WORK)
set clock $::env(LOOP_CLOCK)
set reset $::env(LOOP_RESET)
set reset_cycles $::env(LOOP_RESET_CYCLES)

# Macros are cut at their pins: each instance of a module named in LOOP_CUT is read as a black
# box, its outputs become inputs that both sides share and its inputs become outputs that the
# miter compares. A proof then holds for any macro behind those pins, and the proof carries no
# memory array as state.
set cut_modules {}
if {[info exists ::env(LOOP_CUT)]} {
  set cut_modules $::env(LOOP_CUT)
}

# A link with invariants: each side is read under a wrapper, loop_check, that adds an output for
# each invariant of that side (scripts/loop_wrap.py), and the miter compares those outputs too.
# The invariants only strengthen the induction; a proof proves them with the ports.
set invariants ""
if {[info exists ::env(LOOP_INVARIANTS)]} {
  set invariants $::env(LOOP_INVARIANTS)
}
set module $top

# the clock gate of the RTL, read as a register enable (scripts/loop_ungate.py)
set gate_module orford_clock_gate
if {[info exists ::env(LOOP_GATE)]} {
  set gate_module $::env(LOOP_GATE)
}

# How clocks are modelled: 'enables' reads each clock gate as the enable of the registers
# behind it, so that every register is one latch stepped once a cycle; 'edges' keeps the
# gates' latch model and turns every clock edge into logic (clk2fflogic), which doubles the
# state. The engines do better with one or the other on different links, so a link may name
# its model (LOOP_CLOCK_MODEL).
set clock_model enables
if {[info exists ::env(LOOP_CLOCK_MODEL)] && $::env(LOOP_CLOCK_MODEL) ne ""} {
  set clock_model $::env(LOOP_CLOCK_MODEL)
}
if {$clock_model ni {enables edges}} {
  error "$module: FAIL, no clock model named $clock_model"
}
set gate_args {}
if {$clock_model eq "enables"} {
  set gate_args [list --blackboxed-module $gate_module]
}
if {$invariants ne ""} {
  set top loop_check
}

# the list of one side, with the wrapper of that side added where the link has invariants
proc side_list {side list_file} {
  if {$::invariants eq ""} {
    return $list_file
  }
  set handle [open $list_file]
  set files [split [string trim [read $handle]] "\n"]
  close $handle
  set source [lsearch -inline -all $files */$::module.sv]
  if {[llength $source] != 1} {
    error "$::module: FAIL, the $side list holds [llength $source] files named $::module.sv"
  }
  set wrapper $::work/$side.wrap.sv
  exec python3 scripts/loop_wrap.py --module $::module --source [lindex $source 0] \
    --invariants $::invariants --side $side --out $wrapper
  set wrapped $::work/$side.wrap.f
  set handle [open $wrapped w]
  puts $handle [join [concat $files [list $wrapper]] "\n"]
  close $handle
  return $wrapped
}

proc read_variant {name list_file} {
  set handle [open $list_file]
  set files [split [string trim [read $handle]] "\n"]
  close $handle
  set cut_args {}
  foreach cut $::cut_modules {
    lappend cut_args --blackboxed-module $cut
  }
  yosys read_slang --top $::top {*}$::gate_args {*}$cut_args {*}$files
  yosys hierarchy -top $::top
  yosys proc
  yosys chformal -remove
  yosys flatten
  foreach cut $::cut_modules {
    yosys tee -q -o $::work/cut_count.txt select -count $::top/t:$cut
    set handle [open $::work/cut_count.txt]
    set count [regexp -inline {[0-9]+} [read $handle]]
    close $handle
    if {$count > 0} {
      yosys expose -evert $::top/t:$cut
      puts "$::module: $count instance(s) of $cut cut at their pins in the $name"
    }
  }
  # the clock gates become register enables, so that every register runs on the one clock
  if {$::clock_model eq "edges"} {
    yosys memory -nomap
    yosys memory_map
    yosys opt_clean
    yosys rename $::top $name
    yosys design -stash $name
    return
  }
  yosys write_rtlil $::work/$name.flat.il
  yosys design -reset
  set ::env(LOOP_UNGATE_IN) $::work/$name.flat.il
  set ::env(LOOP_UNGATE_OUT) $::work/$name.ungated.il
  set ::env(LOOP_UNGATE_CLOCK) $::clock
  set ::env(LOOP_UNGATE_GATE) $::gate_module
  set ::env(LOOP_UNGATE_REGS) $::work/$name.regs
  if {[catch {exec yosys -q -y scripts/loop_ungate.py 2>@1} output]} {
    error "$::module: FAIL, the $name's clock gates could not be read as enables: $output"
  }
  puts $output
  yosys read_rtlil $::work/$name.ungated.il
  yosys hierarchy -top $::top
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys rename $::top $name
  yosys design -stash $name
}

read_variant golden [side_list golden $::env(LOOP_RECORD_LIST)]
read_variant candidate [side_list candidate $::env(LOOP_RTL_LIST)]

yosys design -copy-from golden -as golden golden
yosys design -copy-from candidate -as candidate candidate

# A link with a refinement map (MODULE.map in the golden side's folder) is proved in one
# step (scripts/loop_step.py): both sides' registers are cut, the golden registers are given
# by the map from the candidate's, and one combinational check covers the outputs, the next
# state and the state after the reset sequence. No sequential engine runs.
if {[info exists ::env(LOOP_MAP)] && $::env(LOOP_MAP) ne ""} {
  if {$clock_model ne "enables" || $invariants ne ""} {
    error "$module: FAIL, a link with a map needs the clock model 'enables' and no invariant file"
  }
  foreach name {golden candidate} {
    yosys design -reset
    yosys design -copy-from $name -as $name $name
    yosys sim -clock $clock -resetn $reset -rstlen $reset_cycles -n $reset_cycles -zinit -w $name
    yosys write_rtlil $work/$name.step.il
  }
  set ::env(LOOP_STEP_WORK) $work
  set ::env(LOOP_STEP_MAP) $::env(LOOP_MAP)
  if {[catch {exec yosys -q -y scripts/loop_step.py 2>@1} output]} {
    error "$module: FAIL, the one-step check could not be written: $output"
  }
  puts $output
  set handle [open $::env(LOOP_RTL_LIST)]
  set package [lsearch -inline -all [split [string trim [read $handle]] "\n"] *_pkg.sv]
  close $handle
  yosys design -reset
  yosys read_slang --top loop_step {*}$package $work/golden.step.v $work/candidate.step.v $work/step.sv
  yosys hierarchy -top loop_step
  yosys proc
  yosys flatten
  yosys opt -fast
  yosys write_rtlil $work/step.il
  yosys delete -port loop_step/w:why loop_step/w:why_next loop_step/w:why_out
  yosys techmap
  yosys opt -fast
  yosys aigmap
  yosys setundef -zero
  yosys write_aiger $work/step.aig
  set here [pwd]
  cd $work
  catch {exec timeout $::env(LOOP_STEP_LIMIT_S) yosys-abc -c "read_aiger step.aig; strash; iprove -v"} output
  cd $here
  set handle [open $work/abc.log w]
  puts $handle $output
  close $handle
  if {[regexp -line {^(Networks are (NOT EQUIVALENT|not equivalent)|SATISFIABLE)[^\n]*} $output line]} {
    error "$module: the link's two sides differ, or the map or an invariant does not hold: [string trim $line] (see $work/step.il, outputs why, why_next, why_out and $work/step.json)"
  }
  if {[regexp -line {^(Networks are equivalent|UNSATISFIABLE)} $output]} {
    puts "$module: the link's two sides are equal: proved by iprove in one step with the map $::env(LOOP_MAP)"
    return
  }
  error "$module: FAIL, no answer from iprove on the one-step check in $::env(LOOP_STEP_LIMIT_S) s"
}

# A link whose invariant file names registers 'apart' compares every other register that both
# sides name alike, as an output of the miter: the proof then carries the whole register
# correspondence of the two sides, which makes it inductive where the engines do not find it
# alone. The registers named apart are left out.
set apart {}
if {$invariants ne ""} {
  set handle [open $invariants]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*apart\s+(\S+)\s*(#.*)?$} $line -> name]} {
      lappend apart $name
    }
  }
  close $handle
}
if {[llength $apart] > 0} {
  if {$clock_model ne "enables"} {
    error "$module: FAIL, registers named apart need the clock model 'enables'"
  }
  # the wires that registers drive on each side, as scripts/loop_ungate.py listed them
  foreach side {golden candidate} {
    set handle [open $work/$side.regs]
    set wires($side) {}
    foreach line [split [string trim [read $handle]] "\n"] {
      foreach wire [lrange [split $line "\t"] 1 end] {
        lappend wires($side) {*}$wire
      }
    }
    close $handle
    set wires($side) [lsort -unique $wires($side)]
  }
  set compared 0
  foreach wire $wires(golden) {
    if {$wire in $apart || [lsearch -exact $wires(candidate) $wire] < 0} {
      continue
    }
    set pattern [string map {[ ? ] ?} $wire]
    yosys expose golden/w:$pattern candidate/w:$pattern
    incr compared
  }
  foreach name $apart {
    if {[lsearch -exact $wires(golden) $name] < 0 || [lsearch -exact $wires(candidate) $name] < 0} {
      error "$module: FAIL, $name is named apart but is no register of both sides"
    }
  }
  puts "$module: $compared registers that both sides name alike are compared too, [llength $apart] named apart"
}
yosys miter -equiv -flatten golden candidate miter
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
# With clock model 'enables' every register runs on the clock port (scripts/loop_ungate.py
# checks that), so each register is one latch of the AIGER model, stepped once a cycle.
if {$clock_count > 0} {
  yosys sim -clock in_$clock -resetn in_$reset -rstlen $reset_cycles -n $reset_cycles -zinit -w miter
  yosys setundef -init -zero
  if {$clock_model eq "edges"} {
    yosys clk2fflogic
  }
}
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys setundef -zero
yosys write_aiger -zinit $work/miter.aig

# prove with abc: the sequential engines first, then interpolation
# abc runs in the work folder, where dprove leaves the part that it could not solve
proc abc_run {engine} {
  set here [pwd]
  cd $::work
  catch {exec yosys-abc -c "read_aiger miter.aig; strash; $engine"} output
  cd $here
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
    error "$module: record and rtl differ: [string trim $line]"
  }
  if {[regexp -line {^(Networks are equivalent|Property proved|UNSATISFIABLE)} $output]} {
    puts "$module: record = rtl: proved by [lindex $engine 0]"
    return
  }
}
error "$module: FAIL, no answer from dprove, nor from pdr or int in $limit s each"
