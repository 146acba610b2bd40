CONTEXTS_DIR := $(BUILD)/contexts
CONTEXTS_WALL_S ?= 120
CONTEXTS_PENDING ?= signoff/pending

# runs: context count, name, then the bench's plusargs
define CONTEXTS_RUNS
4 interlock_early +test=interlock_early +aw_ready_pct=5 +max_cycles=200000
4 interlock_stop +test=interlock_stop +max_cycles=200000
4 rate +test=rate +max_cycles=200000
4 rate_seed13 +test=rate +case=rate_seed13 +max_cycles=200000
3 rate +test=rate +max_cycles=150000
2 rate +test=rate +max_cycles=100000
4 workload +test=function +case=workload +max_cycles=200000
3 workload +test=function +case=workload +max_cycles=200000
endef

# streams written for each context count
CONTEXTS_COUNTS := 4 3 2
CONTEXTS_CASES_4 := interlock_early interlock_stop rate rate_seed13 workload
CONTEXTS_CASES_3 := rate workload
CONTEXTS_CASES_2 := rate

.PHONY: bench-contexts
.SECONDARY: $(foreach count,$(CONTEXTS_COUNTS),$(CONTEXTS_DIR)/$(count)/rtl/orford.sv)

# The sign-off bench may not override the design's parameters, and the simulator's -G reaches only
# the bench's top, so each build reads a copy of the top module with the context count as its default.
$(CONTEXTS_DIR)/%/rtl/orford.sv: rtl/orford.sv
	mkdir -p $(@D)
	sed 's/^  parameter int NUM_CONTEXTS = 1$$/  parameter int NUM_CONTEXTS = $*/' $< > $@
	grep -q '^  parameter int NUM_CONTEXTS = $*$$' $@

$(CONTEXTS_DIR)/%/obj/orford_tb: $(CONTEXTS_DIR)/%/rtl/orford.sv $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) --top-module orford_tb --Mdir $(CONTEXTS_DIR)/$*/obj \
	  -o orford_tb $(BENCH_MODELS) $(BENCH_CELLS) $(patsubst rtl/orford.sv,$<,$(BENCH_RTL)) $(BENCH_TB) \
	  > $(CONTEXTS_DIR)/$*/build.log 2>&1 || { tail -n 30 $(CONTEXTS_DIR)/$*/build.log; exit 1; }

$(CONTEXTS_DIR)/%/cases/made: model/gen_cases.py model/orford_model.py
	mkdir -p $(@D)
	python3 model/gen_cases.py --out $(@D) --contexts $* $(CONTEXTS_CASES_$*) > $(@D)/gen_cases.log
	touch $@

$(CONTEXTS_DIR)/runs.txt: mk/bench_contexts.mk | $(CONTEXTS_DIR)/
	$(file > $@,$(CONTEXTS_RUNS))

$(CONTEXTS_DIR)/:
	mkdir -p $@

# one line a run, with the rate figures where the run prints them. A failing run listed in the
# pending file as contexts_NAME_COUNT is open, and a listed run that passes fails, so that its row goes
bench-contexts: $(CONTEXTS_DIR)/runs.txt \
  $(foreach count,$(CONTEXTS_COUNTS),$(CONTEXTS_DIR)/$(count)/obj/orford_tb $(CONTEXTS_DIR)/$(count)/cases/made)
	@status=0; \
	while read -r count name args; do \
	  log=$(CONTEXTS_DIR)/$$count/run.$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(CONTEXTS_WALL_S) $(CONTEXTS_DIR)/$$count/obj/orford_tb $$args +cases=$(CONTEXTS_DIR)/$$count/cases \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  exit_status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  [ $$exit_status -eq 124 ] && last="stopped after $(CONTEXTS_WALL_S) s"; \
	  rate=$$(sed -n 's/^bench: rate /, /p' $$log); \
	  printf '%-26s %6d ms  %s%s\n' "$$count contexts, $$name" "$$milliseconds" "$$last" "$$rate"; \
	  key=contexts_$${name}_$$count; \
	  listed=no; grep -q "^$$key[[:space:]]" $(CONTEXTS_PENDING) 2>/dev/null && listed=yes; \
	  if [ "$$last" = "BENCH PASS" ] && [ $$listed = yes ]; then \
	    echo "  FAIL, passes but is listed as $$key in $(CONTEXTS_PENDING)"; status=1; \
	  elif [ "$$last" != "BENCH PASS" ] && [ $$listed = yes ]; then \
	    echo "  OPEN, listed as $$key in $(CONTEXTS_PENDING)"; \
	  elif [ "$$last" != "BENCH PASS" ]; then \
	    status=1; \
	  fi; \
	done < $(CONTEXTS_DIR)/runs.txt; \
	exit $$status
