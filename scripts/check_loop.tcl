set netlist $::env(LOOP_NETLIST)
set register_file $::env(LOOP_REGISTERS)
set sdc_file $::env(LOOP_SDC)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$lef.lef
}
foreach liberty $::env(LOOP_LIBERTY) {
  read_liberty $liberty
}
read_verilog $netlist
link_design orford

# loop registers from the netlist walk
set loop [dict create]
set handle [open $register_file]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set loop $name 1
  }
}
close $handle
if {[dict size $loop] == 0} {
  puts "check-loop FAIL: no loop registers in $register_file"
  exit 1
}
foreach name [dict keys $loop] {
  if {[get_cells -quiet $name] eq ""} {
    puts "check-loop FAIL: loop register $name is not in $netlist"
    exit 1
  }
}

# the exception commands are recorded as the constraints call them, then run as usual
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command loop_check_$command
  proc $command {args} [string map [list COMMAND $command] {
    global exceptions
    lappend exceptions [list COMMAND $args]
    uplevel 1 [linsert $args 0 loop_check_COMMAND]
  }]
}
read_sdc $sdc_file

set loop_clocks {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    if {[dict exists $loop [get_full_name $register]]} {
      lappend loop_clocks [get_name $clock]
      break
    }
  }
}
puts "check-loop: $sdc_file, [dict size $loop] loop registers on [join $loop_clocks {, }], [llength $exceptions] exceptions"
if {$loop_clocks eq ""} {
  puts "check-loop FAIL: no clock reaches the loop registers"
  exit 1
}

# does one side of an exception take in a loop register
proc side_reaches {objects} {
  global loop loop_clocks
  foreach object $objects {
    if {![regexp {_p_(\w+)$} $object -> kind]} {
      return 1
    }
    switch $kind {
      Clock {
        if {[get_name $object] in $loop_clocks} {
          return 1
        }
      }
      Instance {
        if {[dict exists $loop [get_full_name $object]]} {
          return 1
        }
      }
      Pin {
        if {[dict exists $loop [get_full_name [get_cells -of_objects $object]]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set reaching 0
foreach exception $exceptions {
  lassign $exception command arguments
  set from {}
  set to {}
  set has_from 0
  set has_to 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -regexp -- $word {
      {^-(rise_|fall_)?from$} {
        incr i
        lappend from {*}[lindex $arguments $i]
        set has_from 1
      }
      {^-(rise_|fall_)?to$} {
        incr i
        lappend to {*}[lindex $arguments $i]
        set has_to 1
      }
      {^-(rise_|fall_)?through$} {
        incr i
      }
    }
  }

  # a -through is not followed, so it counts as reaching when both ends do
  set from_hit [expr {!$has_from || [side_reaches $from]}]
  set to_hit [expr {!$has_to || [side_reaches $to]}]
  if {$from_hit && $to_hit} {
    incr reaching
    set shown [lmap word $arguments {
      expr {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]] ? "([llength $word] objects)" : $word}
    }]
    puts "check-loop: $command [join $shown] reaches the loop registers"
  }
}

if {$reaching > 0} {
  puts "check-loop FAIL: $reaching exceptions in $sdc_file reach the loop registers"
  exit 1
}
puts "check-loop PASS: none of the [llength $exceptions] exceptions in $sdc_file reaches the loop registers"
