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
	@$(call content_stamp,$@,$(NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl)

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
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/2_4.inputs flow/place_weights.tcl flow/after_global_place.tcl \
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
picture: $(LAYOUT_STAMPS)/6.done
	LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/final.def) PICTURE_RAW=$(abspath $(LAYOUT_DIR)/final.ppm) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl
	PICTURE_RAW=$(LAYOUT_DIR)/final.ppm PICTURE=$(PICTURE) PICTURE_WIDTH=700 \
	  $(OPENROAD) -python -exit -no_splash flow/picture_scale.py

check-floorplan: $(LAYOUT_STAMPS)/3.done
	LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/placed.def) NUM_CONTEXTS=$(NUM_CONTEXTS) \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# clock trees, then setup and hold repair on the propagated clocks
$(LAYOUT_STAMPS)/4.inputs: $(LAYOUT_STAMPS)/3.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/3.inputs flow/cts_prepare.tcl flow/cts_finish.tcl)

$(LAYOUT_STAMPS)/4.done: $(LAYOUT_STAMPS)/4.inputs
	$(ORFS) do-cts
	touch $@

cts: $(LAYOUT_STAMPS)/4.done

# global routing
$(LAYOUT_STAMPS)/5_1.inputs: $(LAYOUT_STAMPS)/4.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/4.inputs)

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

# final database, DEF, netlist and the merged GDS
$(LAYOUT_STAMPS)/6.inputs: $(LAYOUT_STAMPS)/5_2.done FORCE
	@$(call content_stamp,$@,$(LAYOUT_STAMPS)/5_2.inputs flow/final_report.tcl)

$(LAYOUT_STAMPS)/6.done: $(LAYOUT_STAMPS)/6.inputs
	$(ORFS) do-finish do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	touch $@

final: $(LAYOUT_STAMPS)/6.done

# routed design against its constraints, macros, supplies, wires and slack
check-routed: $(LAYOUT_STAMPS)/6.done
	ROUTED_DEF=$(abspath $(LAYOUT_DIR)/final.def) CHECK_THREADS=$(CHECK_THREADS) \
	  ROUTER_DRC_REPORT=$(abspath $(LAYOUT_DIR)/reports/asap7/orford/base/5_route_drc.rpt) \
	  FINAL_METRICS=$(abspath $(LAYOUT_DIR)/logs/asap7/orford/base/6_report.json) \
	  $(OPENROAD) -python -exit -no_splash -threads $(CHECK_THREADS) scripts/check_routed.py
