# kept points: the AND gate of each orford_keep_gate, which the ECO revision reaches by one pin
# (the Orford specification, ECO readiness). Each is found by query, one per context, and marked
# dont_touch so that buffer removal, unbuffering, cloning and sizing in placement and repair leave
# it; its output net stays free for repair to buffer.
set kept_block [ord::get_db_block]
set kept_contexts {}
set kept_found 0
foreach inst [$kept_block getInsts] {
  set name [$inst getName]
  if {![regexp {u_history_fold[./]u_keep$} $name]} {
    continue
  }
  if {![regexp {g_context\\?\[([0-9]+)\\?\]} $name -> context]} {
    utl::error FLW 80 "kept point $name lies in no context"
  }
  if {[lsearch -exact $kept_contexts $context] >= 0} {
    utl::error FLW 81 "context $context has a second kept point $name"
  }
  set master [[$inst getMaster] getName]
  if {![string match AND2x*_ASAP7_75t_* $master]} {
    utl::error FLW 82 "kept point $name is a $master, an AND2 expected"
  }
  lappend kept_contexts $context
  $inst setDoNotTouch 1
  incr kept_found
  puts "kept point: $name ($master), dont_touch"
}
set kept_expected 0
foreach inst [$kept_block getInsts] {
  if {[regexp {g_context\\?\[([0-9]+)\\?\]} [$inst getName] -> context]} {
    set kept_expected [expr {max($kept_expected, $context + 1)}]
  }
}
if {$kept_found != $kept_expected || $kept_found == 0} {
  utl::error FLW 83 "kept points: $kept_found found, one for each of $kept_expected contexts expected"
}
