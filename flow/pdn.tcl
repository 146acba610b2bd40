# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails along the rows, stacked straight up to the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.544 -spacing 4.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}

# The stacks' M7 pads take the M9 width, and M7 is at most 0.64 wide. V6 cuts
# at the stock pitch stand 34 nm apart against 45. At 0.112 five V4 cuts make
# an M5 pad 472 nm wide, which is no even multiple of 24 nm and under 480.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.112 0.112}

# srams: M4 rails stacked up to M9, M8 straps across them
# M8 straps stay over the macros, because over the rows they leave rails
# between macros with no way up to M9 and the channel repair fails
# V8 cuts at the stock pitch break spacing in the gds check
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M8 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.112 0.112}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.112 0.112}
