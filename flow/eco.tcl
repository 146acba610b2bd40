set start_time [clock milliseconds]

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

proc escaped {name} {
  if {[string first \\ $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc plain {name} {
  string map {\\ ""} $name
}

proc find_inst {name} {
  foreach candidate [list $name [escaped $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 60 "eco: no instance $name"
}

proc find_net {name} {
  foreach candidate [list $name [escaped $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [centre_of $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc is_physical {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# cell family: the name without drive strength and threshold flavour
proc family_of {cell} {
  regsub {_ASAP7_75t_[A-Z]+$} $cell {} cell
  regsub {x(p[0-9]+|[0-9]+)f?$} $cell {} cell
  return $cell
}

# every cell of the clock networks, from the clock ports through buffers,
# inverters and clock gates down to the registers and macros
proc clock_tree_cells {} {
  set found [dict create]
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in {clk axi_clk}} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc extract_for_timing {label} {
  set spef $::env(ECO_DIR)/$label.spef
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  read_spef $spef
}

proc report_slack {label} {
  puts "eco: $label, worst setup, total setup and worst hold"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner {slow fast} {
    puts "eco: $label, setup and hold at $corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
}

# timing before, from the routed metal
extract_for_timing before
report_slack before

# placement, masters and clock tree before
set before [dict create]
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set fill_before [expr {[llength [$block getInsts]] - [dict size $before]}]
set clock_before [clock_tree_cells]
puts "eco: [dict size $before] cells, [dict size $clock_before] of them in the clock trees"

# edit commands for the edit list
set edited_nets [dict create]
set new_cells {}
set new_registers {}
set cluster ""
set cluster_x 0
set cluster_y 0
set spares {}
set emptied_nets {}
set spares_used 0
# the spare that each gate of the edit list took, by the gate's name in the list
set spare_of [dict create]
proc spare_of_name {name} {
  return [[dict get $::spare_of $name] getName]
}
set changed_endpoints {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::edited_nets [$net getName] 1
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
    lappend ::emptied_nets [$old getName]
  }
  $iterm connect $net
  touch $net
}

# spare cells near the changed logic, used first
proc use_cluster {name} {
  set ::cluster $name
  set ::spares {}
  # none: new cells only, each placed by its connections or beside a named cell
  if {$name eq "none"} {
    puts "eco: no spare cluster, new cells only"
    return
  }
  set x 0.0
  set y 0.0
  set members 0
  foreach inst [$::block getInsts] {
    if {![string match ${name}_* [$inst getName]]} {
      continue
    }
    lassign [centre_of $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr members
    if {![regexp {_(tie|clock_leaf)$} [$inst getName]]} {
      lappend ::spares $inst
    }
  }
  if {![llength $::spares]} {
    utl::error FLW 61 "eco: no spare cluster $name"
  }
  set ::cluster_x [expr {round($x / $members)}]
  set ::cluster_y [expr {round($y / $members)}]
  puts [format "eco: cluster %s, %d spares around (%.2f, %.2f) um" $name [llength $::spares] \
    [expr {double($::cluster_x) / $::dbu}] [expr {double($::cluster_y) / $::dbu}]]
}

proc new_net {name} {
  if {[find_net $name] ne "NULL"} {
    utl::error FLW 62 "eco: net $name exists already"
  }
  touch [odb::dbNet_create $::block [escaped $name]]
}

# a signal is INSTANCE/PIN, for the net on that pin, or a net by name
proc signal {name} {
  set net [find_net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 63 "eco: no net or connected pin $name"
}

proc connect_pins {inst pins} {
  dict for {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 64 "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    attach $iterm [signal $name]
  }
}

proc place_near_pins {inst pins} {
  set x 0
  set y 0
  set count 0
  dict for {pin name} $pins {
    set driver [driver_of [signal $name]]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] ne "NONE"} {
      lassign [centre_of [$driver getInst]] driver_x driver_y
      incr x $driver_x
      incr y $driver_y
      incr count
    }
  }
  if {$count} {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  } else {
    set x $::cluster_x
    set y $::cluster_y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a new gate moved onto a named cell, for a late input that should not travel
proc place_beside {inst_name other_name} {
  if {[dict exists $::spare_of $inst_name]} {
    puts "eco: $inst_name stays where its spare [spare_of_name $inst_name] lies"
    return
  }
  set inst [find_inst $inst_name]
  if {[lsearch -exact $::new_cells $inst] < 0} {
    utl::error FLW 74 "eco: $inst_name is not a new cell"
  }
  $inst setLocation {*}[[find_inst $other_name] getLocation]
}

# a gate of the resynthesized cone: a free spare of its family if the
# cluster has one, else a new cell by its connections
proc new_gate {name cell pins} {
  set family [family_of $cell]
  set best NULL
  foreach spare $::spares {
    if {[family_of [[$spare getMaster] getName]] ne $family} {
      continue
    }
    set fits 1
    dict for {pin signal_name} $pins {
      if {[$spare findITerm $pin] eq "NULL"} {
        set fits 0
      }
    }
    if {$fits} {
      set best $spare
      break
    }
  }
  if {$best ne "NULL"} {
    set ::spares [lsearch -all -inline -not -exact $::spares $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::tie_nets $net
      }
    }
    connect_pins $best $pins
    $best setDoNotTouch 1
    dict set ::spare_of $name $best
    incr ::spares_used
    puts "eco: $name on spare [$best getName]"
    return
  }
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 65 "eco: no cell $cell for $name"
  }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  connect_pins $inst $pins
  place_near_pins $inst $pins
  lappend ::new_cells $inst
  puts "eco: $name new $cell"
}

# a register of the resynthesized cone, as the scan flop of the same drive,
# on the clock leaf of a named register or else of the cluster
proc new_register {name cell pins {clock_like ""}} {
  regsub {^DFFHQN} $cell SDFH cell
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 66 "eco: no scan cell $cell for $name"
  }
  if {$clock_like ne ""} {
    set leaf [[[find_inst $clock_like] findITerm CLK] getNet]
  } else {
    set leaf [[[find_inst ${::cluster}_clock_leaf] findITerm Y] getNet]
  }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  connect_pins $inst $pins
  # clock nets are dont_touch after the tree is built, so the flag is lifted for the one new sink
  set kept [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  attach [$inst findITerm CLK] $leaf
  $leaf setDoNotTouch $kept
  # a register with a sibling goes beside it, on its leaf and among its chain's neighbours; its
  # data, one bit from a spare cluster that may lie far off, is what travels
  if {$clock_like ne ""} {
    $inst setLocation {*}[[find_inst $clock_like] getLocation]
    $inst setPlacementStatus PLACED
  } else {
    place_near_pins $inst $pins
  }
  lappend ::new_cells $inst
  lappend ::new_registers $inst
  lappend ::changed_endpoints "[$inst getName]/D"
  puts "eco: $name new $cell on [$leaf getName]"
}

proc reconnect {inst_name pin name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 67 "eco: $inst_name has no pin $pin"
  }
  # a kept point is dont_touch: the mark is lifted for the edit and set again
  set kept [$inst isDoNotTouch]
  if {$kept} {
    $inst setDoNotTouch 0
    puts "eco: $inst_name is dont_touch, lifted for the edit of $pin and set again"
  }
  attach $iterm [signal $name]
  if {$kept} {
    $inst setDoNotTouch 1
  }
  if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
    lappend ::changed_endpoints "[$inst getName]/$pin"
  }
}

proc resize_cell {inst_name cell} {
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 68 "eco: no cell $cell"
  }
  set inst [find_inst $inst_name]
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

proc remove_cell {inst_name} {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      touch $net
      lappend ::emptied_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# the edits
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set tie_nets {}
source $::env(ECO_EDITS)
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# dead logic: gates left driving nothing by the edits, swept back to the
# registers; spares, registers and the clock trees stay
set swept 0
while {[llength $emptied_nets]} {
  set emptied_nets [lassign $emptied_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    dict unset edited_nets $name
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|ICG|TIE)} $master] || [dict exists $clock_before [$inst getName]]} {
    continue
  }
  puts "eco: swept [$inst getName] ($master)"
  remove_cell [$inst getName]
  incr swept
}
puts "eco: [llength $new_registers] new registers, [llength $new_cells] new cells, $spares_used spares used, $swept gates swept"

# scan: the new registers of a leaf go into the chain of the nearest
# stitched register on it, ahead of that register, each link with a hold
# buffer as the flow gave the others. An even number keeps the chain's
# polarity at scan_out, so an odd one is warned of.
set hold_master [$db findMaster BUFx2_ASAP7_75t_L]
set by_leaf [dict create]
foreach inst $new_registers {
  dict lappend by_leaf [[$inst findITerm CLK] getNet] $inst
}
set chain_lines {}
set chains [open $::env(ECO_CHAINS)]
while {[gets $chains line] >= 0} {
  lappend chain_lines $line
}
close $chains
dict for {leaf registers} $by_leaf {
  set x 0
  set y 0
  foreach inst $registers {
    lassign [centre_of $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set next_flop NULL
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $new_registers $inst] >= 0 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL"} {
      continue
    }
    set driver [driver_of $scan_net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$next_flop eq "NULL" || [distance $inst $x $y] < [distance $next_flop $x $y]} {
      set next_flop $inst
    }
  }
  if {$next_flop eq "NULL"} {
    utl::error FLW 69 "eco: no stitched register on [$leaf getName]"
  }
  if {[llength $registers] % 2} {
    utl::warn FLW 70 "eco: [llength $registers] new registers on [$leaf getName], so their chain changes polarity at scan_out"
  }
  set scan_net [[$next_flop findITerm SI] getNet]
  set scan_enable [[$next_flop findITerm SE] getNet]
  touch $scan_net
  [$next_flop findITerm SI] disconnect
  foreach inst $registers {
    attach [$inst findITerm SI] $scan_net
    attach [$inst findITerm SE] $scan_enable
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $link
    }
    touch $link
    set hold [odb::dbInst_create $block $hold_master [$inst getName]_scan_hold]
    [$hold findITerm A] connect $link
    lassign [$inst getLocation] inst_x inst_y
    $hold setLocation $inst_x [expr {$inst_y + round(0.27 * $dbu)}]
    $hold setPlacementStatus PLACED
    lappend new_cells $hold
    set scan_net [odb::dbNet_create $block [$inst getName]_scan_out]
    [$hold findITerm Y] connect $scan_net
    touch $scan_net
  }
  [$next_flop findITerm SI] connect $scan_net
  lappend changed_endpoints "[$next_flop getName]/SI" {*}[lmap inst $registers {string cat [$inst getName] /SI}]
  set names [lmap inst $registers {plain [$inst getName]}]
  set chain_name none
  set updated {}
  foreach line $chain_lines {
    set position [lsearch -exact $line [plain [$next_flop getName]]]
    if {$position >= 3} {
      set chain_name [lindex $line 0]
      set line [join [lreplace [linsert $line $position {*}$names] 2 2 [expr {[lindex $line 2] + [llength $names]}]] " "]
    }
    lappend updated $line
  }
  set chain_lines $updated
  puts "eco: chain $chain_name takes [join $names {, }] ahead of [plain [$next_flop getName]]"
}
global_connect

# the base's cells are locked while new cells are placed or buffered, because
# insert_buffer shifts a neighbour to make room for its buffer
proc lock_base {} {
  set ::base_status [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      continue
    }
    dict set ::base_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_base {} {
  dict for {name status} $::base_status {
    [$::block findInst $name] setPlacementStatus $status
  }
}

# legal places for the new cells only
proc place_new_cells {} {
  lock_base
  detailed_placement
  unlock_base
}
remove_fillers
place_new_cells

# hold at the changed endpoints, from the base's wires and estimates of the
# new ones; a delay buffer goes ahead of each pin below the flow's margin,
# because the hold buffers of a rewired cone are swept with it
set hold_margin 20
set hold_buffers 0
lock_base
foreach endpoint [lsort -unique $changed_endpoints] {
  set pin [get_pins $endpoint]
  for {set count 0} {$count < 4 && [get_property $pin slack_min] < $hold_margin} {incr count} {
    puts [format "eco: hold at %s %.1f ps, one more buffer" [plain $endpoint] [get_property $pin slack_min]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr hold_buffers
  }
  if {[get_property $pin slack_min] < $hold_margin} {
    utl::warn FLW 73 [format "eco: hold at %s still %.1f ps after four buffers" [plain $endpoint] [get_property $pin slack_min]]
  }
}
unlock_base
if {$hold_buffers} {
  place_new_cells
}
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [is_physical $inst]} continue
  set inst
}]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
check_placement -verbose
puts "eco: $hold_buffers hold buffers at [llength [lsort -unique $changed_endpoints]] changed endpoints"

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# incremental route
foreach name [dict keys $edited_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1

# figures
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: moved $name"
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set violations 0
set drc [open $::env(ECO_DIR)/eco_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts "eco: fill, decap and tap cells $fill_before before, [expr {[llength [$block getInsts]] - $added - [dict size $before] + $removed}] after"
puts "eco: spares used $spares_used, nets rewired [dict size $edited_nets], router violations $violations"

# the clock trees are frozen
set clock_after [clock_tree_cells]
set clock_changes 0
dict for {name shape} $clock_before {
  if {![dict exists $clock_after $name] || [dict get $clock_after $name] ne $shape} {
    puts "eco: clock tree cell $name changed"
    incr clock_changes
  }
}
foreach name [dict keys $clock_after] {
  if {![dict exists $clock_before $name]} {
    puts "eco: clock tree cell $name added"
    incr clock_changes
  }
}
puts "eco: clock tree cells [dict size $clock_before] before, [dict size $clock_after] after, $clock_changes changed"
if {$clock_changes} {
  utl::error FLW 71 "eco: the clock trees changed"
}

# timing after
extract_for_timing after
report_slack after
foreach endpoint [lsort -unique $changed_endpoints] {
  report_checks -to $endpoint -path_delay max -corner slow -format end -digits 1
  report_checks -to $endpoint -path_delay min -corner fast -format end -digits 1
}

# results
set stem $::env(ECO_OUT)
write_db $stem.odb
write_def $stem.def
write_sdc -digits 4 $stem.sdc
write_verilog -remove_cells [lsort -unique [lmap inst [$block getInsts] {
  if {![is_physical $inst]} continue
  [$inst getMaster] getName
}]] $stem.v
set chains [open $::env(ECO_DIR)/eco_scan_chains.txt w]
puts $chains [join $chain_lines "\n"]
close $chains
puts [format "eco: run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {$violations} {
  utl::error FLW 72 "eco: the router left $violations violations"
}
