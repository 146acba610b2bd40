BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/orford_tb
BENCH_JOBS ?= 4
MACRO_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog
BENCH_4STATE_TESTS ?= latency resets

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_RTL := $(call design_field,d["files"])
BENCH_TB := $(call design_field,d["bench"]["files"])
BENCH_PERIOD := $(call design_field,[str(d["clocks"][0]["period_ns"])])
BENCH_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
BENCH_MODELS := $(BENCH_MACROS:%=$(BENCH_DIR)/macros/%.v)

# the sign-off command brings its own cell models, so the clock gate's is not in design.json
BENCH_CELLS := tb/ICGx1_ASAP7_75t_L.sv tb/AND2x4_ASAP7_75t_SL.sv

.PHONY: bench bench-4state bench-extra

# kit models with the OR-on-write of the fakeram models corrected to a plain write
$(BENCH_DIR)/macros/%.v: $(MACRO_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_DIR)/runs.txt: design.json
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

$(BENCH_BIN): $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) design.json
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) --top-module orford_tb --Mdir $(BENCH_DIR)/obj \
	  -o orford_tb $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# $(call bench_runs,BINARY,RUN_LIST,LOG_DIR): each run of the list, with the last line it printed
bench_runs = status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(3)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-44s %6d ms  %s\n' "$$name" "$$milliseconds" "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(2); \
	exit $$status

bench: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	@$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR)/runs.txt,$(BENCH_DIR))

# runs outside the sign-off bench, which may look inside the design: the probes are bound into it
BENCH_EXTRA_DIR := $(BUILD)/bench-extra
BENCH_EXTRA_BIN := $(BENCH_EXTRA_DIR)/obj/orford_tb
BENCH_PROBES := tb/orford_tb_fifo_edges.sv
BENCH_EXTRA_RUNS := \
  '+test=amvp_round' \
  '+test=col_chain +aw_ready_pct=5 +w_ready_pct=30' \
  '+test=col_chain +writes_at_response' \
  '+test=reset_edges'

$(BENCH_EXTRA_DIR)/runs.txt: mk/bench.mk
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_EXTRA_RUNS) > $@

$(BENCH_EXTRA_BIN): $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_PROBES) design.json
	mkdir -p $(BENCH_EXTRA_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) --top-module orford_tb --Mdir $(BENCH_EXTRA_DIR)/obj \
	  -o orford_tb $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_PROBES) \
	  > $(BENCH_EXTRA_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_EXTRA_DIR)/build.log; exit 1; }

bench-extra: $(BENCH_EXTRA_BIN) $(BENCH_EXTRA_DIR)/runs.txt
	@$(call bench_runs,$(BENCH_EXTRA_BIN),$(BENCH_EXTRA_DIR)/runs.txt,$(BENCH_EXTRA_DIR))

# the same runs in the four-state simulator, which also shows any unknown control output after reset
bench-4state: $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_DIR)/runs.txt
	@test -n '$(call four_state_sim,orford_tb,)' \
	  || { echo "four_state_sim is not defined (tools/tools.mk)"; exit 1; }
	@status=0; \
	while read -r args; do \
	  test_name=$$(echo "$$args" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p'); \
	  case " $(BENCH_4STATE_TESTS) " in *" $$test_name "*) ;; *) continue ;; esac; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/4state.$$name.log; \
	  $(call four_state_sim,orford_tb,$(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) \
	    $$args +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	  exit_status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-44s %s, exit %d\n' "$$name" "$$last" $$exit_status; \
	  [ "$$last" = "BENCH PASS" ] && [ $$exit_status -eq 0 ] || status=1; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
