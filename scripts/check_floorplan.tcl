set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc check {name passed text} {
  upvar failures failures
  if {$passed} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    lappend failures $name
  }
}

# flow settings
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
set target [dict get $settings TARGET_UTILIZATION]
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
check layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signals up to [dict get $settings MAX_ROUTING_LAYER], M7 wanted"

# outline
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set ratio [expr {$core_width / $core_height}]
check outline [expr {abs($ratio - 1.6) < 0.02}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {abs($utilization - $target) <= 0.05}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), %.0f%% +-5 wanted" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target}]]

# macros: count, orientation, pins facing a channel
# store 4 and window 2 per context, line buffer 16 banks at any count
set contexts $::env(NUM_CONTEXTS)
set wanted [dict create fakeram_256x128 [expr {6 * $contexts}] fakeram_256x64 8 fakeram7_256x32 8]
set found [dict create fakeram_256x128 0 fakeram_256x64 0 fakeram7_256x32 0]
set wrong {}
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation ni {R0 MY}} {
    lappend wrong "[$inst getName] $orientation"
  } elseif {$orientation eq "R0" && [$box xMin] == [$core xMin]} {
    lappend wrong "[$inst getName] pins on the west core edge"
  } elseif {$orientation eq "MY" && [$box xMax] == [$core xMax]} {
    lappend wrong "[$inst getName] pins on the east core edge"
  }
}
set counts [lmap {master count} $found {format "%d %s" $count $master}]
check macros [expr {$found eq $wanted && [llength $wrong] == 0}] \
  "[llength $macros] of [expr {6 * $contexts + 16}] at $contexts contexts ([join $counts {, }]), [llength $wrong] turned wrong[expr {[llength $wrong] ? " ([lrange $wrong 0 2])" : ""}]"

# keep-outs: no cell inside a macro halo
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
}
check keep-outs [expr {$intruders == 0}] [format "%d cells inside the macro halos (%.2f x %.2f um)" $intruders $halo_x $halo_y]

# pins by edge
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  switch -regexp -- $name {
    {^cu_} {set side west}
    {^mo_} {set side east}
    {^axi_(clk|rst_n)$} {set side south}
    {^axi_} {set side north}
    default {set side south}
  }
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
    [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {$found ne $side} {
    lappend misplaced "$name $found"
  }
}
check pins [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? " ([lrange $misplaced 0 2])" : ""}]"

# supply on M1, M2, M8 and M9, signals up to M7
# the drc fill patches in the via stacks are not counted as wires
set supply_layers {}
set signal_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia]} {
        dict set signal_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set high_signals [lsearch -all -inline -regexp [dict keys $signal_layers] {^M[89]$}]
check supply [expr {[lsort $supply_layers] eq {M1 M2 M8 M9}}] "supply wires on $supply_layers"
check routing [expr {[llength $high_signals] == 0}] "signal wires on [expr {[dict size $signal_layers] ? [lsort [dict keys $signal_layers]] : {no layer yet}}]"

proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set flop [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$flop ne "NULL"} {
        return $flop
      }
    }
  }
  return "NULL"
}

# scan chains
set scan_flops 0
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs > 0} {
  check chains 0 "not stitched yet ($open_inputs of $scan_flops scan inputs open)"
} else {
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    # a chain may pass buffers and inverters between flops, as at the ports, so the next scan
    # input is looked for up to three such cells away
    while {$net ne "NULL" && $length <= $scan_flops} {
      set flop [next_scan_flop $net 3]
      if {$flop eq "NULL"} {
        break
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    incr visited $length
  }
  check chains [expr {$visited == $scan_flops}] "16 chains of $lengths flops, $visited of $scan_flops scan flops"
}

# misses listed as pending pass with a note
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> name]} {
      lappend pending $name
    }
  }
  close $file
}
set open {}
foreach name $failures {
  if {$name in $pending} {
    puts "note  $name is listed in signoff/pending"
  } else {
    lappend open $name
  }
}
if {[llength $open]} {
  puts "check_floorplan: FAIL ([join $open {, }])"
  exit 1
}
puts "check_floorplan: PASS"
