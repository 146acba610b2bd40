include = "signoff/orford.limits.toml"
design = "design.json"

# the resets runs of the bench take over 20 minutes on the routed netlist
patience = 3

# a copy of a build can be judged while the flow works on: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/orford.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL has scan_out tied low"

# crossings between clk and axi_clk, all inside the asynchronous fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_master.u_ar_fifo.rd_gray", "u_axi_master.u_ar_fifo.wr_gray", "u_axi_master.u_aw_fifo.rd_gray", "u_axi_master.u_aw_fifo.wr_gray", "u_axi_master.u_b_fifo.rd_gray", "u_axi_master.u_b_fifo.wr_gray", "u_axi_master.u_r_fifo.rd_gray", "u_axi_master.u_r_fifo.wr_gray", "u_axi_master.u_w_fifo.rd_gray", "u_axi_master.u_w_fifo.wr_gray"]
reason = "Gray-coded fifo pointers, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_axi_master.u_ar_fifo.storage", "u_axi_master.u_aw_fifo.storage", "u_axi_master.u_w_fifo.storage", "u_axi_master.u_r_fifo.storage"]
reason = "a fifo word is read only at a read pointer that the synchronized write pointer shows written, and stays until the synchronized read pointer frees it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.rst_n_out"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through two flops of clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.meta", "u_axi_reset_sync.rst_n_out"]
modes = ["func"]
reason = "AXI reset pin, asserted at once and released through two flops of axi_clk"

[[crossing]]
scheme = "reset"
from = ["u_axi_master.u_ar_fifo.u_rd_reset.rst_n_out", "u_axi_master.u_ar_fifo.u_wr_reset.rst_n_out", "u_axi_master.u_aw_fifo.u_rd_reset.rst_n_out", "u_axi_master.u_aw_fifo.u_wr_reset.rst_n_out", "u_axi_master.u_b_fifo.u_rd_reset.rst_n_out", "u_axi_master.u_b_fifo.u_wr_reset.rst_n_out", "u_axi_master.u_r_fifo.u_rd_reset.rst_n_out", "u_axi_master.u_r_fifo.u_wr_reset.rst_n_out", "u_axi_master.u_w_fifo.u_rd_reset.rst_n_out", "u_axi_master.u_w_fifo.u_wr_reset.rst_n_out", "u_axi_reset_sync.rst_n_out", "u_core_reset_sync.rst_n_out"]
modes = ["func"]
reason = "each fifo half is asserted at once by its own domain's synchronized reset and two edges of its own clock later by the other domain's, which enters only the first flop of the half's reset synchronizer. Both releases pass the same two flops, and a half opens only after it has seen the other half out of reset through a two-flop synchronizer of its own clock"

# ports fixed by the interface
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arsize", "axi_arburst", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awsize", "axi_awburst"]
reason = "every burst is INCR of 16-byte beats from a 16-byte aligned address, as the Orford interface document specifies"

[[allow]]
what = "unread_input"
names = ["axi_bresp", "axi_rresp[0]"]
reason = "a write response is taken without its code, and a read error is told by rresp[1] alone (SLVERR and DECERR)"

# the specification budgets the scan ports in the shift mode only. In the
# functional mode they idle with scan_en low, and the constraints keep them
# at the shift mode's share of the period, so that no path is unconstrained.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]"]
modes = ["func"]
input_ns = [0.0, 0.254]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]"]
modes = ["func"]
output_ns = [0.0, 0.254]

[[timing.port]]
name = ["scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 0.375]
