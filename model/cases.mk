# RECEIVE CASES
PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/model/cases

.PHONY: cases check-cases

cases:
	$(PYTHON) model/gen_cases.py $(CASES_DIR)

# Regenerates into the build tree and fails on any difference, missing or extra file.
check-cases:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/gen_cases.py $(CASES_CHECK_DIR)
	diff -r -q $(CASES_DIR) $(CASES_CHECK_DIR)
