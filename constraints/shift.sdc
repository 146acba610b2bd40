# ps and fF, as in the asap7 liberty

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram models have one liberty view for every corner, so they take the
# 10% derate of a typical-only view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# shift mode, so scan_en is held high and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival axi_clk]

# scan chains, south
# chains 0 to 14 shift on clk, chain 15 on axi_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 3000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 3000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[15]}]

# functional ports on the core clock
set_input_delay {*}$core_clock -max 3000 [get_ports {cu_valid cu_data[*] mo_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {cu_valid cu_data[*] mo_ready}]
set_output_delay {*}$core_clock -max 3000 [get_ports {cu_ready mo_valid mo_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {cu_ready mo_valid mo_data[*]}]

# axi4 ports on the fabric clock
set axi_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready
  axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$fabric_clock -max 3000 $axi_inputs
set_input_delay {*}$fabric_clock -min 0 $axi_inputs
set_output_delay {*}$fabric_clock -max 3000 $axi_outputs
set_output_delay {*}$fabric_clock -min 0 $axi_outputs

# registers of one clock, by name
proc registers_of {clock kind pattern} {
  set found {}
  foreach object [all_registers -clock $clock $kind] {
    if {[string match $pattern [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

# resets
# the reset pins are asynchronous and reach only the reset synchronizers,
# which resample the release, so they are bounded with no hold relation
set reset_pins [all_registers -async_pins]
set_max_delay 847 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}] -to $reset_pins
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}] -to $reset_pins

# clock crossings
# the clocks stay unrelated in shift, so gray pointers, peer reset flags and
# the synchronized resets are bounded into their synchronizers as in the
# functional mode
set_max_delay 847 -ignore_clock_latency -from [get_clocks clk] -to [registers_of axi_clk -data_pins {*.meta*/D}]
set_false_path -hold -from [get_clocks clk] -to [registers_of axi_clk -data_pins {*.meta*/D}]
set_max_delay 847 -ignore_clock_latency -from [get_clocks axi_clk] -to [registers_of clk -data_pins {*.meta*/D}]
set_false_path -hold -from [get_clocks axi_clk] -to [registers_of clk -data_pins {*.meta*/D}]

# fifo words are read two read clocks after they settle, bounded the same way
set_max_delay 847 -ignore_clock_latency -from [registers_of clk -cells {*_fifo.storage*}] -to [get_clocks axi_clk]
set_false_path -hold -from [registers_of clk -cells {*_fifo.storage*}] -to [get_clocks axi_clk]
set_max_delay 847 -ignore_clock_latency -from [registers_of axi_clk -cells {*_fifo.storage*}] -to [get_clocks clk]
set_false_path -hold -from [registers_of axi_clk -cells {*_fifo.storage*}] -to [get_clocks clk]
