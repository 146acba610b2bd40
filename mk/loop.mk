LOOP_DIR := $(BUILD)/loop
LOOP_RECORD_DIR ?= rtl/record
LOOP_RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
LOOP_RECORD_FILES = $(foreach file,$(LOOP_RTL_FILES),$(or $(wildcard $(LOOP_RECORD_DIR)/$(notdir $(file))),$(file))) \
  $(filter-out $(addprefix $(LOOP_RECORD_DIR)/,$(notdir $(LOOP_RTL_FILES))),$(wildcard $(LOOP_RECORD_DIR)/*.sv))
# a restructured version already proved against the record, and proved in turn
# against rtl/, so the proof of a later change need not start from the record
LOOP_PROVED_DIR ?= rtl/proved
LOOP_PROVED_FILES = $(foreach file,$(LOOP_RTL_FILES),$(or $(wildcard $(LOOP_PROVED_DIR)/$(notdir $(file))),$(file)))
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
# Only a proof passes. A difference, no answer from every engine, a run past
# LOOP_OPEN_WALL_S and a crash all fail, each with a line that says which.
LOOP_OPEN_WALL_S ?= 1800
LOOP_ABC_LIMIT_S ?= 600

# $(call loop_equiv_open,MODULE,WORK), with the lists in $(LOOP_DIR)/equiv/WORK
loop_equiv_open = log=$(LOOP_DIR)/equiv/$(2)/yosys.log; status=0; \
  env LOOP_TOP=$(1) LOOP_WORK=$(LOOP_DIR)/equiv/$(2) LOOP_CLOCK=$(LOOP_CLOCK) \
  LOOP_RESET=$(LOOP_RESET) LOOP_RESET_CYCLES=$(LOOP_RESET_CYCLES) LOOP_ABC_LIMIT_S=$(LOOP_ABC_LIMIT_S) \
  LOOP_RECORD_LIST=$(LOOP_DIR)/equiv/$(2)/record_open.f LOOP_RTL_LIST=$(LOOP_DIR)/equiv/$(2)/rtl_open.f \
  timeout --kill-after=30 $(LOOP_OPEN_WALL_S) yosys -q -c scripts/loop_equiv.tcl > $$log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ] && grep 'proved by' $$log; then exit 0; fi; \
  case $$status in \
    0) echo "$(1): FAIL, the open route ended without a proof ($$log)" ;; \
    1) grep ERROR $$log || echo "$(1): FAIL, yosys exit 1 without a message ($$log)" ;; \
    124|137) echo "$(1): FAIL, no answer within $(LOOP_OPEN_WALL_S) s ($$log)" ;; \
    *) echo "$(1): FAIL, yosys stopped with exit $$status ($$log)" ;; \
  esac; \
  exit 1

# $(call loop_lists,WORK,GOLDEN FILES,REVISED FILES)
loop_lists = mkdir -p $(LOOP_DIR)/equiv/$(1) && \
  printf '%s\n' $(2) > $(LOOP_DIR)/equiv/$(1)/record.f && \
  printf '%s\n' $(3) > $(LOOP_DIR)/equiv/$(1)/rtl.f && \
  printf '%s\n' $(call loop_with_models,$(2)) > $(LOOP_DIR)/equiv/$(1)/record_open.f && \
  printf '%s\n' $(call loop_with_models,$(3)) > $(LOOP_DIR)/equiv/$(1)/rtl_open.f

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

# the record against rtl/, or against the proved version and that against rtl/
$(addprefix loop-equiv-,$(LOOP_MODULES)): loop-equiv-%:
	$(if $(value loop_equiv_$(LOOP_EQUIV_ROUTE)),,@echo "loop-equiv: FAIL, no route named $(LOOP_EQUIV_ROUTE)"; exit 1)
	@$(call loop_lists,$*,$(LOOP_RECORD_FILES),$(if $(wildcard $(LOOP_PROVED_DIR)/$*.sv),$(LOOP_PROVED_FILES),$(LOOP_RTL_FILES)))
	@$(call loop_equiv_$(LOOP_EQUIV_ROUTE),$*,$*)
	$(if $(wildcard $(LOOP_PROVED_DIR)/$*.sv),@$(call loop_lists,$*.proved,$(LOOP_PROVED_FILES),$(LOOP_RTL_FILES)))
	$(if $(wildcard $(LOOP_PROVED_DIR)/$*.sv),@echo "$*: proved version against rtl/" && $(call loop_equiv_$(LOOP_EQUIV_ROUTE),$*,$*.proved))

loop-trace:
	python3 scripts/loop_trace.py --design $(LOOP_DESIGN) --record-dir $(LOOP_RECORD_DIR) \
	  --work $(LOOP_DIR)/trace --models $(LOOP_MODELS) \
	  --build '$(LOOP_TRACE_BUILD)' --run '$(LOOP_TRACE_RUN)'
