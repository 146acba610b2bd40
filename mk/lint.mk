LINT_DIR := $(BUILD)/lint
LINT_REVISION ?= base
LINT_LOG_DIR = $(LINT_DIR)/logs/$(LINT_REVISION)
LINT_VERDICTS = $(LINT_DIR)/verdicts.txt
LINT_WALL_S ?= 600

# design sets: rtl/, and rtl/ with each version folder's files in place
LINT_RTL_DIR ?= rtl
lint_rtl_files = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
lint_folders = $(1) $(patsubst %/,%,$(sort $(dir $(wildcard $(1)/record/*.sv $(1)/proved/*.sv $(1)/proved/[0-9]*/*.sv))))
LINT_RTL_FILES ?= $(call lint_rtl_files,$(LINT_RTL_DIR))
LINT_FOLDERS ?= $(call lint_folders,$(LINT_RTL_DIR))

# $(call lint_files,FOLDER), the folder's modules that rtl/ lacks going last
lint_files = $(if $(filter $(LINT_RTL_DIR),$(1)),$(LINT_RTL_FILES), \
  $(foreach file,$(LINT_RTL_FILES),$(or $(wildcard $(1)/$(notdir $(file))),$(file))) \
  $(filter-out $(addprefix $(1)/,$(notdir $(LINT_RTL_FILES))),$(wildcard $(1)/*.sv)))

# cell and macro models, read as libraries
LINT_LIBRARIES := tb/ICGx1_ASAP7_75t_L.sv tb/AND2x4_ASAP7_75t_SL.sv $(wildcard scripts/models/fakeram*.sv)

# No top is named, because Verilator drops every module outside the top's
# hierarchy before it looks for implicit nets. Other warnings are counted, not fatal.
LINT_FLAGS := --lint-only --verilate-jobs 1 -Wno-fatal -Werror-IMPLICIT -Wno-MULTITOP

# $(call lint_set,FOLDER), one verdict line
lint_set = name="$(LINT_REVISION) $(patsubst $(LINT_RTL_DIR)%,rtl%,$(1))"; \
  log=$(LINT_LOG_DIR)/$(subst /,.,$(patsubst $(LINT_RTL_DIR)%,rtl%,$(1))).log; status=0; \
  timeout --kill-after=30 $(LINT_WALL_S) verilator $(LINT_FLAGS) $(addprefix -v ,$(LINT_LIBRARIES)) \
    $(call lint_files,$(1)) > $$log 2>&1 || status=$$?; \
  implicit=$$(grep -c '^%Error-IMPLICIT' $$log); \
  errors=$$(grep '^%Error' $$log | grep -vc -e '^%Error-IMPLICIT' -e '^%Error: Exiting due to'); \
  warnings=$$(grep -c '^%Warning' $$log); \
  first=$$(grep -m1 -e '^%Error-IMPLICIT' $$log | sed 's/^%Error-IMPLICIT: \([^ ]*\): .*: \(.*\)$$/\2 at \1/'); \
  if [ $$status -eq 0 ] && [ $$implicit -eq 0 ] && [ $$errors -eq 0 ]; then \
    verdict="passed, no implicit net, $$warnings other warnings"; \
  elif [ $$implicit -gt 0 ]; then \
    verdict="FAIL, implicit net $$first, $$implicit in the set ($$log)"; \
  elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
    verdict="FAIL, no answer within $(LINT_WALL_S) s ($$log)"; \
  elif [ $$errors -gt 0 ]; then \
    verdict="FAIL, errors other than implicit nets ($$errors, see $$log)"; \
  else \
    verdict="FAIL, verilator stopped with exit $$status ($$log)"; \
  fi; \
  echo "$$name: $$verdict" | tee -a $(LINT_VERDICTS); \
  case $$verdict in passed*) ;; *) failed=1 ;; esac

.PHONY: lint lint-sets

# The ECO revision is patched into a copy of its own under build/lint, because
# make eco-rtl empties build/eco/src first and other runs may be reading it.
LINT_ECO_DIR = $(LINT_DIR)/eco

lint:
	@mkdir -p $(LINT_DIR); : > $(LINT_VERDICTS); status=0; \
	$(MAKE) --no-print-directory lint-sets || status=1; \
	rm -f $(LINT_ECO_DIR)/design.json; \
	if $(MAKE) --no-print-directory eco-rtl ECO_DIR=$(LINT_ECO_DIR) > $(LINT_DIR)/eco_rtl.log 2>&1; then \
	  $(MAKE) --no-print-directory lint-sets LINT_REVISION=eco LINT_RTL_DIR=$(LINT_ECO_DIR)/src/rtl \
	    LINT_RTL_FILES='$$(call lint_rtl_files,$$(LINT_RTL_DIR))' LINT_FOLDERS='$$(call lint_folders,$$(LINT_RTL_DIR))' \
	    || status=1; \
	else \
	  echo "eco: FAIL, the patched copy could not be built ($(LINT_DIR)/eco_rtl.log)" | tee -a $(LINT_VERDICTS); status=1; \
	fi; \
	passed=$$(grep -c ': passed' $(LINT_VERDICTS)); \
	failed=$$(grep -vc ': passed' $(LINT_VERDICTS)); \
	echo "lint: $$passed design sets passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

lint-sets:
	@command -v verilator > /dev/null || { echo "$(LINT_REVISION): FAIL, verilator is not installed" | tee -a $(LINT_VERDICTS); exit 1; }
	@test -n "$(strip $(LINT_RTL_FILES))" || { echo "$(LINT_REVISION): FAIL, no file in $(LINT_RTL_DIR)" | tee -a $(LINT_VERDICTS); exit 1; }
	@mkdir -p $(LINT_LOG_DIR); failed=0; \
	$(foreach folder,$(LINT_FOLDERS),$(call lint_set,$(folder)); ) \
	exit $$failed
