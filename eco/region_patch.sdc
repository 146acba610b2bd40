create_clock -name clk -period 847
set_input_delay 500 -clock clk [all_inputs]
set_input_delay 700 -clock clk [get_ports posavail_old*]
set_output_delay 60 -clock clk [all_outputs]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
