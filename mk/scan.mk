SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAINS ?= $(LAYOUT_RESULTS)/scan_chains.txt
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800

SCAN_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(addprefix $(SCAN_KIT_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(SCAN_KIT_DIR)/empty.v
SCAN_CELLS := $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v

.PHONY: scan-sim

# The kit's models are named for the regular Vt, so each flavour the netlist uses gets a renamed copy.
# Every kit file repeats the same primitives, which are kept once, and the clock gate and the kept
# point's AND gate come from tb/.
$(SCAN_DIR)/cells/asap7_L.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
	  | awk '/^module ICGx1_ASAP7_75t_L[ (]/ {skip = 1} /^primitive/ {if (seen[$$2]++) skip = 1} \
	    !skip {print} /^end(module|primitive)/ {skip = 0}' > $@

$(SCAN_DIR)/cells/asap7_SL.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
	  | awk '/^module AND2x4_ASAP7_75t_SL[ (]/ {skip = 1} /^primitive/ {skip = 1} \
	    !skip {print} /^end(module|primitive)/ {skip = 0}' > $@

# shift through every chain of the stitched netlist, clocks at the shift mode's 10 ns
scan-sim: $(SCAN_CELLS) $(BENCH_MODELS) $(BENCH_CELLS)
	@test -n '$(call gate_sim,orford_scan_tb,)' || { echo "gate_sim is not defined (tools/tools.mk)"; exit 1; }
	python3 scripts/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_DIR) \
	  --models $(SCAN_CELLS) $(BENCH_MODELS) $(BENCH_CELLS) --bench tb/scan/orford_scan_tb.sv \
	  --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT) \
	  --run '$(call gate_sim,{top},-f {files} +incdir+{work} {plusargs})'
