read_db $::env(HANDOFF_DB)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/orford.lef

# netlist, without fill, decap and tap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_DIR)/orford.v
