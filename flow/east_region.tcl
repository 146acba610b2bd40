# registers that mo_ready reaches within its cycle, found from the port's
# fan-out through logic, are kept in a region by the east pins (the
# specification's stall timing); the mo_data register already sits there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set reached {}
set seen_insts [dict create]
set nets [list [[$block findBTerm mo_ready] getNet]]
set depth 0
while {[llength $nets] > 0 && $depth < 16} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen_insts [$inst getName]]} {
        continue
      }
      dict set seen_insts [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend reached $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
  }
  set nets $next_nets
  incr depth
}
if {[llength $nets] > 0} {
  error "east_region: the fan-out of mo_ready did not end in registers within $depth levels"
}

# the mo_data register drives its pins, directly or through a port buffer, and
# stays where they draw it
proc drives_port {inst levels} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    if {$levels > 0} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [drives_port [$load getInst] [expr {$levels - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set members {}
foreach inst $reached {
  if {![drives_port $inst 1]} {
    lappend members $inst
  }
}

# the registers may lie up to 40 um from the core's east edge, over 60 um of the band below the
# pin. Their other inputs come from the west, so they all sit on the region's west side, and a
# region keeps every other cell out: it is a strip along that side, two of its widest cells wide
set pin_box [[lindex [[$block findBTerm mo_ready] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set widest 0
foreach inst $members {
  set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
}
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set x0 [expr {[$core xMax] - int(40.0 * $dbu)}]
set x1 [expr {$x0 + $site_width * int(ceil(2.0 * $widest / $site_width))}]
set y1 [expr {min([$core yMax], $pin_y + int(10.0 * $dbu))}]
set y0 [expr {$y1 - int(60.0 * $dbu)}]
set region [odb::dbRegion_create $block mo_ready_registers]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region mo_ready_registers]
foreach inst $members {
  $group addInst $inst
}
puts [format "east_region: %d registers reached by mo_ready, %d in the region (%.1f %.1f) to (%.1f %.1f)" \
  [llength $reached] [llength $members] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
foreach inst $members {
  puts "east_region: [$inst getName]"
}
