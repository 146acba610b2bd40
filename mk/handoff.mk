HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_MEMORY_LIBS = $(addprefix $(HANDOFF_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
handoff_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) $(HANDOFF_MEMORY_LIBS)

# the ECO revision's routed layout, as the ECO step leaves it
ECO_ROUTED_ODB ?= $(BUILD)/eco/eco_final.odb
ECO_ROUTED_SDC ?= $(ECO_ROUTED_ODB:.odb=.sdc)
ECO_ROUTED_DEF ?= $(ECO_ROUTED_ODB:.odb=.def)
ECO_ROUTED_GDS ?= $(ECO_ROUTED_ODB:.odb=.gds)

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

# $(call handoff_revision,REVISION,ODB,SDC,DEF,GDS)
# the parasitics are extracted from the routed DEF with the kit's rules and
# via resistances, as sign-off extracts them. The liberty models come from the
# layout's own constraints without the driving cell, which the model would
# otherwise count into every arc. Each corner has a session of its own,
# because with both loaded the fast model takes the slow clock-to-output.
define handoff_revision
$(HANDOFF_DIR)/$(1)/done: $(2) $(3) $(4) $(5) flow/handoff_spef.tcl flow/handoff_corner.tcl flow/handoff_views.tcl \
  flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc scripts/check_handoff.py
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	set -o pipefail; HANDOFF_DEF=$(abspath $(4)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) HANDOFF_RULES=$(HANDOFF_RULES) \
	  $(OPENROAD) -exit -no_splash flow/handoff_spef.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/spef.log
	grep -v '^ *set_driving_cell' $(3) > $(HANDOFF_WORK)/$(1)/model.sdc
	set -o pipefail; HANDOFF_DB=$(abspath $(2)) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/$(1)/model.sdc) \
	  HANDOFF_CORNER=ss HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	  $(call layout_script,flow/handoff_corner.tcl) 2>&1 | tee $(HANDOFF_WORK)/$(1)/corner_ss.log
	set -o pipefail; HANDOFF_DB=$(abspath $(2)) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/$(1)/model.sdc) \
	  HANDOFF_CORNER=ff HANDOFF_LIBS="$(call handoff_libs,FF)" HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	  $(call layout_script,flow/handoff_corner.tcl) 2>&1 | tee $(HANDOFF_WORK)/$(1)/corner_ff.log
	set -o pipefail; HANDOFF_DB=$(abspath $(2)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	  $(call layout_script,flow/handoff_views.tcl) 2>&1 | tee $(HANDOFF_WORK)/$(1)/views.log
	set -o pipefail; for mode in func shift; do \
	  HANDOFF_DB=$(abspath $(2)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	  HANDOFF_SLOW_LIBS="$(call handoff_libs,SS)" HANDOFF_FAST_LIBS="$(call handoff_libs,FF)" \
	  HANDOFF_MODE=$$$$mode HANDOFF_MODE_SDC=$(CURDIR)/constraints/$$$$mode.sdc \
	  $(call layout_script,flow/handoff_sdc.tcl) 2>&1 | tee $(HANDOFF_WORK)/$(1)/sdc_$$$$mode.log || exit 1; \
	done
	cp $(5) $(HANDOFF_DIR)/$(1)/orford.gds
	python3 scripts/check_handoff.py $(HANDOFF_DIR)/$(1) $(4) 2>&1 | tee $(HANDOFF_WORK)/$(1)/check.log; \
	  test $$$${PIPESTATUS[0]} -eq 0
	touch $$@
endef

# base: the flow's routed database
$(eval $(call handoff_revision,base,$(FINAL_RESULTS)/6_final.odb,$(FINAL_RESULTS)/6_final.sdc,$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/final.gds))

$(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.sdc $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds: $(LAYOUT_STAMPS)/7.done

handoff-base: $(HANDOFF_DIR)/base/done

# eco: the patched routed database, which make eco-layout builds on the base
$(eval $(call handoff_revision,eco,$(ECO_ROUTED_ODB),$(ECO_ROUTED_SDC),$(ECO_ROUTED_DEF),$(ECO_ROUTED_GDS)))

handoff-eco: $(HANDOFF_DIR)/eco/done

