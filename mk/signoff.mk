SIGNOFF_DIR := $(BUILD)/signoff/orford

.PHONY: signoff

# every result from the checkout to GDS, the project's own checks, then the whole sign-off run
signoff: final
	$(MAKE) --no-print-directory check-routed
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory bench-4state
	signoff run signoff/orford.toml -j 4 --out $(SIGNOFF_DIR)
