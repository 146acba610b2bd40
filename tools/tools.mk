SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= $(PNR_THREADS)
EQUIV_WALL_S ?= 1800
EQUIV_REGISTERS ?= free
SIM_THREADS ?= 4

# $(call synthesize,FILE_LIST,SDC,NETLIST,REPORT_DIR)
synthesize = FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(SYNTH_THREADS) NUM_CONTEXTS=$(NUM_CONTEXTS) \
  $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4)

# the layout flow's stages run on the place and route tool
LAYOUT_TOOL = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# $(call layout_script,SCRIPT), for a database that only this tool reads
layout_script = $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(1)

# $(call four_state_sim,TOP,FILES AND PLUSARGS)
four_state_sim = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) $(2)

# $(call gate_sim,TOP,FILES AND PLUSARGS), a netlist with the kit's cell models, timing checks off
gate_sim = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) $(2)

# $(call prove_equal,NETLIST,WORK_DIR,FILE_LIST,HINTS_DIRS), scan_en held low, hint folders joined by colons
prove_equal = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_REGISTERS=$(EQUIV_REGISTERS) tools/equiv.sh $(1) $(2) $(3) $(4)

# $(call synthesize_patch,TOP,SOURCE,SDC,NETLIST), a small combinational patch in the slow LVT cells,
# with the weak xp cells left out because the patch drives wires across the block
PATCH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATCH_LIBS = $(foreach group,SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz,--lib $(PATCH_LIB_DIR)/asap7sc7p5t_$(group))
synthesize_patch = $(SYNTH_EXE) --top $(1) $(PATCH_LIBS) --threads $(SYNTH_THREADS) --sdc $(3) \
  --dont-use '*xp*' -o $(4) $(2)
