LOOP_DIR := $(BUILD)/loop
LOOP_RECORD_DIR ?= rtl/record
LOOP_RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
LOOP_RECORD_FILES = $(foreach file,$(LOOP_RTL_FILES),$(or $(wildcard $(LOOP_RECORD_DIR)/$(notdir $(file))),$(file))) \
  $(filter-out $(addprefix $(LOOP_RECORD_DIR)/,$(notdir $(LOOP_RTL_FILES))),$(wildcard $(LOOP_RECORD_DIR)/*.sv))
# restructured versions between the record and rtl/: rtl/proved/ holds the first, and its
# numbered subfolders (rtl/proved/2/ and on) the later ones. A module's chain runs from the
# record through each version of it to rtl/, and every link of the chain is proved, so the
# proof of a later change need not start from the record.
LOOP_PROVED_DIR ?= rtl/proved
LOOP_PROVED_DIRS ?= $(LOOP_PROVED_DIR) $(sort $(patsubst %/,%,$(dir $(wildcard $(LOOP_PROVED_DIR)/[0-9]*/*.sv))))
# the files of one side: $(call loop_side_files,DIR), the record's folder, a version's or none for rtl/
loop_side_files = $(if $(filter $(LOOP_RECORD_DIR),$(1)),$(LOOP_RECORD_FILES),$(foreach file,$(LOOP_RTL_FILES),$(or $(if $(1),$(wildcard $(1)/$(notdir $(file)))),$(file))))
# the golden side of each link of MODULE's chain
loop_chain = $(LOOP_RECORD_DIR) $(foreach dir,$(LOOP_PROVED_DIRS),$(if $(wildcard $(dir)/$(1).sv),$(dir)))
# the clock model of a link, named by the golden side's folder and the module:
# LOOP_MODEL.rtl/record.orford_final_motion = edges; 'enables' where none is named
loop_model = $(or $(LOOP_MODEL.$(1).$(2)),enables)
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

# macros cut at their pins in every proof: the modules of the macro models
LOOP_CUT ?= $(filter fakeram%,$(basename $(notdir $(LOOP_MODELS))))

# invariants of a link: MODULE.inv in the folder of the link's golden side (the record or
# the proved version), read by scripts/loop_wrap.py; a link without one is proved plainly
loop_invariants = $(wildcard $(1)/$(2).inv)
# refinement map of a link: MODULE.map in the same folder; a link with one is proved in one
# step by scripts/loop_step.py rather than by the sequential engines
loop_map = $(wildcard $(1)/$(2).map)

# open route: yosys miter, then abc
# Only a proof passes. A difference, no answer from every engine, a run past
# LOOP_OPEN_WALL_S and a crash all fail, each with a line that says which.
LOOP_OPEN_WALL_S ?= 1800
LOOP_ABC_LIMIT_S ?= 600
# the one-step check of a link with a map: the final motion's last link takes about 300 s
LOOP_STEP_LIMIT_S ?= 1500

# $(call loop_equiv_open,MODULE,WORK,INVARIANTS,CLOCK MODEL,MAP), with the lists in $(LOOP_DIR)/equiv/WORK
loop_equiv_open = log=$(LOOP_DIR)/equiv/$(2)/yosys.log; status=0; \
  env LOOP_TOP=$(1) LOOP_WORK=$(LOOP_DIR)/equiv/$(2) LOOP_CLOCK=$(LOOP_CLOCK) \
  LOOP_CUT="$(LOOP_CUT)" LOOP_INVARIANTS=$(3) LOOP_CLOCK_MODEL=$(4) LOOP_MAP=$(5) \
  LOOP_RESET=$(LOOP_RESET) LOOP_RESET_CYCLES=$(LOOP_RESET_CYCLES) LOOP_ABC_LIMIT_S=$(LOOP_ABC_LIMIT_S) LOOP_STEP_LIMIT_S=$(LOOP_STEP_LIMIT_S) \
  LOOP_RECORD_LIST=$(LOOP_DIR)/equiv/$(2)/record_open.f LOOP_RTL_LIST=$(LOOP_DIR)/equiv/$(2)/rtl_open.f \
  timeout --kill-after=30 $(LOOP_OPEN_WALL_S) yosys -q -c scripts/loop_equiv.tcl > $$log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ] && grep 'proved by' $$log; then grep 'cut at their pins' $$log; exit 0; fi; \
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

# each link of the chain: the record against the first version (or rtl/), each version
# against the next, the last against rtl/. A link that fails stops the module's proof.
$(addprefix loop-equiv-,$(LOOP_MODULES)): loop-equiv-%:
	$(if $(value loop_equiv_$(LOOP_EQUIV_ROUTE)),,@echo "loop-equiv: FAIL, no route named $(LOOP_EQUIV_ROUTE)"; exit 1)
	@$(subst _LOOP_NEXT_, && ,$(foreach pair,$(call loop_links,$*),( $(call loop_link,$*,$(firstword $(subst @, ,$(pair))),$(filter-out rtl/,$(word 2,$(subst @, ,$(pair))))) )_LOOP_NEXT_))true

# the links of a module's chain, each as GOLDEN@CANDIDATE, rtl/ for the RTL itself
loop_links = $(join $(addsuffix @,$(call loop_chain,$(1))),$(wordlist 2,999,$(call loop_chain,$(1))) rtl/)

# one link: $(call loop_link,MODULE,GOLDEN DIR,CANDIDATE DIR or none for rtl/)
loop_link = echo "$(1): $(2) against $(or $(3),rtl/)"; \
	$(call loop_lists,$(1)$(call loop_work_suffix,$(2)),$(call loop_side_files,$(2)),$(call loop_side_files,$(3))) && \
	$(call loop_equiv_$(LOOP_EQUIV_ROUTE),$(1),$(1)$(call loop_work_suffix,$(2)),$(call loop_invariants,$(2),$(1)),$(call loop_model,$(2),$(1)),$(call loop_map,$(2),$(1)))

# the work folder of a link: MODULE for the record's link, MODULE.proved for the first
# version's, MODULE.proved.N for version N
loop_work_suffix = $(if $(filter $(LOOP_RECORD_DIR),$(1)),,$(if $(filter $(LOOP_PROVED_DIR),$(1)),.proved,.proved.$(notdir $(1))))

loop-trace:
	python3 scripts/loop_trace.py --design $(LOOP_DESIGN) --record-dir $(LOOP_RECORD_DIR) \
	  --work $(LOOP_DIR)/trace --models $(LOOP_MODELS) \
	  --build '$(LOOP_TRACE_BUILD)' --run '$(LOOP_TRACE_RUN)'
