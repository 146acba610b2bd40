FINAL_NETLIST ?= $(BUILD)/flow/final.v
EQUIV_DIR := $(BUILD)/equiv

.PHONY: equiv

# the layout's last netlist against the rtl, with the synthesis hints
equiv: $(BUILD)/synth/done
	@test -f $(FINAL_NETLIST) || { echo "equiv: FAIL, no netlist at $(FINAL_NETLIST)"; exit 1; }
	$(if $(value prove_equal),,@echo "equiv: FAIL, prove_equal is not defined (tools/tools.mk)"; exit 1)
	$(call prove_equal,$(FINAL_NETLIST),$(EQUIV_DIR),$(SYNTH_DIR)/files.f,$(SYNTH_DIR)/reports/stages)
