# RECEIVE CASES
PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/model/cases

.PHONY: cases check-cases

cases:
	$(PYTHON) model/gen_cases.py $(CASES_DIR)

# Regenerates into the build tree and fails on any difference, missing or extra file. The equivalence job's bad
# input in equiv_x and the power-up start values in powerup are kept by hand, and the hashes of release 1.5's RTL come
# from make rtl-hashes, so none of them is generated here.
check-cases:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/gen_cases.py $(CASES_CHECK_DIR)
	diff -r -q -x equiv_x -x powerup -x rtl_1_10.sha256 $(CASES_DIR) $(CASES_CHECK_DIR)
