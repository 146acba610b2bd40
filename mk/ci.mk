CI_DIR := $(BUILD)/ci
CI_STEPS ?= lock-design-bench mutants coverage model-test loop-equiv loop-trace synth place check-placed-slack early check-floorplan final check-routed equiv scan-sim checks

.PHONY: ci ci-lock-design-bench ci-mutants ci-coverage check-placed-slack

# slack after detailed placement, held to signoff/pending
check-placed-slack: place
	python3 scripts/check_placed_slack.py $(LAYOUT_DIR)/logs/asap7/orford/base/3_5_place_dp.json signoff/pending

ci-lock-design-bench:
	signoff run signoff/orford.toml --only lock,design,bench --out $(BUILD)/signoff-function

ci-mutants:
	signoff run signoff/orford.toml -j 4 --only mutants --out $(BUILD)/signoff-mutants

ci-coverage:
	signoff run signoff/orford.toml -j 4 --only coverage --out $(BUILD)/signoff-coverage

# every step runs, so one failure does not hide the next; the last line counts them
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  target=$$step; \
	  case $$step in lock-design-bench|mutants|coverage) target=ci-$$step ;; esac; \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$target > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 3 $(CI_DIR)/$$step.log; echo "-- $$step passed"; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 $(CI_DIR)/$$step.log; echo "-- $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
