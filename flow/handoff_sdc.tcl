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
set sdc_file $::env(HANDOFF_DIR)/orford_$mode.sdc
write_sdc -digits 4 $sdc_file

# write_sdc names the slow library in every set_driving_cell, which no fast
# session has, so the cell is left to the corner's own libraries
set handle [open $sdc_file]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle
puts "$mode: $count driving cells without their library"
