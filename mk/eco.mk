ECO_DIR := $(BUILD)/eco
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_MEMORY_LIBS = $(addprefix $(ECO_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
ECO_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))

# the ECO revision: the frozen sources copied and patched from eco/, so the base revision's
# files stay as they are
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/orford_tb
ECO_INPUTS := $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*/*.sv rtl/*/*.map rtl/*/*/*.map rtl/*/*.inv rtl/*/*/*.inv tb/*.sv tb/*/*) design.json

eco_design_field = python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); print("\n".join($(1)))'

.PHONY: eco-rtl eco-bench eco-loop-equiv eco-loop-trace eco-synth eco-mutants

eco-rtl: $(ECO_DESIGN)

# design.json of the copy, with its sources named from the project's root
$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + name for name in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + name for name in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

$(ECO_BENCH_BIN): $(ECO_DESIGN) $(BENCH_MODELS) $(BENCH_CELLS)
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) --top-module orford_tb --Mdir $(ECO_BENCH_DIR)/obj \
	  -o orford_tb $(BENCH_MODELS) $(BENCH_CELLS) $$($(call eco_design_field,d["files"] + d["bench"]["files"])) \
	  > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(ECO_BENCH_DIR)/build.log; exit 1; }

# every run of the ECO revision's design.json, from the project's root, then the workload's rates
eco-bench: $(ECO_BENCH_BIN)
	@$(call eco_design_field,d["bench"]["plusargs"]) > $(ECO_BENCH_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  $(ECO_BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-44s %6d ms  %s\n' "$$name" "$$milliseconds" "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	grep -h '^FIGURE cu_per_kcycle' $(ECO_BENCH_DIR)/run.test=workload.log || status=1; \
	exit $$status

# the loop's proof and traces on the patched pair, with the recipes of mk/loop.mk. The record
# against the proved version left dprove undecided at its default conflict limit after 25
# minutes and pdr and int after 10 each; with a limit of 100,000 a node dprove proved both
# links of the RTL before the stall-timing restructure (run r14).
ECO_LOOP_ENGINES ?= dprove -C 100000;pdr -T 600;int -T 600
ECO_LOOP_WALL_S ?= 3600

eco-loop-equiv: $(ECO_DESIGN)
	LOOP_ENGINES='$(ECO_LOOP_ENGINES)' $(MAKE) --no-print-directory loop-equiv LOOP_DIR=$(ECO_DIR)/loop \
	  LOOP_OPEN_WALL_S=$(ECO_LOOP_WALL_S) \
	  LOOP_RECORD_DIR=$(ECO_SRC)/rtl/record LOOP_PROVED_DIR=$(ECO_SRC)/rtl/proved \
	  LOOP_RTL_FILES='$$(wildcard $(ECO_SRC)/rtl/*_pkg.sv) $$(filter-out %_pkg.sv,$$(wildcard $(ECO_SRC)/rtl/*.sv))'

eco-loop-trace: $(ECO_DESIGN)
	$(MAKE) --no-print-directory loop-trace LOOP_DIR=$(ECO_DIR)/loop \
	  LOOP_RECORD_DIR=$(ECO_SRC)/rtl/record LOOP_DESIGN=$(ECO_DESIGN)

# the changed RTL's netlist, the reference of the ECO on the routed database
eco-synth: $(ECO_DIR)/synth/orford.v

$(ECO_DIR)/synth/orford.v: $(ECO_DESIGN) constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call eco_design_field,d["files"]) > $(@D)/files.f
	set -o pipefail; $(call synthesize,$(@D)/files.f,constraints/func.sdc,$@.new,$(@D)/reports) 2>&1 | tee $(@D)/synth.log
	mv $@.new $@

# the modules that synthesis keeps, the same in the base and in the changed RTL's resynthesis
.PHONY: eco-kept-modules

eco-kept-modules: $(SYNTH_DIR)/done $(ECO_DIR)/synth/orford.v
	python3 scripts/compare_kept_modules.py $(NETLIST) $(ECO_DIR)/synth/orford.v

# mutants of the ECO revision's RTL against its bench, at the sign-off command's bars
eco-mutants: $(ECO_DESIGN)
	signoff run signoff/orford_eco.toml -j 2 --only mutants --out $(ECO_DIR)/signoff-mutants

# the routed ECO netlist is proved against the changed RTL in two links. The ECO netlist against
# the changed RTL's resynthesis, whose registers carry the same names, and that netlist against the
# changed RTL with the stages of its own synthesis, as make equiv does for the base.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_NETLIST_HINTS ?= $(ECO_DIR)/synth/reports/stages

.PHONY: eco-equiv eco-equiv-netlists eco-equiv-synth eco-equiv-direct

eco-equiv: eco-equiv-netlists eco-equiv-synth

# Both netlists carry the resynthesis's register names, so this link compares them register by
# register
eco-equiv-netlists: EQUIV_REGISTERS = paired
eco-equiv-netlists: $(ECO_DIR)/eco_final.v $(ECO_DIR)/synth/orford.v
	mkdir -p $(ECO_EQUIV_DIR)/netlists
	realpath $(ECO_DIR)/synth/orford.v > $(ECO_EQUIV_DIR)/netlists/files.f
	$(call prove_equal,$(ECO_DIR)/eco_final.v,$(ECO_EQUIV_DIR)/netlists/work,$(ECO_EQUIV_DIR)/netlists/files.f,$(ECO_EQUIV_NETLIST_HINTS))

eco-equiv-synth: $(ECO_DIR)/synth/orford.v
	$(call prove_equal,$(ECO_DIR)/synth/orford.v,$(ECO_EQUIV_DIR)/synth,$(ECO_DIR)/synth/files.f,$(ECO_DIR)/synth/reports/stages)

# the ECO netlist straight against the changed RTL, guided by the stages of both syntheses
eco-equiv-direct: $(ECO_DIR)/eco_final.v $(ECO_DIR)/synth/orford.v
	$(call prove_equal,$(ECO_DIR)/eco_final.v,$(ECO_EQUIV_DIR)/direct,$(ECO_DIR)/synth/files.f,$(SYNTH_DIR)/reports/stages:$(ECO_DIR)/synth/reports/stages)

# the merge estimation region ECO as an edit list on the routed base: the region test is
# synthesized alone and mapped onto registers of the base, and every other object of the base that
# an edit touches is found by query in the routed netlist that make final built
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_REGION_EDITS := $(ECO_DIR)/edits.tcl

.PHONY: eco-edits

eco-edits: $(ECO_REGION_EDITS)

$(ECO_PATCH_DIR)/region_patch.v: eco/region_patch.sv eco/region_patch.sdc
	mkdir -p $(ECO_PATCH_DIR)
	$(call synthesize_patch,region_patch,eco/region_patch.sv,eco/region_patch.sdc,$@.new) \
	  > $(ECO_PATCH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/synth.log; exit 1; }
	mv $@.new $@

$(ECO_REGION_EDITS): $(ECO_PATCH_DIR)/region_patch.v scripts/eco_patch_edits.py scripts/eco_edits.py $(BUILD)/flow/stamps/7.done
	python3 scripts/eco_patch_edits.py --patch $(ECO_PATCH_DIR)/region_patch.v --base $(LAYOUT_DIR)/final.v \
	  --output $@.new --log $(ECO_DIR)/edits_query.log
	mv $@.new $@

# the mapped region test against the neighbour fetch's own expressions, over every input
.PHONY: eco-patch-proof

eco-patch-proof: eco/region_ref.sv scripts/region_patch_proof.ys
	@test -f $(ECO_PATCH_DIR)/region_patch.v || { echo "region patch: no netlist; run make eco-edits"; exit 1; }
	mkdir -p $(ECO_PATCH_DIR)/lib
	for group in SIMPLE AO OA INVBUF; do \
	  zcat $(PATCH_LIB_DIR)/asap7sc7p5t_$${group}_LVT_SS_nldm_2*.lib.gz > $(ECO_PATCH_DIR)/lib/$$group.lib || exit 1; \
	done
	yosys -q -l $(ECO_PATCH_DIR)/proof.log scripts/region_patch_proof.ys
	@grep -q 'no model found: SUCCESS' $(ECO_PATCH_DIR)/proof.log && echo "region patch: proved equal to the RTL's region test"

