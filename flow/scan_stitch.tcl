set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::stitch_block $block
set ::stitch_core $core
set ::stitch_dbu $dbu

set core_chains 15
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the port that clocks a net, back through buffers, inverters and clock gates
proc clock_port {net} {
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::clock_port_of($name)]} {
      set port $::clock_port_of($name)
      break
    }
    lappend seen $name
    set port ""
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength $seen] > 64} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [lindex [loads_of_inst $inst] 0]
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  foreach name $seen {
    set ::clock_port_of($name) $port
  }
  return $port
}

proc loads_of_inst {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a port's position, pulled inside the core
proc port_position {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core $::stitch_core
  set inset [expr {2 * $::stitch_dbu}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::stitch_block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a tie cell goes once nothing is left on its net
proc drop_if_orphan {tie_net} {
  if {[llength [loads_of $tie_net]] > 0 || [llength [$tie_net getBTerms]] > 0} {
    return 0
  }
  set driver [driver_of $tie_net]
  if {$driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $tie_net
  return 1
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# placement also inverts with the clock inverters
proc is_inverter {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match INV* $master] || [string match CKINVDC* $master]}]
}

proc is_sync_first_stage {name} {
  return [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} $name]
}

# scan flops by the port that clocks them
set flops_of [dict create]
set sync_pairs [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [centre_of $inst] x y
  dict lappend flops_of $port [list [$inst getName] $x $y]
}
dict for {port flops} $flops_of {
  puts "scan stitch: [llength $flops] scan flops on clock '$port'"
}
foreach port [dict keys $flops_of] {
  if {$port ni {clk axi_clk}} {
    utl::error FLW 10 "scan flops on clock '$port', which no chain serves"
  }
}

# units: a synchronizer's first stage travels with its second stage, so that
# its only load stays the second stage
proc units_of {flops} {
  set index [dict create]
  foreach flop $flops {
    dict set index [lindex $flop 0] $flop
  }
  set units {}
  set taken [dict create]
  foreach flop $flops {
    set name [lindex $flop 0]
    if {[dict exists $taken $name]} {
      continue
    }
    lassign $flop name x y
    set members [list $name]
    if {[is_sync_first_stage $name]} {
      regsub {\.meta(\\?\[[0-9]+\\?\])?\$} $name {.q\1$} partner
      if {[dict exists $index $partner] && ![dict exists $taken $partner]} {
        lappend members $partner
        dict set taken $partner 1
      }
    }
    dict set taken $name 1
    lappend units [list $members $x $y]
  }
  return $units
}

# up one half of a strip and down the other, in bands, so that both ends
# stay at the south edge where the scan ports are
proc strip_order {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set units [lsort -real -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {up down} {
    set y_low [lindex [lsort -real -index 2 $part] 0 2]
    set y_high [lindex [lsort -real -index 2 $part] end 2]
    set band [expr {max(540.0, 6.0 * ($y_high - $y_low + 1) / [llength $part])}]
    set keyed {}
    foreach unit $part {
      set row [expr {int(([lindex $unit 2] - $y_low) / $band)}]
      set along [lindex $unit 1]
      if {$row % 2} {
        set along [expr {-$along}]
      }
      lappend keyed [list $row $along $unit]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc chains_of {flops count} {
  set units [lsort -real -index 1 [units_of $flops]]
  set total [llength $flops]
  set chains {}
  set strip {}
  set filled 0
  set chain 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 0]]
    if {$filled >= round(double($total) * ($chain + 1) / $count)} {
      lappend chains [strip_order $strip]
      set strip {}
      incr chain
    }
  }
  if {[llength $strip] > 0} {
    lappend chains [strip_order $strip]
  }

  # a chain may not end on a synchronizer's first stage
  set result {}
  foreach units $chains {
    set names {}
    foreach unit $units {
      lappend names {*}[lindex $unit 0]
    }
    set last [expr {[llength $names] - 1}]
    for {set index $last} {$index >= 0 && [is_sync_first_stage [lindex $names $index]]} {incr index -1} {}
    if {$index < 0} {
      utl::error FLW 11 "a chain of synchronizer first stages only"
    }
    if {$index != $last} {
      set moved [lindex $names $index]
      set names [concat [lreplace $names $index $index] [list $moved]]
    }
    lappend result $names
  }
  return $result
}

set chains [chains_of [dict get $flops_of clk] $core_chains]
lappend chains {*}[chains_of [dict get $flops_of axi_clk] 1]
if {[llength $chains] != 16} {
  utl::error FLW 12 "[llength $chains] chains built, 16 expected"
}

# the input side of a port: its buffer's output, with a buffer added if none
proc scan_input_net {bterm master} {
  set net [$bterm getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lassign [port_position $bterm] x y
  set name [$bterm getName]
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set buffer [new_buffer $master ${stem}buffer $x $y]
  set out [odb::dbNet_create $::stitch_block ${stem}buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  return $out
}

# the output side of a port: a buffer driving it, its tie taken away
proc scan_output_pin {bterm master} {
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
    $driver disconnect
    odb::dbInst_destroy [$driver getInst]
    set driver NULL
  }
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL"} {
      drop_if_orphan $tie_net
    }
    return $input
  }
  if {$driver ne "NULL"} {
    utl::error FLW 13 "[$bterm getName] is driven by [[$driver getInst] getName], not by a tie"
  }
  lassign [port_position $bterm] x y
  set name [$bterm getName]
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set buffer [new_buffer $master ${stem}buffer $x $y]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# stitch: SDFH has QN only, so each stage takes its predecessor inverted
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set names [lindex $chains $chain]
  set clock [expr {$chain < $core_chains ? "clk" : "axi_clk"}]
  set previous [scan_input_net [$block findBTerm "scan_in\[$chain\]"] $port_buffer]
  foreach name $names {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst]
  }
  [scan_output_pin [$block findBTerm "scan_out\[$chain\]"] $port_buffer] connect $previous
  puts $chain_file "$chain $clock [llength $names] [string map {\\\[ \[ \\\] \]} [join $names]]"
  lappend lengths [llength $names]
}
close $chain_file
puts "scan stitch: chain lengths $lengths"

