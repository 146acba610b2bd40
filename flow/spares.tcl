set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare clusters (the Orford specification, ECO readiness). Each context has one beside its queue
# head, which holds the merge estimation region test of the ECO revision gate for gate (the 62
# cells of eco/region_patch.sv as synthesis maps it: 6 AND2, 7 AND4, 2 AO21, 5 AO221, 8 AO32,
# 4 AO331, 1 AO332, 12 INV, 5 NAND2, 1 NOR2, 1 OA21, 1 OA222, 1 OA331, 1 OAI21, 2 OR2 and 5 OR3),
# with the buffers that tap the queue head and drive the test's result to stage 2, and one beside
# the stage-2 position availability register for the gates that meet it there and the inverters of
# the region-end flops. A third, shared, lies by the configuration registers. A cell without a
# flavour is the LVT one.
set queue_cluster {AND2x2 6 AND4x1 7 AO21x1 2 AO221x1 5 AO32x1 8 AO331x1 4 AO332x1 1 INVx1 12
  NAND2x1 5 NOR2x1 1 OA21x2 1 OA222x2 1 OA331x1 1 OAI21x1 1 OR2x2 2 OR3x1 5
  BUFx2_ASAP7_75t_SL 19 BUFx4_ASAP7_75t_SL 5}
set context_cluster {AND2x2_ASAP7_75t_SL 5 INVx1 8 XOR2x1 4 AO222x2 2 AO22x1 2 NAND2x1 2 NOR2x1 2}
set shared_cluster {XOR2x1 16 AO222x2 4 AO22x1 4 AOI31xp67 4 NOR2x1 4 INVx1 4 BUFx4 4}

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
    if {![string match *_ASAP7_75t_* $cell]} {
      set cell ${cell}_ASAP7_75t_L
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 6 "no cell $cell for spare cluster $prefix"
    }
    regsub {_ASAP7_75t_L$} $cell {} short
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create $block $master ${prefix}_[string tolower $short]_$copy]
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
  set stage [centre_of $block "g_context\\\\?\\\[$context\\\\?\\\]\\..*s_posavail"]
  add_cluster $block $db $dbu spare_context$context $context_cluster $stage
  # the region test reads the head item's size and position (bits 42 to 57) and kind (61 to
  # 63), and its result goes to the stage-2 registers, so its cluster lies halfway between
  # those bits and the stage-2 cluster; the item's other fields may lie far from them
  set item [centre_of $block "u_intake\\.g_queue\\\\?\\\[$context\\\\?\\\]\\.head_item\\\\?\\\[(4\[2-9\]|5\[0-7\]|6\[1-3\])\\\\?\\\]"]
  set centre [list [expr {([lindex $item 0] + [lindex $stage 0]) / 2}] [expr {([lindex $item 1] + [lindex $stage 1]) / 2}]]
  add_cluster $block $db $dbu spare_queue$context $queue_cluster $centre
}
add_cluster $block $db $dbu spare_shared $shared_cluster [centre_of $block {(config|slice)}]
