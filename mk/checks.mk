CHECKS_DIR := $(BUILD)/checks
CHECK_PLACED_DEF ?= $(LAYOUT_DIR)/placed.def
CHECK_FINAL_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_FINAL_SPEF ?= $(LAYOUT_DIR)/results/asap7/orford/repair/6_final.spef
CHECK_NETLIST ?= $(NETLIST)
CHECK_SDC ?= $(wildcard constraints/*.sdc)
CHECK_CORNERS ?= slow fast
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_STEPS ?= check-vt check-utilization check-port-clocks check-loop

CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib.gz)) \
  $(addprefix $(CHECK_LIB_DIR)/,asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)

# each check exits non-zero when it fails or cannot run, and is stopped after CHECK_TIMEOUT seconds
check_openroad = timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: checks $(CHECK_STEPS)

check-vt:
	LAYOUT_DEF=$(abspath $(CHECK_FINAL_DEF)) $(check_openroad) scripts/check_vt_mix.tcl

check-utilization:
	LAYOUT_DEF=$(abspath $(CHECK_PLACED_DEF)) LAYOUT_STAGE=start PENDING=$(abspath signoff/pending) $(check_openroad) scripts/check_utilization.tcl
	LAYOUT_DEF=$(abspath $(CHECK_FINAL_DEF)) LAYOUT_STAGE=final $(check_openroad) scripts/check_utilization.tcl

check-port-clocks:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  LAYOUT_DEF=$(abspath $(CHECK_FINAL_DEF)) LAYOUT_SPEF=$(abspath $(CHECK_FINAL_SPEF)) TIMING_CORNER=$$corner \
	    TIMING_SDC=constraints/func.sdc $(check_openroad) scripts/check_port_clocks.tcl || status=1; \
	done; \
	exit $$status

# the RTL mapped to Yosys's internal gates, with the macros as black boxes
CHECK_RTL_GATES := $(CHECKS_DIR)/rtl/orford_gates.v
CHECK_MACRO_STUBS := $(BENCH_MACROS:%=$(CHECKS_DIR)/rtl/%.v)

$(CHECKS_DIR)/rtl/inputs: FORCE
	@$(call content_stamp,$@,$(BENCH_RTL) $(BENCH_CELLS),NUM_CONTEXTS=$(NUM_CONTEXTS))

$(CHECKS_DIR)/rtl/%.v: $(BENCH_DIR)/macros/%.v
	mkdir -p $(@D)
	awk '/^ *(reg|integer|always|specify)/ {exit} {print} END {print "endmodule"}' $< > $@

CHECK_RTL_COMMANDS = read_verilog -lib $(CHECK_MACRO_STUBS); \
  read_slang --top orford -G NUM_CONTEXTS=$(NUM_CONTEXTS) $(BENCH_RTL) $(BENCH_CELLS); hierarchy -top orford; \
  proc; flatten; opt_clean; memory; opt_clean; techmap; opt_clean; splitnets -ports; rename -wire; \
  write_verilog -noexpr -noattr $(CHECK_RTL_GATES)

$(CHECK_RTL_GATES): $(CHECK_MACRO_STUBS) $(CHECKS_DIR)/rtl/inputs
	TMPDIR=/tmp timeout $(CHECK_TIMEOUT) yosys -q -p '$(CHECK_RTL_COMMANDS)'

# the walks over the netlist and the RTL find the loop registers, and each mode's constraints are then read against them
check-loop: $(CHECK_RTL_GATES)
	timeout $(CHECK_TIMEOUT) python3 scripts/check_loop.py --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) \
	  --registers $(CHECKS_DIR)/loop_registers.txt --contexts $(NUM_CONTEXTS)
	timeout $(CHECK_TIMEOUT) python3 scripts/check_loop.py --netlist $(CHECK_RTL_GATES) --liberty $(CHECK_LIBERTY) \
	  --registers $(CHECKS_DIR)/rtl/loop_registers.txt --contexts $(NUM_CONTEXTS)
	@status=0; \
	for sdc in $(CHECK_SDC); do \
	  LOOP_NETLIST=$(abspath $(CHECK_NETLIST)) LOOP_REGISTERS=$(abspath $(CHECKS_DIR)/loop_registers.txt) \
	    LOOP_SDC=$$sdc LOOP_LIBERTY='$(CHECK_LIBERTY)' $(check_openroad) scripts/check_loop.tcl || status=1; \
	done; \
	exit $$status

# every check runs, so one failure does not hide the next
checks:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(CHECKS_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step passed: $$(grep -h 'PASS' $(CHECKS_DIR)/$$step.log | tail -n 1)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$step FAILED:"; grep -h 'FAIL\|Error\|ERROR' $(CHECKS_DIR)/$$step.log | tail -n 5; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed, logs in $(CHECKS_DIR)"; \
	test $$failed -eq 0