# clock gates: the test pin leaves its tie for scan_en
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set ties 0
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
      continue
    }
    $test_pin disconnect
    incr ties [drop_if_orphan $net]
  }
  $test_pin connect $enable_net
}
puts "scan stitch: [llength $gates] clock gates on scan_en, $ties tie cells removed"

# scan enable sinks, through the buffers and inverter pairs that placement
# may already have put on the net
set sinks {}
set inverted_sinks {}
set pending [list $enable_net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverting [is_inverter $inst]
    if {$inverting || [is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        lappend pending $out [expr {$inverted ^ $inverting}]
      }
    } elseif {$inverted} {
      lappend inverted_sinks $iterm
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm [concat $sinks $inverted_sinks] {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne $enable_net && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# pins that synthesis gave the inverted enable share one inverter, a leaf of the tree
if {[llength $inverted_sinks] > 0} {
  set x 0.0
  set y 0.0
  foreach iterm $inverted_sinks {
    lassign [centre_of [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $inverted_sinks]
  set inverter [new_buffer [$db findMaster INVx2_ASAP7_75t_L] scan_enable_inverter \
    [expr {$x / $count}] [expr {$y / $count}]]
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm Y] connect $inverted_net
  foreach iterm $inverted_sinks {
    $iterm connect $inverted_net
  }
  lappend sinks [$inverter findITerm A]
  puts "scan stitch: $count pins take scan_en through one inverter"
}

# scan enable tree: groups by location, leaves of 32 pins, trunks of 16
proc split_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set key [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -real -index $key $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $limit] \
    [split_groups [lrange $items $cut end] $limit]]
}

proc iterm_position {iterm} {
  return [centre_of [$iterm getInst]]
}

set items {}
foreach iterm $sinks {
  lassign [iterm_position $iterm] x y
  lappend items [list $iterm $x $y]
}
set level 0
set limit 32
set master $leaf_buffer
set buffers 0
while {[llength $items] > 16} {
  set next {}
  set group_index 0
  foreach group [split_groups $items $limit] {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [new_buffer $master scan_enable_buffer_${level}_$group_index $x $y]
    set net [odb::dbNet_create $block scan_enable_${level}_$group_index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set items $next
  incr level
  set limit 16
  set master $trunk_buffer
}
lassign [port_position $enable_port] x y
set root [new_buffer $trunk_buffer scan_enable_buffer_root $x $y]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
foreach item $items {
  [lindex $item 0] connect $root_net
}
incr buffers
puts "scan stitch: scan_en drives [llength $sinks] pins through $buffers buffers in [expr {$level + 1}] levels"

# supplies of the new buffers
global_connect
