set start_time [clock milliseconds]
set step_time $start_time

proc step_done {name} {
  set now [clock milliseconds]
  puts [format "eco: %s took %.1f s" $name [expr {($now - $::step_time) / 1000.0}]]
  set ::step_time $now
}

# libraries, database and constraints
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cluster $::env(ECO_CLUSTER)
set context [string range $cluster [string length spare_context] end]
step_done "loading"

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_to {inst x y} {
  lassign [centre_of $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc register_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire getLength] [[$wire getBBox] xMin] [[$wire getBBox] yMin] [[$wire getBBox] xMax] [[$wire getBBox] yMax]]
}

proc extract_for_timing {label} {
  set spef $::env(ECO_DIR)/$label.spef
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  read_spef $spef
}

proc report_slack {label} {
  puts "eco: timing $label, extracted"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    puts "eco: $label setup and hold at $corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
}

# timing before, from the routed metal
extract_for_timing before
report_slack before
step_done "extraction and timing before"

# snapshot of the placement and the wires
set before_place [dict create]
set fill_before 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_before
    continue
  }
  dict set before_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set before_wires [dict create]
foreach net [$block getNets] {
  dict set before_wires [$net getName] [wire_signature $net]
}

# spare cluster
set members {}
foreach inst [$block getInsts] {
  if {[string match ${cluster}_* [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  utl::error FLW 40 "no spare cluster $cluster"
}
set x 0.0
set y 0.0
foreach inst $members {
  lassign [centre_of $inst] inst_x inst_y
  set x [expr {$x + $inst_x}]
  set y [expr {$y + $inst_y}]
}
set cluster_x [expr {round($x / [llength $members])}]
set cluster_y [expr {round($y / [llength $members])}]
puts [format "eco: %s has %d cells, centre (%.2f, %.2f) um" $cluster [llength $members] \
  [expr {double($cluster_x) / $dbu}] [expr {double($cluster_y) / $dbu}]]

# split clock leaf and its sibling half
set half [$block findInst ${cluster}_clock_leaf]
if {$half eq "NULL"} {
  utl::error FLW 41 "no clock leaf was split for $cluster"
}
set trunk [[$half findITerm A] getNet]
set sibling NULL
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $half || [[$iterm getMTerm] getName] ne "A"} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [register_loads $output] == 0} {
    continue
  }
  if {$sibling eq "NULL" || [distance_to $inst {*}[centre_of $half]] < [distance_to $sibling {*}[centre_of $half]]} {
    set sibling $inst
  }
}
set leaf $half
if {$sibling ne "NULL" && [distance_to $sibling $cluster_x $cluster_y] < [distance_to $half $cluster_x $cluster_y]} {
  set leaf $sibling
}
set leaf_net [[$leaf findITerm Y] getNet]
foreach buffer [list $half $sibling] {
  if {$buffer eq "NULL"} {
    continue
  }
  puts [format "eco: leaf %s, %d registers before, %.1f um from the cluster" [$buffer getName] \
    [register_loads [[$buffer findITerm Y] getNet]] [expr {double([distance_to $buffer $cluster_x $cluster_y]) / $dbu}]]
}
set leaf_before [register_loads $leaf_net]

# chain link ahead of the nearest driven SI on the leaf
set next_flop NULL
foreach iterm [$leaf_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL" || [string match *tie* [$scan_net getName]]} {
    continue
  }
  set driver [driver_of $scan_net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {$next_flop eq "NULL" || [distance_to $inst $cluster_x $cluster_y] < [distance_to $next_flop $cluster_x $cluster_y]} {
    set next_flop $inst
  }
}
if {$next_flop eq "NULL"} {
  utl::error FLW 42 "no chained register on [$leaf_net getName]"
}
set chain_in [[$next_flop findITerm SI] getNet]
set scan_enable [[$next_flop findITerm SE] getNet]
set chain_name unknown
set chain_lines {}
set chains [open $::env(ECO_CHAINS)]
while {[gets $chains line] >= 0} {
  set position [lsearch -exact $line [string map {\\ ""} [$next_flop getName]]]
  if {$position >= 3} {
    set chain_name [lindex $line 0]
    set line [join [lreplace [linsert $line $position eco_flop_0 eco_flop_1] 2 2 [expr {[lindex $line 2] + 2}]] " "]
  }
  lappend chain_lines $line
}
close $chains
puts "eco: chain $chain_name, new registers go ahead of [$next_flop getName] (SI net [$chain_in getName])"
report_checks -to [$next_flop getName]/SI -path_delay min -corner fast -format end -digits 1

# two nets of the context near the cluster, as stand-in inputs of the spare gate
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp "^g_context\\\\?\\\[$context\\\\?\\\]" [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|BUF|TIE)} $master_name] || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
      continue
    }
    lappend candidates [list [distance_to $inst $cluster_x $cluster_y] $net]
  }
}
set candidates [lsort -integer -index 0 $candidates]
if {[llength $candidates] < 2} {
  utl::error FLW 43 "fewer than two nets of context $context to tap"
}
set tapped [list [lindex $candidates 0 1] [lindex $candidates 1 1]]
foreach net $tapped {
  puts "eco: stand-in input [$net getName]"
}

