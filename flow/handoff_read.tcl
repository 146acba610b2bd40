set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
report_units

# each mode links the netlist afresh, so that none of the other mode's
# constraints stays. The SPEF is read after the SDC, because a port load
# that is set after the parasitics is timed without them.
foreach mode $::env(HANDOFF_MODES) {
  read_verilog $views/orford.v
  link_design orford
  read_sdc $views/orford_$mode.sdc
  read_spef $views/orford_$corner.spef
  puts "handoff read: $mode at $corner, [llength [get_nets *]] nets in the netlist"
  report_parasitic_annotation -report_unannotated

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  puts "handoff read: $mode at $corner, worst setup"
  report_worst_slack -max -digits 4
  puts "handoff read: $mode at $corner, worst hold"
  report_worst_slack -min -digits 4
}
puts "handoff read: done"
