# TESTBENCH
.PHONY: bench
bench:
	tb/run_bench.sh

# One run by its test name, as a sign-off fault's command uses it: make bench-wrap
bench-%:
	tb/run_bench.sh +test=$*
