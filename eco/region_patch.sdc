create_clock -name clk -period 847
set_input_delay 100 -clock clk [all_inputs]
set_output_delay 150 -clock clk [all_outputs]
set_load 20 [get_ports keep*]
set_load 4 [get_ports ends_region]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
