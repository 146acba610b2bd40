set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare clusters: one a context by its position availability, one shared
set context_cluster {XOR2x1 24 AO222x2 6 AO22x1 4 AOI31xp67 6 NOR2x1 4}
set shared_cluster {XOR2x1 16 AO222x2 4 AO22x1 4 AOI31xp67 4 NOR2x1 4 BUFx4 4}

proc centre_of {block pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 3 "no cells match $pattern for a spare cluster"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

proc add_cluster {block db dbu prefix cells centre} {
  lassign $centre x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set step [expr {round(0.54 * $dbu)}]
  set index 0
  foreach {cell count} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$copy]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setLocation [expr {$x + ($index % 8) * 4 * $step}] [expr {$y + ($index / 8) * $step}]
      $spare setPlacementStatus PLACED
      $spare setDoNotTouch 1
      incr index
    }
  }
  $tie_net setDoNotTouch 1
  puts "spares: $prefix $index cells"
}

set contexts 0
foreach inst [$block getInsts] {
  if {[regexp {g_context\\?\[([0-9]+)\\?\]} [$inst getName] -> context]} {
    set contexts [expr {max($contexts, $context + 1)}]
  }
}
for {set context 0} {$context < $contexts} {incr context} {
  set centre [centre_of $block "g_context\\\\?\\\[$context\\\\?\\\]\\..*(avail|neighbo)"]
  add_cluster $block $db $dbu spare_context$context $context_cluster $centre
}
add_cluster $block $db $dbu spare_shared $shared_cluster [centre_of $block {(config|slice)}]
