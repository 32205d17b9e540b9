# OWN CHECKS OF ECO 1
# The release's tree, trunk and scan checks on the ECO's routed database, and the four-state run of its netlist.
ECO1_DIR ?= $(BUILD)/eco1
ECO1_CHECK_DIR := $(CHECK_DIR)/eco1
.PHONY: eco1-checks eco1-tree-check eco1-trunk-report eco1-scan-check

eco1-checks: eco1-tree-check eco1-trunk-report eco1-scan-check fourstate-eco1-synth fourstate-eco1 test-fourstate-release powerup-eco1

eco1-tree-check: $(ECO1_DIR)/6_final.gds
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  $(MAKE) -s tree-check-def TREE_CORNER=$$corner TREE_DEF=$(ECO1_DIR)/6_final.def \
	    TREE_REPORT=$(ECO1_CHECK_DIR)/tree/$$corner.rpt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco1-tree-check: pass"; else echo "eco1-tree-check: FAIL"; fi; \
	exit $$status

eco1-trunk-report: $(ECO1_DIR)/6_final.gds
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  $(MAKE) -s trunk-report-db TRUNK_CORNER=$$corner TRUNK_DB=$(ECO1_DIR)/6_final.odb \
	    TRUNK_REPORT=$(ECO1_CHECK_DIR)/trunk/$$corner.rpt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco1-trunk-report: pass"; else echo "eco1-trunk-report: FAIL"; fi; \
	exit $$status

eco1-scan-check: $(ECO1_DIR)/6_final.gds
	@mkdir -p $(ECO1_CHECK_DIR)/scan
	NETLIST_DB=$(ECO1_DIR)/6_final.odb NETLIST_FILE=$(ECO1_CHECK_DIR)/scan/netlist.v \
	  $(PNR_RUN) tools/write_netlist.tcl > $(ECO1_CHECK_DIR)/scan/netlist.log 2>&1 || { tail -n 5 $(ECO1_CHECK_DIR)/scan/netlist.log; exit 1; }
	scripts/scan_chains.py $(ECO1_CHECK_DIR)/scan/netlist.v --lengths $(ECO1_CHECK_DIR)/scan/lengths.txt --logic $(ECO1_CHECK_DIR)/scan/logic.v
	tools/scan_shift.sh $(ECO1_CHECK_DIR)/scan/logic.v $(ECO1_CHECK_DIR)/scan/lengths.txt $(ECO1_CHECK_DIR)/scan/sim

# PATCHED TESTS
# ECO 1 changes no RTL. Its test change is a patch that make applies to a copy.
ECO1_SRC := $(BUILD)/eco1_src
ECO1_FOURSTATE_TB := $(ECO1_SRC)/tests/fourstate/fourstate_tb.sv
$(ECO1_FOURSTATE_TB): tests/fourstate/fourstate_tb.sv eco/fourstate_tb.patch
	@mkdir -p $(@D)
	patch -s -o - $< eco/fourstate_tb.patch > $@

# FOUR-STATE RUNS
# The power-up sequence with smp stopped until the lock, on the ECO's synthesized netlist (the release's) and on its
# routed netlist, which the top simulates. Release 1.0's routed netlist is the failing case: it must fail, and on
# scan_out alone.
FOURSTATE_ROUTED := $(ECO1_CHECK_DIR)/fourstate
.PHONY: fourstate-eco1-synth fourstate-eco1 test-fourstate-release

fourstate-eco1-synth: $(ECO1_FOURSTATE_TB) synth
	FOURSTATE_TB=$(ECO1_FOURSTATE_TB) tools/fourstate.sh netlist $(FOURSTATE_ROUTED)/synth $(SYNTH_DIR)/ptu.v

fourstate-eco1: $(ECO1_FOURSTATE_TB) $(ECO1_DIR)/6_final.gds
	@mkdir -p $(FOURSTATE_ROUTED)/eco1
	NETLIST_DB=$(ECO1_DIR)/6_final.odb NETLIST_FILE=$(FOURSTATE_ROUTED)/eco1/ptu.v $(PNR_RUN) tools/write_netlist.tcl \
	  > $(FOURSTATE_ROUTED)/eco1/netlist.log 2>&1 || { tail -n 5 $(FOURSTATE_ROUTED)/eco1/netlist.log; exit 1; }
	FOURSTATE_TB=$(ECO1_FOURSTATE_TB) tools/fourstate.sh netlist $(FOURSTATE_ROUTED)/eco1/sim $(FOURSTATE_ROUTED)/eco1/ptu.v

test-fourstate-release: $(ECO1_FOURSTATE_TB) $(FLOW_DIR)/6_final.gds
	@mkdir -p $(FOURSTATE_ROUTED)/release
	NETLIST_DB=$(FLOW_DIR)/6_final.odb NETLIST_FILE=$(FOURSTATE_ROUTED)/release/ptu.v $(PNR_RUN) tools/write_netlist.tcl \
	  > $(FOURSTATE_ROUTED)/release/netlist.log 2>&1 || { tail -n 5 $(FOURSTATE_ROUTED)/release/netlist.log; exit 1; }
	@if FOURSTATE_TB=$(ECO1_FOURSTATE_TB) tools/fourstate.sh netlist $(FOURSTATE_ROUTED)/release/sim \
	    $(FOURSTATE_ROUTED)/release/ptu.v > $(FOURSTATE_ROUTED)/release/result.txt 2>&1; then \
	  echo "test-fourstate-release: release 1.0 passed, but it must fail on scan_out"; exit 1; fi
	@if grep -E '^FOURSTATE ERROR' $(FOURSTATE_ROUTED)/release/sim/sim.log | grep -v -q ': scan_out is '; then \
	  echo "test-fourstate-release: an output other than scan_out is unknown"; exit 1; fi
	@grep -q -E '^FOURSTATE ERROR at .*: scan_out is ' $(FOURSTATE_ROUTED)/release/sim/sim.log || \
	  { echo "test-fourstate-release: release 1.0 failed, but not on scan_out"; exit 1; }
	@echo "test-fourstate-release: release 1.0 fails on scan_out alone, as expected"

# TWO-STATE POWER-UP
# The power-up cases from chosen start values on the ECO's synthesized and routed netlists.
.PHONY: powerup-eco1
powerup-eco1: fourstate-eco1
	$(MAKE) -s powerup POWERUP_NETLIST=$(FOURSTATE_ROUTED)/eco1/ptu.v POWERUP_DIR=$(ECO1_CHECK_DIR)/powerup
