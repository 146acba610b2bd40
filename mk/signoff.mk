SIGNOFF_DIR := $(BUILD)/signoff/orford
SIGNOFF_ECO_DIR := $(BUILD)/signoff/orford_eco
SIGNOFF_JOBS ?= 4

.PHONY: signoff

# the release run: both layouts and the files that both revisions' checks read, the two
# revisions' own checks side by side, and then the two whole sign-off runs one after the
# other. Two sign-off runs side by side at -j 7 each went past the machine's 47 GiB, so they
# never overlap (Orford verification, Release run).
RELEASE_DIR := $(BUILD)/release
RELEASE_JOBS ?= 8
RELEASE_LIMIT ?= 3h
RELEASE_MEMORY_PERIOD ?= 30
RELEASE_THREADS ?= EQUIV_THREADS=4 CHECK_THREADS=4 SIM_THREADS=2 LOOP_THREADS=2
RELEASE_LAYOUTS ?= $(MAKE) --no-print-directory final $(ECO_DIR)/eco_final.def $(ECO_DIR)/synth/orford.v \
  $(ECO_DESIGN) $(SCAN_CELLS) $(BENCH_MODELS)
RELEASE_STEP ?= $(MAKE) -k --no-print-directory $(RELEASE_THREADS)
RELEASE_SIGNOFF ?= signoff run

SIGNOFF_BASE_STEPS := check-routed equiv scan-sim checks bench-4state
SIGNOFF_ECO_STEPS := eco-check-routed eco-equiv eco-scan-sim eco-checks eco-loop-equiv eco-loop-trace

signoff:
	@RELEASE_DIR='$(RELEASE_DIR)' RELEASE_LIMIT='$(RELEASE_LIMIT)' RELEASE_MEMORY_PERIOD='$(RELEASE_MEMORY_PERIOD)' \
	  RELEASE_LAYOUTS='$(RELEASE_LAYOUTS)' RELEASE_STEP='$(RELEASE_STEP)' \
	  RELEASE_BASE_STEPS='$(SIGNOFF_BASE_STEPS)' RELEASE_ECO_STEPS='$(SIGNOFF_ECO_STEPS)' \
	  RELEASE_BASE_SIGNOFF='$(RELEASE_SIGNOFF) signoff/orford.toml -j $(RELEASE_JOBS) --record --out $(SIGNOFF_DIR)' \
	  RELEASE_ECO_SIGNOFF='$(RELEASE_SIGNOFF) signoff/orford_eco.toml -j $(RELEASE_JOBS) --record --out $(SIGNOFF_ECO_DIR)' \
	  scripts/release.sh
