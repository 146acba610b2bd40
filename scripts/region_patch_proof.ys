read_liberty -ignore_miss_func build/eco/patch/lib/SIMPLE.lib
read_liberty -ignore_miss_func build/eco/patch/lib/AO.lib
read_liberty -ignore_miss_func build/eco/patch/lib/OA.lib
read_liberty -ignore_miss_func build/eco/patch/lib/INVBUF.lib
read_verilog build/eco/patch/region_patch.v
read_verilog -sv eco/region_ref.sv
hierarchy -check
flatten
proc
opt_clean
miter -equiv -flatten -make_assert region_ref region_patch miter
hierarchy -top miter
flatten
opt
sat -verify -prove-asserts -show-ports miter
