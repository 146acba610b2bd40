SIGNOFF_DIR := $(BUILD)/signoff/orford
SIGNOFF_JOBS ?= 4

.PHONY: signoff

# every result from the checkout to GDS, the project's own checks, then the whole sign-off run
signoff: final
	$(MAKE) --no-print-directory check-routed
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory bench-4state
	signoff run signoff/orford.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)
