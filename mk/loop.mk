LOOP_DIR := $(BUILD)/loop
LOOP_RECORD_DIR ?= rtl/record
LOOP_RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
LOOP_RECORD_FILES = $(foreach file,$(LOOP_RTL_FILES),$(or $(wildcard $(LOOP_RECORD_DIR)/$(notdir $(file))),$(file))) \
  $(filter-out $(addprefix $(LOOP_RECORD_DIR)/,$(notdir $(LOOP_RTL_FILES))),$(wildcard $(LOOP_RECORD_DIR)/*.sv))
LOOP_MODULES ?= $(sort $(foreach file,$(wildcard $(LOOP_RECORD_DIR)/*.sv),$(if $(filter %/$(notdir $(file)),$(LOOP_RTL_FILES)),$(basename $(notdir $(file))))))
LOOP_CLOCK ?= clk
LOOP_RESET ?= rst_n
LOOP_RESET_CYCLES ?= 2
LOOP_THREADS ?= 4
LOOP_DESIGN ?= design.json

# simulation models of the clock gate wrapper and the macros
LOOP_MODELS := $(wildcard scripts/models/*.sv)
loop_with_models = $(foreach file,$(1),$(or $(filter %/$(notdir $(file)),$(LOOP_MODELS)),$(file))) \
  $(filter-out $(addprefix %/,$(notdir $(1))),$(LOOP_MODELS))

# open route: yosys miter, then abc
loop_equiv_open = env LOOP_TOP=$(1) LOOP_WORK=$(LOOP_DIR)/equiv/$(1) LOOP_CLOCK=$(LOOP_CLOCK) \
  LOOP_RESET=$(LOOP_RESET) LOOP_RESET_CYCLES=$(LOOP_RESET_CYCLES) \
  LOOP_RECORD_LIST=$(LOOP_DIR)/equiv/$(1)/record_open.f LOOP_RTL_LIST=$(LOOP_DIR)/equiv/$(1)/rtl_open.f \
  yosys -q -c scripts/loop_equiv.tcl > $(LOOP_DIR)/equiv/$(1)/yosys.log 2>&1 \
  && grep 'proved by' $(LOOP_DIR)/equiv/$(1)/yosys.log \
  || { grep ERROR $(LOOP_DIR)/equiv/$(1)/yosys.log; exit 1; }

# trace simulator, with {dir}, {files}, {top} and {timescale} filled in by the script
LOOP_TRACE_BUILD ?= verilator --binary --timing -j $(LOOP_THREADS) -Wno-fatal --timescale {timescale} \
  --top-module {top} -Mdir {dir}/obj -f {files}
LOOP_TRACE_RUN ?= {dir}/obj/V{top}

-include tools/loop.mk

# the equivalence checker of tools/ gave no answer within 900 s on the final-motion
# module, so the Yosys and ABC route decides by default; LOOP_EQUIV_ROUTE=team runs it
LOOP_EQUIV_ROUTE ?= open

.PHONY: loop-equiv loop-trace $(addprefix loop-equiv-,$(LOOP_MODULES))

loop-equiv: $(addprefix loop-equiv-,$(LOOP_MODULES))
	@test -n "$(LOOP_MODULES)" || { echo "loop-equiv: no file of $(LOOP_RECORD_DIR) has a namesake in rtl/"; exit 1; }
	@echo "loop-equiv: $(words $(LOOP_MODULES)) modules proved"

$(addprefix loop-equiv-,$(LOOP_MODULES)): loop-equiv-%:
	@mkdir -p $(LOOP_DIR)/equiv/$*
	@printf '%s\n' $(LOOP_RECORD_FILES) > $(LOOP_DIR)/equiv/$*/record.f
	@printf '%s\n' $(LOOP_RTL_FILES) > $(LOOP_DIR)/equiv/$*/rtl.f
	@printf '%s\n' $(call loop_with_models,$(LOOP_RECORD_FILES)) > $(LOOP_DIR)/equiv/$*/record_open.f
	@printf '%s\n' $(call loop_with_models,$(LOOP_RTL_FILES)) > $(LOOP_DIR)/equiv/$*/rtl_open.f
	@$(call loop_equiv_$(LOOP_EQUIV_ROUTE),$*)

loop-trace:
	python3 scripts/loop_trace.py --design $(LOOP_DESIGN) --record-dir $(LOOP_RECORD_DIR) \
	  --work $(LOOP_DIR)/trace --models $(LOOP_MODELS) \
	  --build '$(LOOP_TRACE_BUILD)' --run '$(LOOP_TRACE_RUN)'
