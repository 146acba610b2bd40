SIGNOFF_DIR := $(BUILD)/signoff/orford
SIGNOFF_ECO_DIR := $(BUILD)/signoff/orford_eco
SIGNOFF_JOBS ?= 4
RELEASE_JOBS ?= 8
RELEASE_DIR := $(BUILD)/release

.PHONY: signoff signoff-base signoff-eco

# both revisions from the checkout to GDS, the ECO on the base just built, each with the
# project's own checks and then the whole sign-off run; one verdict line a revision
signoff:
	@mkdir -p $(RELEASE_DIR); status=0; \
	for revision in base eco; do \
	  if $(MAKE) --no-print-directory signoff-$$revision > $(RELEASE_DIR)/$$revision.log 2>&1; then \
	    checks=passed; \
	  else \
	    checks=FAILED; status=1; \
	  fi; \
	  verdict=$$(grep -h '^SIGNOFF ' $(RELEASE_DIR)/$$revision.log | tail -n 1); \
	  echo "release $$revision: $${verdict:-no sign-off verdict}; own checks $$checks ($(RELEASE_DIR)/$$revision.log)"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# every step runs, so one failure does not hide the next, and the sign-off run comes last
SIGNOFF_BASE_STEPS := check-routed equiv scan-sim checks bench-4state
SIGNOFF_ECO_STEPS := eco-check-routed eco-equiv eco-scan-sim eco-checks

# $(call release_steps,STEPS,SIGNOFF COMMAND)
release_steps = status=0; \
  for step in $(1); do \
    if $(MAKE) -k --no-print-directory $$step; then echo "release step $$step: passed"; \
    else echo "release step $$step: FAILED"; status=1; fi; \
  done; \
  $(2) || status=1; \
  exit $$status

signoff-base: final
	@$(call release_steps,$(SIGNOFF_BASE_STEPS),signoff run signoff/orford.toml -j $(RELEASE_JOBS) --record --out $(SIGNOFF_DIR))

signoff-eco: final
	$(MAKE) --no-print-directory eco-layout
	@$(call release_steps,$(SIGNOFF_ECO_STEPS),signoff run signoff/orford_eco.toml -j $(RELEASE_JOBS) --record --out $(SIGNOFF_ECO_DIR))
