SIGNOFF_DIR := $(BUILD)/signoff/orford
SIGNOFF_ECO_DIR := $(BUILD)/signoff/orford_eco
SIGNOFF_JOBS ?= 4
RELEASE_JOBS ?= 7
RELEASE_DIR := $(BUILD)/release

.PHONY: signoff signoff-base signoff-eco

# both revisions from the checkout to GDS, the ECO on the base just built, each with the
# project's own checks and then the whole sign-off run; one verdict line a revision. The
# layouts and the files that both revisions' checks read are built first, and the two
# revisions' checks and sign-off runs then go side by side, at RELEASE_JOBS each.
RELEASE_THREADS ?= EQUIV_THREADS=4 CHECK_THREADS=4 SIM_THREADS=2 LOOP_THREADS=2

signoff:
	@mkdir -p $(RELEASE_DIR); \
	if ! $(MAKE) --no-print-directory final $(ECO_DIR)/eco_final.def $(ECO_DIR)/synth/orford.v $(ECO_DESIGN) \
	    $(SCAN_CELLS) $(BENCH_MODELS) > $(RELEASE_DIR)/layouts.log 2>&1; then \
	  echo "release: the layouts or their shared inputs failed ($(RELEASE_DIR)/layouts.log)"; exit 1; \
	fi; \
	$(MAKE) --no-print-directory signoff-base $(RELEASE_THREADS) > $(RELEASE_DIR)/base.log 2>&1 & base_pid=$$!; \
	$(MAKE) --no-print-directory signoff-eco $(RELEASE_THREADS) > $(RELEASE_DIR)/eco.log 2>&1 & eco_pid=$$!; \
	wait $$base_pid; base_status=$$?; wait $$eco_pid; eco_status=$$?; \
	status=0; \
	for revision in base eco; do \
	  if [ $$revision = base ]; then own=$$base_status; else own=$$eco_status; fi; \
	  if [ $$own -eq 0 ]; then checks=passed; else checks=FAILED; status=1; fi; \
	  verdict=$$(grep -h '^SIGNOFF ' $(RELEASE_DIR)/$$revision.log | tail -n 1); \
	  echo "release $$revision: $${verdict:-no sign-off verdict}; own checks $$checks ($(RELEASE_DIR)/$$revision.log)"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# every step runs, so one failure does not hide the next, and the sign-off run comes last
SIGNOFF_BASE_STEPS := check-routed equiv scan-sim checks bench-4state
SIGNOFF_ECO_STEPS := eco-check-routed eco-equiv eco-scan-sim eco-checks eco-loop-equiv eco-loop-trace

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

signoff-eco: $(ECO_DIR)/eco_final.def
	@$(call release_steps,$(SIGNOFF_ECO_STEPS),signoff run signoff/orford_eco.toml -j $(RELEASE_JOBS) --record --out $(SIGNOFF_ECO_DIR))
