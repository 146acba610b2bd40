SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/flow
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/orford/base
PICTURE ?= doc/layout.png
OPENROAD ?= openroad

RTL_FILES = rtl/orford_pkg.sv $(filter-out rtl/orford_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST := $(SYNTH_DIR)/orford.v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) $(LAYOUT_TOOL)

# a stamp holds the sums of its stage's inputs and of the stamp before, and
# is rewritten only when they change, so stages follow content, not dates
# Each make writes its own temporary file, because ci runs checks of the
# same layout side by side and each of them walks the stamps again.
# $(call content_stamp,STAMP,FILES,WORDS)
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new$$$$ && \
  if cmp -s $(1).new$$$$ $(1); then rm $(1).new$$$$; else mv $(1).new$$$$ $(1); fi

.PHONY: FORCE synth floorplan place cts grt route final early picture check-floorplan check-routed
FORCE:

# synthesis
$(SYNTH_DIR)/inputs: FORCE
	@$(call content_stamp,$@,$(RTL_FILES) constraints/func.sdc tools/synth.tcl,NUM_CONTEXTS=$(NUM_CONTEXTS))

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	set -o pipefail; $(call synthesize,$(SYNTH_DIR)/files.f,constraints/func.sdc,$(NETLIST).new,$(SYNTH_DIR)/reports) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@if cmp -s $(NETLIST).new $(NETLIST); then rm $(NETLIST).new; else mv $(NETLIST).new $(NETLIST); fi
	touch $@

synth: $(SYNTH_DIR)/done

# floorplan: outline, pins and scan flops, then macros, taps and the power grid
$(LAYOUT_STAMPS)/2_1.inputs: $(SYNTH_DIR)/done FORCE
	@$(call content_stamp,$@,$(NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/kept_points.tcl)

$(LAYOUT_STAMPS)/2_1.done: $(LAYOUT_STAMPS)/2_1.inputs
	$(ORFS) do-yosys do-1_synth do-2_1_floorplan
	touch $@

$(LAYOUT_STAMPS)/2_2.inputs: $(LAYOUT_STAMPS)/2_1.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/2_1.inputs flow/macros.tcl flow/taps.tcl)

$(LAYOUT_STAMPS)/2_2.done: $(LAYOUT_STAMPS)/2_2.inputs
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	touch $@

$(LAYOUT_STAMPS)/2_4.inputs: $(LAYOUT_STAMPS)/2_2.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/2_2.inputs flow/pdn.tcl)

$(LAYOUT_STAMPS)/2_4.done: $(LAYOUT_STAMPS)/2_4.inputs
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

floorplan: $(LAYOUT_STAMPS)/2_4.done

# placement, with the scan chains and spare clusters added after global placement
$(LAYOUT_STAMPS)/3.inputs: $(LAYOUT_STAMPS)/2_4.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/2_4.inputs flow/place_weights.tcl flow/east_region.tcl flow/after_global_place.tcl \
	  flow/scan_stitch.tcl flow/spares.tcl)

$(LAYOUT_STAMPS)/3.done: $(LAYOUT_STAMPS)/3.inputs
	$(ORFS) do-place
	LAYOUT_DB=$(abspath $(LAYOUT_RESULTS)/3_place.odb) LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/placed.def) \
	  $(call layout_script,flow/write_def.tcl)
	touch $@

place: $(LAYOUT_STAMPS)/3.done

EARLY_JOBS ?= $(SIGNOFF_JOBS)

early: $(LAYOUT_STAMPS)/3.done
	signoff run signoff/orford.toml -j $(EARLY_JOBS) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff-early

# the routed layout, drawn at 0.1 um a pixel, then averaged down to 700 pixels wide
picture: $(LAYOUT_STAMPS)/7.done
	LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/final.def) PICTURE_RAW=$(abspath $(LAYOUT_DIR)/final.ppm) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl
	PICTURE_RAW=$(LAYOUT_DIR)/final.ppm PICTURE=$(PICTURE) PICTURE_WIDTH=700 \
	  $(OPENROAD) -python -exit -no_splash flow/picture_scale.py

check-floorplan: $(LAYOUT_STAMPS)/3.done
	LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/placed.def) NUM_CONTEXTS=$(NUM_CONTEXTS) \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# clock trees, then setup and hold repair on the propagated clocks
$(LAYOUT_STAMPS)/4.inputs: $(LAYOUT_STAMPS)/3.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/3.inputs flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_reorder.tcl)

$(LAYOUT_STAMPS)/4.done: $(LAYOUT_STAMPS)/4.inputs
	$(ORFS) do-cts
	touch $@

cts: $(LAYOUT_STAMPS)/4.done

# global routing
$(LAYOUT_STAMPS)/5_1.inputs: $(LAYOUT_STAMPS)/4.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/4.inputs flow/global_route.tcl)

