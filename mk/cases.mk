CASES_DIR ?= tests/cases

.PHONY: cases model-test

cases:
	python3 model/gen_cases.py --out $(CASES_DIR) --contexts $(NUM_CONTEXTS)

model-test:
	python3 model/test_model.py
