set block [ord::get_db_block]
set ::reorder_block $block

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_plain_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

# the one scan sink behind a net, through buffers: a flop's SI or a scan_out port
proc scan_sink {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[is_plain_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# the input of the first buffer on the path to a scan_out port that drives
# nothing else; a buffer that also feeds logic stays on the old flop
proc tail_pin {port} {
  set net [$port getNet]
  set pin NULL
  while {1} {
    set driver [reorder_driver $net]
    if {$driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} {
      break
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

proc is_sync_first_stage {name} {
  return [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} $name]
}

proc leaf_of {inst} {
  set driver [reorder_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# chains as stitched after placement
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set sinks [scan_sink $head]
  set flops {}
  set head_net ""
  while {1} {
    if {[llength $sinks] != 1} {
      utl::error FLW 30 "chain $chain has [llength $sinks] scan sinks after [llength $flops] flops"
    }
    lassign [lindex $sinks 0] kind pin
    if {$kind eq "port"} {
      break
    }
    set inst [$pin getInst]
    if {$head_net eq ""} {
      set head_net [$pin getNet]
    }
    lappend flops $inst
    set sinks [scan_sink [[$inst findITerm QN] getNet]]
  }
  set tail [tail_pin [$block findBTerm "scan_out\[$chain\]"]]
  if {$tail eq "NULL"} {
    utl::error FLW 31 "chain $chain reaches scan_out\[$chain\] through no buffer of its own"
  }
  lappend chains [list $head_net $tail $flops]
}

# units: a synchronizer's first stage keeps its second stage right behind it
proc units_of {flops} {
  set by_name [dict create]
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set taken [dict create]
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    set members [list $inst]
    dict set taken $name 1
    if {[is_sync_first_stage $name]} {
      regsub {\.meta(\\?\[[0-9]+\\?\])?\$} $name {.q\1$} partner
      if {[dict exists $by_name $partner] && ![dict exists $taken $partner]} {
        lappend members [dict get $by_name $partner]
        dict set taken $partner 1
      }
    }
    lappend units [list $members [leaf_of $inst] [centre_of $inst]]
  }
  return $units
}

# leaves as groups of units, with their centres
proc leaves_of {units} {
  set members [dict create]
  foreach unit $units {
    dict lappend members [lindex $unit 1] $unit
  }
  set leaves {}
  dict for {leaf group} $members {
    set x 0.0
    set y 0.0
    foreach unit $group {
      set x [expr {$x + [lindex $unit 2 0]}]
      set y [expr {$y + [lindex $unit 2 1]}]
    }
    set count [llength $group]
    lappend leaves [list $group [expr {$x / $count}] [expr {$y / $count}]]
  }
  return $leaves
}

# within a leaf, nearest neighbour from where the chain stands
proc walk_leaf {group from} {
  set order {}
  while {[llength $group] > 0} {
    set best 0
    set best_distance [distance [lindex $group 0 2] $from]
    for {set index 1} {$index < [llength $group]} {incr index} {
      set candidate [distance [lindex $group $index 2] $from]
      if {$candidate < $best_distance} {
        set best $index
        set best_distance $candidate
      }
    }
    set unit [lindex $group $best]
    set group [lreplace $group $best $best]
    lappend order $unit
    set from [lindex $unit 2]
  }
  return $order
}

# leaves up one half of the chain's strip and down the other, as the
# stitching after placement ran, so both ends stay at the south edge
proc chain_order {leaves from} {
  set leaves [lsort -real -index 1 $leaves]
  set half [expr {[llength $leaves] / 2}]
  set order {}
  foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] direction {up down} {
    if {[llength $part] == 0} {
      continue
    }
    set part [lsort -real -index 2 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $part]
    foreach leaf $part {
      set walked [walk_leaf [lindex $leaf 0] $from]
      lappend order {*}$walked
      set from [lindex $walked end 2]
    }
  }
  return $order
}

# chains of one clock: whole leaves in strips by x, cut at the balanced
# lengths, so at most one leaf a chain is shared with the next chain
proc reorder_domain {chain_list} {
  set flops {}
  set counts {}
  foreach chain $chain_list {
    lappend flops {*}[lindex $chain 2]
    lappend counts [llength [lindex $chain 2]]
  }
  set leaves [lsort -real -index 1 [leaves_of [units_of $flops]]]
  set stream {}
  foreach leaf $leaves {
    lappend stream {*}[lsort -real -index {2 0} [lindex $leaf 0]]
  }
  set result {}
  set position 0
  foreach count $counts {
    set units {}
    set filled 0
    while {$filled < $count && $position < [llength $stream]} {
      set unit [lindex $stream $position]
      lappend units $unit
      incr filled [llength [lindex $unit 0]]
      incr position
    }
    set from [list [lindex $units 0 2 0] 0]
    set names {}
    foreach unit [chain_order [leaves_of $units] $from] {
      lappend names {*}[lindex $unit 0]
    }

    # a chain may not end on a synchronizer's first stage
    set last [expr {[llength $names] - 1}]
    for {set index $last} {$index >= 0 && [is_sync_first_stage [[lindex $names $index] getName]]} {incr index -1} {}
    if {$index < 0} {
      utl::error FLW 32 "a chain of synchronizer first stages only"
    }
    if {$index != $last} {
      set moved [lindex $names $index]
      set names [concat [lreplace $names $index $index] [list $moved]]
    }
    lappend result $names
  }
  if {$position != [llength $stream]} {
    utl::error FLW 33 "[expr {[llength $stream] - $position}] units left over after the chains were cut"
  }
  return $result
}

proc links_apart {names} {
  set count 0
  for {set index 1} {$index < [llength $names]} {incr index} {
    if {[leaf_of [lindex $names $index]] ne [leaf_of [lindex $names [expr {$index - 1}]]]} {
      incr count
    }
  }
  return $count
}

set apart_before 0
foreach chain $chains {
  incr apart_before [links_apart [lindex $chain 2]]
}
set orders [reorder_domain [lrange $chains 0 14]]
lappend orders {*}[reorder_domain [lrange $chains 15 15]]

# stitch again; buffers left with no load on the old links go
set old_nets {}
set lengths {}
set apart_after 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [lindex $chains $chain] head_net tail
  set names [lindex $orders $chain]
  set previous $head_net
  foreach inst $names {
    set scan_in [$inst findITerm SI]
    set old [$scan_in getNet]
    if {$old ne $previous} {
      $scan_in disconnect
      $scan_in connect $previous
      lappend old_nets $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set old [$tail getNet]
  if {$old ne $previous} {
    $tail disconnect
    $tail connect $previous
    lappend old_nets $old
  }
  set clock [expr {$chain < 15 ? "clk" : "axi_clk"}]
  set plain_names [lmap inst $names {string map {\\\[ \[ \\\] \]} [$inst getName]}]
  puts $chain_file "$chain $clock [llength $names] [join $plain_names]"
  lappend lengths [llength $names]
  incr apart_after [links_apart $names]
}
close $chain_file

set removed 0
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [reorder_driver $net]
  if {$driver ne "NULL" && [is_plain_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    incr removed
    if {$input ne "NULL"} {
      lappend old_nets $input
    }
    odb::dbNet_destroy $net
  } elseif {$driver eq "NULL"} {
    odb::dbNet_destroy $net
  }
}

puts "scan reorder: chain lengths $lengths"
puts "scan reorder: links across clock leaves $apart_before before, $apart_after after, $removed buffers removed"
