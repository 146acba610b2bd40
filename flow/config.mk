export ORFORD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ORFORD_BUILD ?= $(ORFORD_ROOT)/build

export DESIGN_NAME = orford
export DESIGN_NICKNAME = orford
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(ORFORD_BUILD)/synth/orford.v
export SDC_FILE = $(ORFORD_ROOT)/constraints/func.sdc

# cells and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                   $(LIB_DIR)/fakeram_256x64.lib \
                   $(LIB_DIR)/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# floorplan
export CORE_ASPECT_RATIO = 1.6
export TARGET_UTILIZATION = 0.62
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(ORFORD_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ORFORD_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(ORFORD_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(ORFORD_ROOT)/flow/macros.tcl
# rows stop 2.16 um short of a macro's sides to keep its pin edge clear
export MACRO_PLACE_HALO = 2.16 0.54
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(ORFORD_ROOT)/flow/taps.tcl
# the floorplan's setup repair times the netlist without wires, so it only re-sizes what
# synthesis sized for its own layout estimate: r26 saw it resize 21,590 cells, and the placed
# slack swing from -36 to -157 ps on a change that touched one gate. The flow then only takes
# out buffers, of which synthesis leaves few.
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = $(ORFORD_ROOT)/flow/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(ORFORD_ROOT)/flow/place_weights.tcl
export POST_GLOBAL_PLACE_TCL = $(ORFORD_ROOT)/flow/after_global_place.tcl

# clock trees
# leaves of 20 flops within 20 um keep a BUFx4 leaf near 40 ps of slew at
# SS, under the 60 ps allowed at the clock pins at typical; BUFx8 and BUFx12
# drive the trunks on M4 to M7, and the skew bound keeps the port registers
# within 30 ps of their mean arrival
export CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 30 -max_slew 60
export PRE_CTS_TCL = $(ORFORD_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(ORFORD_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ORFORD_SDC_FILE = $(SDC_FILE)
# on the routed r09 layout the placement estimate read at most 9.3 ps more
# hold than the extracted wires at the 17,581 ends within 30 ps, and the
# flow's extraction and sign-off differ by about 2 ps at FF (r09, r11); the
# routed ECO mends what the estimate leaves on extracted wires
export HOLD_SLACK_MARGIN = 10

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(ORFORD_ROOT)/flow/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(ORFORD_ROOT)/flow/final_report.tcl