$(LAYOUT_STAMPS)/5_1.done: $(LAYOUT_STAMPS)/5_1.inputs
	$(ORFS) do-5_1_grt
	touch $@

grt: $(LAYOUT_STAMPS)/5_1.done

# detailed routing and filler cells
$(LAYOUT_STAMPS)/5_2.inputs: $(LAYOUT_STAMPS)/5_1.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/5_1.inputs)

$(LAYOUT_STAMPS)/5_2.done: $(LAYOUT_STAMPS)/5_2.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(LAYOUT_STAMPS)/5_2.done

# final database of the routed layout, with its report
$(LAYOUT_STAMPS)/6.inputs: $(LAYOUT_STAMPS)/5_2.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/5_2.inputs flow/final_report.tcl)

$(LAYOUT_STAMPS)/6.done: $(LAYOUT_STAMPS)/6.inputs
	$(ORFS) do-finish
	touch $@

# routed ECO: setup and hold repair on the extracted wires, by sizing and
# buffering, then the final report, DEF, netlist and merged GDS of its own
# flow variant
REPAIR_RESULTS := $(LAYOUT_DIR)/results/asap7/orford/repair
REPAIR_DIR := $(LAYOUT_DIR)/repair
# the signed-off database and its constraints
FINAL_RESULTS := $(REPAIR_RESULTS)
ECO_SETUP_MARGIN ?= 0
# the flow's extracted hold and sign-off's differed by 1.7 and 0.5 ps at FF
# (r09, r11)
ECO_HOLD_MARGIN ?= 3

$(LAYOUT_STAMPS)/7.inputs: $(LAYOUT_STAMPS)/6.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/6.inputs flow/routed_repair.tcl flow/global_route.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(LAYOUT_STAMPS)/7.done: $(LAYOUT_STAMPS)/7.inputs
	mkdir -p $(REPAIR_RESULTS) $(REPAIR_DIR)
	set -o pipefail; ECO_DB=$(abspath $(LAYOUT_RESULTS)/6_final.odb) ECO_SDC=$(abspath $(LAYOUT_RESULTS)/6_final.sdc) \
	  ECO_OUT_DB=$(abspath $(REPAIR_RESULTS)/6_1_fill.odb) ECO_DIR=$(abspath $(REPAIR_DIR)) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ECO_FILL_CELLS="$(foreach vt,L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	    DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))" \
	  ECO_SLOW_LIBS="$(call ECO_CELL_LIBS,SS) $(ECO_MEMORY_LIBS)" \
	  ECO_FAST_LIBS="$(call ECO_CELL_LIBS,FF) $(ECO_MEMORY_LIBS)" ORFORD_ROOT=$(CURDIR) \
	  $(call layout_script,flow/routed_repair.tcl) 2>&1 | tee $(REPAIR_DIR)/repair.log
	cp $(LAYOUT_RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=repair do-6_report do-gds
	cp $(REPAIR_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(REPAIR_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(REPAIR_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	touch $@

final: $(LAYOUT_STAMPS)/7.done

# routed design against its constraints, macros, supplies, wires and slack
check-routed: $(LAYOUT_STAMPS)/7.done
	ROUTED_DEF=$(abspath $(LAYOUT_DIR)/final.def) CHECK_THREADS=$(CHECK_THREADS) \
	  ROUTER_DRC_REPORT=$(abspath $(LAYOUT_DIR)/reports/asap7/orford/base/5_route_drc.rpt) \
	  FINAL_METRICS=$(abspath $(LAYOUT_DIR)/logs/asap7/orford/repair/6_report.json) \
	  $(OPENROAD) -python -exit -no_splash -threads $(CHECK_THREADS) scripts/check_routed.py

# hold cells on the scan links, links across clock leaves, and slack and
# power from the routed metal
CENSUS_DB ?= $(REPAIR_RESULTS)/6_final.odb
CENSUS_SDC ?= $(REPAIR_RESULTS)/6_final.sdc
CENSUS_DIR := $(LAYOUT_DIR)/census

.PHONY: hold-census
hold-census:
	mkdir -p $(CENSUS_DIR)
	set -o pipefail; CENSUS_DB=$(abspath $(CENSUS_DB)) CENSUS_SDC=$(abspath $(CENSUS_SDC)) \
	  CENSUS_SPEF=$(abspath $(CENSUS_DIR)/routed.spef) CENSUS_ESTIMATE=1 \
	  CENSUS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  CENSUS_SLOW_LIBS="$(call ECO_CELL_LIBS,SS) $(ECO_MEMORY_LIBS)" \
	  CENSUS_FAST_LIBS="$(call ECO_CELL_LIBS,FF) $(ECO_MEMORY_LIBS)" \
	  $(call layout_script,scripts/hold_census.tcl) 2>&1 | tee $(CENSUS_DIR)/census.log
