# ============================================================================
# model.mk
# Reference model cases and unit tests
# ============================================================================

MODEL_PYTHON ?= python3
CASES_DIR    := tests/cases
MODEL_BUILD  := build/model

.PHONY: cases cases-check model-test

# Testbench cases
cases:
	$(MODEL_PYTHON) model/gen_cases.py --out $(CASES_DIR)

# Committed cases against a fresh copy
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r -x README.rst $(CASES_DIR) $(MODEL_BUILD)/cases

# Model unit tests
model-test:
	$(MODEL_PYTHON) model/test_plb_model.py
