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

.PHONY: handoff handoff-base handoff-eco handoff-read

# both revisions' views first, then each reading, so that one failure hides no other
handoff: $(HANDOFF_DIR)/base/done $(HANDOFF_DIR)/eco/done
	@status=0; \
	for revision in base eco; do $(MAKE) --no-print-directory $(HANDOFF_DIR)/$$revision/read || status=1; done; \
	exit $$status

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
	  HANDOFF_CORNER=ss HANDOFF_LIBS="$(call handoff_libs,SS)" \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	  $(call layout_script,flow/handoff_corner.tcl) 2>&1 | tee $(HANDOFF_WORK)/$(1)/corner_ss.log
	set -o pipefail; HANDOFF_DB=$(abspath $(2)) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/$(1)/model.sdc) \
	  HANDOFF_CORNER=ff HANDOFF_LIBS="$(call handoff_libs,FF)" \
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

handoff-base: $(HANDOFF_DIR)/base/read

# eco: the patched routed database, which make eco-layout builds on the base
$(eval $(call handoff_revision,eco,$(ECO_ROUTED_ODB),$(ECO_ROUTED_SDC),$(ECO_ROUTED_DEF),$(ECO_ROUTED_GDS)))

handoff-eco: $(HANDOFF_DIR)/eco/read

# the views read as chip integration reads them: in one timer session for each
# corner, the netlist, that corner's SPEF, each mode's SDC and the Liberty of
# the kit's cells and macros, with no DEF or database. Every net with wires in
# the layout must be annotated, and the worst setup and hold of each mode must
# lie within HANDOFF_READ_TOLERANCE ps of the sign-off run of the same layout.
STA ?= sta
HANDOFF_READ_THREADS ?= 4
HANDOFF_READ_TOLERANCE ?= 3
HANDOFF_READ_LIB_DIR := $(HANDOFF_WORK)/liberty

# the kit's sequential cells as OpenSTA needs them in scan shift (scripts/icg_liberty.py)
handoff_read_libs = $(foreach lib,$(call handoff_libs,$(1)), \
  $(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_READ_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(HANDOFF_READ_LIB_DIR)/%.lib: $(HANDOFF_LIB_DIR)/%.lib scripts/icg_liberty.py
	mkdir -p $(@D)
	python3 scripts/icg_liberty.py $< $@.new
	mv $@.new $@

# $(call handoff_read,VIEWS,DEF,LOG_DIR,REPORT,REPORT_DEF), the sessions then their check
define handoff_read
mkdir -p $(3)
HANDOFF_VIEWS=$(abspath $(1)) HANDOFF_CORNER=ss HANDOFF_MODES="func shift" HANDOFF_LIBS="$(call handoff_read_libs,SS)" \
  $(STA) -no_splash -exit -threads $(HANDOFF_READ_THREADS) flow/handoff_read.tcl > $(3)/read_ss.log 2>&1 || true
HANDOFF_VIEWS=$(abspath $(1)) HANDOFF_CORNER=ff HANDOFF_MODES="func shift" HANDOFF_LIBS="$(call handoff_read_libs,FF)" \
  $(STA) -no_splash -exit -threads $(HANDOFF_READ_THREADS) flow/handoff_read.tcl > $(3)/read_ff.log 2>&1 || true
python3 scripts/check_handoff_read.py --views $(1) --def $(2) --logs $(3) --report $(4) --report-def $(5) \
  --tolerance-ps $(HANDOFF_READ_TOLERANCE) 2>&1 | tee $(3)/read_check.log; test $${PIPESTATUS[0]} -eq 0
endef

HANDOFF_READ_PREREQUISITES = flow/handoff_read.tcl scripts/check_handoff_read.py \
  $(call handoff_read_libs,SS) $(call handoff_read_libs,FF)

$(HANDOFF_DIR)/base/read: $(HANDOFF_DIR)/base/done $(HANDOFF_READ_PREREQUISITES) $(wildcard $(BUILD)/signoff/orford/report.json)
	@$(call handoff_read,$(HANDOFF_DIR)/base,$(LAYOUT_DIR)/final.def,$(HANDOFF_WORK)/base,$(BUILD)/signoff/orford/report.json,$(BUILD)/flow/final.def)
	touch $@

$(HANDOFF_DIR)/eco/read: $(HANDOFF_DIR)/eco/done $(HANDOFF_READ_PREREQUISITES) $(wildcard $(BUILD)/signoff/orford_eco/report.json)
	@$(call handoff_read,$(HANDOFF_DIR)/eco,$(ECO_ROUTED_DEF),$(HANDOFF_WORK)/eco,$(BUILD)/signoff/orford_eco/report.json,$(BUILD)/eco/eco_final.def)
	touch $@

# other views, such as a release's: READ_VIEWS, READ_DEF (their routed DEF), READ_REPORT (that
# layout's sign-off report.json), READ_REPORT_DEF (the DEF's name among its inputs), READ_DIR
READ_DIR ?= $(HANDOFF_WORK)/read
READ_REPORT_DEF ?= $(BUILD)/flow/final.def

handoff-read: $(call handoff_read_libs,SS) $(call handoff_read_libs,FF)
	@test -n "$(READ_VIEWS)" -a -n "$(READ_DEF)" -a -n "$(READ_REPORT)" || \
	  { echo "handoff read: FAIL, give READ_VIEWS, READ_DEF and READ_REPORT"; exit 1; }
	@$(call handoff_read,$(READ_VIEWS),$(READ_DEF),$(READ_DIR),$(READ_REPORT),$(READ_REPORT_DEF))
