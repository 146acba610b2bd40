set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_size [lindex $::env(CTS_ARGS) [expr {[lsearch $::env(CTS_ARGS) -sink_clustering_size] + 1}]]
set ::cts_block $block

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a leaf reaches its clock port through buffers only, never through a gate
proc ungated_source {net} {
  set name [$net getName]
  if {[info exists ::ungated_source_of($name)]} {
    return $::ungated_source_of($name)
  }
  set source ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set source [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input ne "NULL"} {
        set source [ungated_source $input]
      }
    }
  }
  set ::ungated_source_of($name) $source
  return $source
}

# leaf buffers of the register tree, by clock port
set leaves [dict create]
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set source [ungated_source $net]
  if {$source ne ""} {
    dict lappend leaves $source [$driver getInst]
  }
}
dict for {source buffers} $leaves {
  puts "cts: [llength $buffers] register leaves on $source"
}

proc nearest_leaf {buffers x y} {
  set best ""
  set best_distance 0
  foreach buffer $buffers {
    lassign [centre_of $buffer] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  return $best
}

# a new leaf buffer on a net of the tree
proc leaf_on {input master name x y} {
  set sibling [odb::dbInst_create $::cts_block $master $name]
  [$sibling findITerm A] connect $input
  set net [odb::dbNet_create $::cts_block ${name}_clock]
  $net setSigType CLOCK
  [$sibling findITerm Y] connect $net
  $sibling setLocation [expr {round($x)}] [expr {round($y)}]
  $sibling setPlacementStatus PLACED
  return $net
}

# memories: each gets a leaf of its own beside its clock pin, a sibling of
# the nearest register leaf on its clock; the clock pin takes 25 fF, about
# the load of a whole register leaf, so the memory leaf is a BUFx8
# where that leaf is over 20 um away, the new leaf hangs one level higher,
# so that the wire out to the memory does not make it late
set memory_leaf [$db findMaster BUFx8_ASAP7_75t_L]
set far_leaf [expr {20 * $dbu}]
set index 0
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set source [ungated_source [$block findNet $net_name]]
  if {![dict exists $leaves $source]} {
    utl::error FLW 20 "no register leaf on '$source' for $inst_name/$pin_name"
  }
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  set leaf [nearest_leaf [dict get $leaves $source] $x $y]
  lassign [centre_of $leaf] leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  set input [[$leaf findITerm A] getNet]
  set level "a sibling of"
  set parent [driver_of $input]
  if {$distance > $far_leaf && $parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set input [[[$parent getInst] findITerm A] getNet]
    set level "a level above"
  }
  $iterm connect [leaf_on $input $memory_leaf memory_clock_leaf_$index $x $y]
  puts [format "cts: %s on %s %s, %.1f um away" $inst_name $level [$leaf getName] [expr {double($distance) / $dbu}]]
  incr index
}
puts "cts: $index memories hung on the register tree"

# leaves near the spare clusters get room for the flops of an eco: the
# nearest register leaf is split in two, each half keeping its own loads
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+[0-9]*)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
dict for {cluster members} $clusters {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre_of $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set leaf [nearest_leaf [dict get $leaves clk] $x $y]
  set net [[$leaf findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of [$iterm getInst]] load_x load_y
      lappend loads [list $iterm $load_x $load_y]
    }
  }
  set loads [lsort -real -index 1 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set moved_x 0.0
  set moved_y 0.0
  foreach load $moved {
    set moved_x [expr {$moved_x + [lindex $load 1]}]
    set moved_y [expr {$moved_y + [lindex $load 2]}]
  }
  set moved_x [expr {$moved_x / max(1, [llength $moved])}]
  set moved_y [expr {$moved_y / max(1, [llength $moved])}]
  set half [leaf_on [[$leaf findITerm A] getNet] [$leaf getMaster] ${cluster}_clock_leaf $moved_x $moved_y]
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $half
  }
  set kept [expr {[llength $loads] - [llength $moved]}]
  set distance [expr {(abs([lindex [centre_of $leaf] 0] - $x) + abs([lindex [centre_of $leaf] 1] - $y)) / $dbu}]
  puts [format "cts: %s leaf %s %.1f um away, split %d + %d, room %d + %d" $cluster [$leaf getName] \
    $distance $kept [llength $moved] [expr {$leaf_size - $kept}] [expr {$leaf_size - [llength $moved]}]]
}

# supplies of the new leaves
global_connect

# chains again, now that each flop has its leaf
source $::env(ORFORD_ROOT)/flow/scan_reorder.tcl

# the constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
source $::env(ORFORD_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en stays free in the flow, so that the shift paths into SI get hold
# repair; each sign-off mode holds it by its own case analysis
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "cts: clock latency and skew at $corner"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}

repair_timing_helper -setup

# the platform bars the HB delay cells with every *xp* cell; hold repair
# alone may use them, because the resizer otherwise takes them for small
# buffers, the scan-in port buffers among them
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "cts: clock latency and skew at $corner after repair"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
