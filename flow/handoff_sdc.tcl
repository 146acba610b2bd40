define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_DIR)/orford_ss.spef
read_spef -corner fast $::env(HANDOFF_DIR)/orford_ff.spef

# the port budgets name a register at the mean clock arrival, which needs the built tree
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_DIR)/orford_$mode.sdc
