# UNIT TESTBENCHES
UNIT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
UNIT_SCRIPTS := $(sort $(wildcard $(UNIT_DIR)/run_*.sh))

# Every script runs even after one fails, and the target fails if any did.
.PHONY: units
units:
	@failed=""; \
	for script in $(UNIT_SCRIPTS); do \
	  echo "== $$script"; \
	  $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "units failed:$$failed"; exit 1; fi; \
	echo "units: all passed"

# One script by its name, as a sign-off fault's command uses it: make unit-wrap_preset
unit-%:
	$(UNIT_DIR)/run_$*.sh
