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
export PDN_TCL = $(ORFORD_ROOT)/flow/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(ORFORD_ROOT)/flow/place_weights.tcl
export POST_GLOBAL_PLACE_TCL = $(ORFORD_ROOT)/flow/spares.tcl
