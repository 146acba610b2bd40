define_corners slow fast
foreach lib $::env(CENSUS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CENSUS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CENSUS_DB)
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# cells
set counts [dict create instances 0 fill 0 hold 0]
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict incr counts fill
    continue
  }
  dict incr counts instances
  if {[is_hold_cell $inst]} {
    dict incr counts hold
    dict incr hold_masters [$master getName]
  }
}

# scan links: each SI back through hold cells to what drives it
set links 0
set links_buffered 0
set links_apart 0
set links_apart_buffered 0
set scan_hold 0
set port_links 0
set port_hold 0
set spread [dict create]
set port_sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set cells 0
  set source NULL
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[is_hold_cell $source]} {
      incr cells
    } elseif {![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]]} {
    incr links
    incr scan_hold $cells
    dict incr spread $cells
    if {$cells > 0} {
      incr links_buffered
    }
    if {[leaf_of $source] ne [leaf_of $inst]} {
      incr links_apart
      if {$cells > 0} {
        incr links_apart_buffered
      }
    }
  } else {
    incr port_links
    incr port_hold $cells
    if {$source ne "NULL"} {
      dict incr port_sources [[$source getMaster] getName]
    }
  }
}

puts "census: instances [dict get $counts instances] without fill ([dict get $counts fill] fill and decap)"
puts "census: hold cells [dict get $counts hold]"
dict for {master count} $hold_masters {
  puts "census:   $master $count"
}
puts "census: scan links $links, $links_buffered with hold cells, $scan_hold hold cells on them"
puts "census: scan links across clock leaves $links_apart, $links_apart_buffered of them with hold cells"
puts "census: SI pins fed from a port or through repair inverters $port_links, $port_hold hold cells on them"
dict for {master count} $port_sources {
  puts "census:   from $master $count"
}
puts "census: hold cells elsewhere [expr {[dict get $counts hold] - $scan_hold - $port_hold}]"
foreach cells [lsort -integer [dict keys $spread]] {
  puts "census:   links with $cells hold cells: [dict get $spread $cells]"
}

# hold at every register input, as the placement estimate sees it and as
# the routed metal does
set endpoints [get_pins -hierarchical -filter "direction == input" */SI]
lappend endpoints {*}[get_pins -hierarchical -filter "direction == input" */D]
proc hold_slacks {pins} {
  set slacks [dict create]
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e10} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

if {[info exists ::env(CENSUS_ESTIMATE)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set estimated [hold_slacks $endpoints]
}

extract_parasitics -ext_model_file $::env(CENSUS_RULES)
write_spef $::env(CENSUS_SPEF)
read_spef -corner slow $::env(CENSUS_SPEF)
read_spef -corner fast $::env(CENSUS_SPEF)

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "census: setup and hold at $corner, extracted"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_power -corner slow -digits 4

proc error_figures {label errors} {
  set errors [lsort -real -index 0 $errors]
  set count [llength $errors]
  if {$count == 0} {
    puts "census: $label, no ends"
    return
  }
  set total 0.0
  foreach item $errors {
    set total [expr {$total + [lindex $item 0]}]
  }
  puts [format "census: %s, %d ends: mean %.2f, median %.2f, 99th %.2f, 99.9th %.2f, worst %.2f ps" \
    $label $count [expr {$total / $count}] [lindex $errors [expr {$count / 2}] 0] \
    [lindex $errors [expr {int($count * 0.99)}] 0] [lindex $errors [expr {int($count * 0.999)}] 0] [lindex $errors end 0]]
  foreach item [lrange $errors end-2 end] {
    puts [format "census:   %s estimated %.1f, routed %.1f" [lindex $item 1] [lindex $item 2] [lindex $item 3]]
  }
}

# estimate minus routed: how far the estimate that hold repair works on
# overstates the routed hold slack
if {[info exists estimated]} {
  set routed [hold_slacks $endpoints]
  set near {}
  set close {}
  dict for {pin slack} $estimated {
    if {![dict exists $routed $pin]} {
      continue
    }
    set item [list [expr {$slack - [dict get $routed $pin]}] $pin $slack [dict get $routed $pin]]
    if {$slack < 60.0} {
      lappend near $item
    }
    if {$slack < 30.0} {
      lappend close $item
    }
  }
  error_figures "estimate minus routed hold, estimate under 60 ps" $near
  error_figures "estimate minus routed hold, estimate under 30 ps" $close
}
