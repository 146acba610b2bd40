set start_time [clock milliseconds]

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
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc extract {label} {
  set spef $::env(ECO_DIR)/$label.spef
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {label} {
  puts "eco: slack $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    puts "eco: $label, setup and hold at $corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
}

# timing from the routed metal
extract before
report_slack before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# sizing and buffering of data paths only, the clock network held
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "eco: $clock_cells clock cells held"
set_opt_config -keep_logic 1 -copy_registers off -close_reachable 1

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(ORFORD_ROOT)/flow/global_route.tcl
remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {size buffer vt_swap} \
  -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_cell_moves -verbose

set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_pin_swap -skip_remap -skip_gate_cloning \
  -skip_last_gasp -skip_cell_moves -verbose
set_dont_use $delay_cells

# new and resized cells legalized, every other cell locked
set added {}
set resized {}
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status in {PLACED SUGGESTED}} {
    dict set kept $name $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $kept {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set removed 0
dict for {name cell} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set moved 0
set touched [dict create]
foreach inst [concat $added $resized] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: cells added [llength $added], resized [llength $resized], removed $removed, moved $moved"
puts "eco: nets to route again [dict size $touched]"

# routes of the touched nets are made anew
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

set violations 0
if {[file exists $::env(ECO_DIR)/eco_route_drc.rpt]} {
  set report [open $::env(ECO_DIR)/eco_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "eco: router violations $violations"

extract after
report_slack after
puts [format "eco: setup WNS %.1f ps before, %.1f after; hold WNS %.1f ps before, %.1f after" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]

write_db $::env(ECO_OUT_DB)
puts [format "eco: run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