# spare gate, taken off its tie
set gate NULL
foreach inst $members {
  if {[string match XOR2* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq "NULL"} {
  utl::error FLW 44 "no spare XOR2 in $cluster"
}
set tie_net [[$gate findITerm A] getNet]
set edited_nets [list $tie_net $chain_in $leaf_net $scan_enable {*}$tapped]
step_done "choosing"

# the edits; routes of touched nets are redone at the end of the session
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# the spare and its tie net are dont_touch, so the flag is cleared for the
# edit and set again afterwards to keep repair off them
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
foreach pin {A B} net $tapped {
  set iterm [$gate findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
$tie_net setDoNotTouch 1
set gate_net [odb::dbNet_create $block eco_spare_d]
[$gate findITerm Y] connect $gate_net
$gate setDoNotTouch 1
lappend edited_nets $gate_net
puts "eco: [$gate getName] drives the new registers' D (stand-in function)"

# the registers go in as a pair, so the chain still inverts an even number
# of extra times and the expected scan-out keeps its polarity
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set hold_master [$db findMaster BUFx2_ASAP7_75t_L]
set new_flops {}
set new_cells {}
set scan_net $chain_in
[$next_flop findITerm SI] disconnect
foreach index {0 1} {
  set flop [odb::dbInst_create $block $flop_master eco_flop_$index]
  [$flop findITerm CLK] connect $leaf_net
  [$flop findITerm D] connect $gate_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_net
  set flop_out [odb::dbNet_create $block eco_flop_${index}_scan]
  [$flop findITerm QN] connect $flop_out
  $flop setLocation [expr {$cluster_x + $index * round(1.08 * $dbu)}] $cluster_y
  $flop setPlacementStatus PLACED
  lappend new_flops $flop

  # neighbouring flops on one leaf have no skew to absorb a bare QN to SI
  # link, so each new link gets a hold buffer as the flow gave the others
  set hold [odb::dbInst_create $block $hold_master eco_hold_$index]
  [$hold findITerm A] connect $flop_out
  set scan_net [odb::dbNet_create $block eco_hold_${index}_scan]
  [$hold findITerm Y] connect $scan_net
  $hold setLocation [expr {$cluster_x + $index * round(1.08 * $dbu)}] [expr {$cluster_y + round(0.27 * $dbu)}]
  $hold setPlacementStatus PLACED
  lappend new_cells $flop $hold
  lappend edited_nets $flop_out $scan_net
}
[$next_flop findITerm SI] connect $scan_net
global_connect

# legal places for the new registers only
remove_fillers
set kept_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  dict set kept_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $kept_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach cell $new_cells {
  lassign [$cell getLocation] cell_x cell_y
  puts [format "eco: %s at (%.3f, %.3f) um, %.1f um from the cluster centre" [$cell getName] \
    [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] \
    [expr {double([distance_to $cell $cluster_x $cluster_y]) / $dbu}]]
}
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
step_done "edits and placement"

# incremental route
foreach net $edited_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
step_done "global route"
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1
step_done "detailed route"

# figures
set added 0
set moved 0
set fill_after 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_after
    continue
  }
  set name [$inst getName]
  if {![dict exists $before_place $name]} {
    incr added
    continue
  }
  if {[dict get $before_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: moved $name"
  }
}
set removed 0
foreach name [dict keys $before_place] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne [wire_signature $net]} {
    incr rerouted
  }
}
set violations 0
if {[file exists $::env(ECO_DIR)/eco_route_drc.rpt]} {
  set drc_file [open $::env(ECO_DIR)/eco_route_drc.rpt]
  while {[gets $drc_file line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $drc_file
}
puts "eco: cells added $added, removed $removed, moved $moved"
puts "eco: fill and decap cells $fill_before before, $fill_after after"
puts "eco: nets with new wires $rerouted, of them edited [llength $edited_nets]"
puts "eco: router violations $violations"
puts "eco: leaf [$leaf getName] registers $leaf_before before, [register_loads $leaf_net] after"

extract_for_timing after
report_slack after
foreach flop $new_flops {
  report_checks -to [$flop getName]/SI -path_delay min -corner fast -format end -digits 1
  report_checks -to [$flop getName]/D -path_delay max -corner slow -format end -digits 1
}
report_checks -to [$next_flop getName]/SI -path_delay min -corner fast -format end -digits 1
step_done "extraction and timing after"

write_def $::env(ECO_DEF)
set chains [open $::env(ECO_DIR)/eco_scan_chains.txt w]
puts $chains [join $chain_lines "\n"]
close $chains
step_done "writing"
puts [format "eco: run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
