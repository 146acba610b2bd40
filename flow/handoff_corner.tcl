foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# parasitics of the hand-off, extracted from the routed DEF
set corner $::env(HANDOFF_CORNER)
read_spef $::env(HANDOFF_DIR)/orford_$corner.spef

# timing model
# the model counts source latency into every arc, and the top gives its own
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -library_name orford_$corner -cell_name orford $::env(HANDOFF_DIR)/orford_$corner.lib
