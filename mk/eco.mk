ECO_DIR := $(BUILD)/eco
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_MEMORY_LIBS = $(addprefix $(ECO_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
ECO_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))

.PHONY: eco-dry-run

# a copy of the routed base, so the flow's own results stay untouched
eco-dry-run: PNR_THREADS = 4
eco-dry-run:
	mkdir -p $(ECO_DIR)
	cp $(FINAL_RESULTS)/6_final.odb $(ECO_DIR)/base.odb
	cp $(FINAL_RESULTS)/6_final.sdc $(ECO_DIR)/base.sdc
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	set -o pipefail; ECO_DB=$(abspath $(ECO_DIR)/base.odb) ECO_SDC=$(abspath $(ECO_DIR)/base.sdc) \
	  ECO_CHAINS=$(abspath $(ECO_DIR)/scan_chains.txt) ECO_DIR=$(abspath $(ECO_DIR)) \
	  ECO_DEF=$(abspath $(ECO_DIR)/eco_dry_run.def) ECO_CLUSTER=spare_context0 \
	  ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  ECO_SLOW_LIBS="$(call ECO_CELL_LIBS,SS) $(ECO_MEMORY_LIBS)" \
	  ECO_FAST_LIBS="$(call ECO_CELL_LIBS,FF) $(ECO_MEMORY_LIBS)" \
	  $(call layout_script,flow/eco_dry_run.tcl) 2>&1 | tee $(ECO_DIR)/eco_dry_run.log
