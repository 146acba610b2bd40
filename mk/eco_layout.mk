# the functional ECO on a copy of the routed base: the edit list, incremental
# routing, fill and the merged GDS of the patched layout
ECO_NETLIST ?= $(ECO_DIR)/synth/orford.v
ECO_EDITS ?= $(ECO_DIR)/edits.tcl
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_FLOW_RESULTS = $(ECO_FLOW_DIR)/results/asap7/orford/eco
ECO_FLOW_LOGS = $(ECO_FLOW_DIR)/logs/asap7/orford/eco

.PHONY: eco-layout

eco-layout: final $(ECO_EDITS)
	@test -f $(ECO_EDITS) || { echo "eco: no edit list $(ECO_EDITS); set ECO_EDITS to the list of the patch"; exit 1; }
	rm -rf $(ECO_DIR)/eco_final.* $(ECO_FLOW_DIR)
	mkdir -p $(ECO_DIR) $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS)
	cp $(FINAL_RESULTS)/6_final.odb $(ECO_DIR)/base.odb
	cp $(FINAL_RESULTS)/6_final.sdc $(ECO_DIR)/base.sdc
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	cp $(LAYOUT_DIR)/final.def $(ECO_DIR)/base.def
	set -o pipefail; ECO_DB=$(abspath $(ECO_DIR)/base.odb) ECO_SDC=$(abspath $(ECO_DIR)/base.sdc) \
	  ECO_CHAINS=$(abspath $(ECO_DIR)/scan_chains.txt) ECO_DIR=$(abspath $(ECO_DIR)) \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_OUT=$(abspath $(ECO_DIR)/eco_final.new) \
	  ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  ECO_SLOW_LIBS="$(call ECO_CELL_LIBS,SS) $(ECO_MEMORY_LIBS)" \
	  ECO_FAST_LIBS="$(call ECO_CELL_LIBS,FF) $(ECO_MEMORY_LIBS)" \
	  $(call layout_script,flow/eco.tcl) 2>&1 | tee $(ECO_DIR)/eco.log
	cp $(ECO_DIR)/eco_final.new.odb $(ECO_FLOW_RESULTS)/6_1_fill.odb
	cp $(ECO_DIR)/eco_final.new.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc
	cp $(ECO_DIR)/eco_final.new.sdc $(ECO_FLOW_RESULTS)/6_final.sdc
	$(ORFS) WORK_HOME=$(abspath $(ECO_FLOW_DIR)) FLOW_VARIANT=eco do-6_report do-gds
	for kind in odb def sdc v; do mv $(ECO_DIR)/eco_final.new.$$kind $(ECO_DIR)/eco_final.$$kind; done
	cp $(ECO_FLOW_RESULTS)/6_final.gds $(ECO_DIR)/eco_final.gds

# the layout files of the ECO revision, for the steps that read them
$(ECO_DIR)/eco_final.odb $(ECO_DIR)/eco_final.sdc $(ECO_DIR)/eco_final.def $(ECO_DIR)/eco_final.v $(ECO_DIR)/eco_final.gds &: \
  $(BUILD)/flow/stamps/7.done $(ECO_EDITS) flow/eco.tcl
	$(MAKE) --no-print-directory eco-layout

# the project's own checks of the routed ECO revision, as make signoff runs them on the base
.PHONY: eco-check-routed eco-scan-sim eco-checks

eco-check-routed: $(ECO_DIR)/eco_final.def
	ROUTED_DEF=$(abspath $(ECO_DIR)/eco_final.def) CHECK_THREADS=$(CHECK_THREADS) SIGNOFF_CONFIG=signoff/orford_eco.toml \
	  ROUTER_DRC_REPORT=$(abspath $(ECO_DIR)/eco_route_drc.rpt) \
	  FINAL_METRICS=$(abspath $(ECO_FLOW_LOGS)/6_report.json) \
	  $(OPENROAD) -python -exit -no_splash -threads $(CHECK_THREADS) scripts/check_routed.py

eco-scan-sim: $(ECO_DIR)/eco_final.v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_DIR)/eco_final.v \
	  SCAN_CHAINS=$(ECO_DIR)/eco_scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan

eco-checks: $(ECO_DIR)/eco_final.def $(ECO_DIR)/synth/orford.v $(ECO_DESIGN)
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(ECO_DIR)/checks CHECK_FINAL_DEF=$(ECO_DIR)/eco_final.def \
	  CHECK_FINAL_SPEF=$(ECO_FLOW_RESULTS)/6_final.spef CHECK_NETLIST=$(ECO_DIR)/synth/orford.v \
	  BENCH_RTL="$$($(call eco_design_field,d["files"]) | tr '\n' ' ')"
