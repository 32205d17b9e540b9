# LAG ACCUMULATOR COUNT
# The testbench prints lag_accumulators from a constant of its own, since it may not read the design's parameters,
# and sign-off takes that figure for the latency bound. This holds the figure to the channel estimator's LAGS as the
# RTL elaborates. LAG_BENCH is the folder of a bench run set, or one workload run log. It is the function run's by
# default, the bench folder under the sign-off run's --out after make signoff, and build/tb after make bench.
LAG_DIR = $(CHECK_DIR)/lag
LAG_BENCH ?= $(BUILD)/signoff/function/bench
LAG_LIBERTY = $(GATING_LIBERTY) $(SRAM_LIB_SOURCE)
LAG_RUN = python3 scripts/lag_count.py --threads $(THREADS) $(addprefix --liberty ,$(LAG_LIBERTY))

.PHONY: lag-count test-lag-count
lag-count:
	@$(LAG_RUN) --bench $(LAG_BENCH) --work $(LAG_DIR)/rtl $(RTL_FILES)

# A copy of rtl/ with 24 lag accumulators must fail against the same bench output, on the count alone, and so must a
# missing bench output.
LAG_CASE_DIR = $(LAG_DIR)/lags_24
test-lag-count:
	@rm -rf $(LAG_CASE_DIR)
	@mkdir -p $(LAG_CASE_DIR)
	@cp -r rtl $(LAG_CASE_DIR)/
	@sed -i -E 's/^(\s*\.LAGS\s*\()\s*[0-9]+\s*\)/\124)/' $(LAG_CASE_DIR)/rtl/ptu.sv
	@grep -q -E '^\s*\.LAGS\s*\(24\)' $(LAG_CASE_DIR)/rtl/ptu.sv || \
	  { echo "test-lag-count: FAIL, the copy of ptu.sv has no LAGS override to change"; exit 1; }
	@if $(LAG_RUN) --bench $(LAG_BENCH) --work $(LAG_CASE_DIR)/work $(patsubst rtl/%,$(LAG_CASE_DIR)/rtl/%,$(RTL_FILES)) \
	    > $(LAG_CASE_DIR)/check.out 2>&1; then \
	  echo "test-lag-count: FAIL, the check passed RTL with 24 lag accumulators"; exit 1; fi
	@grep -E "^lag-count: FAIL" $(LAG_CASE_DIR)/check.out
	@grep -q -E "^lag-count: FAIL, the bench prints lag_accumulators [0-9]+, but the RTL has LAGS 24$$" $(LAG_CASE_DIR)/check.out || \
	  { echo "test-lag-count: FAIL, the check failed for another reason"; tail -n 3 $(LAG_CASE_DIR)/check.out; exit 1; }
	@echo "test-lag-count: RTL with 24 lag accumulators fails, as expected"
	@if $(LAG_RUN) --bench $(LAG_CASE_DIR)/no_bench --work $(LAG_CASE_DIR)/work $(RTL_FILES) > $(LAG_CASE_DIR)/no_bench.out 2>&1; then \
	  echo "test-lag-count: FAIL, the check passed without a bench output"; exit 1; fi
	@grep -q "^lag-count: FAIL, no bench output at $(LAG_CASE_DIR)/no_bench$$" $(LAG_CASE_DIR)/no_bench.out || \
	  { echo "test-lag-count: FAIL, the check failed for another reason"; tail -n 3 $(LAG_CASE_DIR)/no_bench.out; exit 1; }
	@echo "test-lag-count: a missing bench output fails, as expected"
