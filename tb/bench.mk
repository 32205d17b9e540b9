# TESTBENCH
.PHONY: bench
bench:
	tb/run_bench.sh
