# PROJECT CHECKS
# Each target fails when its check cannot run. The layout stages come from the Makefile's own targets.
CHECK_DIR := build/checks
TREE_CORNERS := ss ff
# The routed netlist is the default; SCAN_STAGE=3_place checks the chains as placement leaves them.
SCAN_STAGE ?= 6_final
SCAN_LAYOUT := $(if $(filter 3_place,$(SCAN_STAGE)),place,gds)

.PHONY: trunk-report trunk-report-db trunk-report-test tree-check tree-check-def scan-netlist scan-check test-checks test-checks-placed

# CLOCK TREES
# Both corners run even when the first fails, so that every figure is printed.
tree-check: gds
	@mkdir -p $(CHECK_DIR)/tree
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  $(MAKE) -s tree-check-def TREE_CORNER=$$corner TREE_DEF=$(FLOW_DIR)/6_final.def \
	    TREE_REPORT=$(CHECK_DIR)/tree/$$corner.rpt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "tree-check: pass"; else echo "tree-check: FAIL"; fi; \
	exit $$status

# One corner on one DEF, as tree-check and its test call it.
tree-check-def:
	@test -n "$(TREE_DEF)" -a -n "$(TREE_CORNER)" -a -n "$(TREE_REPORT)" || { echo "tree-check-def: set TREE_DEF, TREE_CORNER and TREE_REPORT"; exit 1; }
	@mkdir -p $(dir $(TREE_REPORT))
	@rm -f $(TREE_REPORT)
	@TREE_CORNER=$(TREE_CORNER) TREE_DEF=$(TREE_DEF) TREE_REPORT=$(TREE_REPORT) TREE_LIMITS="$(TREE_LIMITS)" \
	  TREE_THREADS=$(THREADS) timeout 900 $(PNR_RUN) scripts/tree_check.tcl > $(TREE_REPORT:.rpt=.log) 2>&1; \
	status=$$?; \
	if [ -s $(TREE_REPORT) ]; then cat $(TREE_REPORT); else tail -n 5 $(TREE_REPORT:.rpt=.log); fi; \
	if [ $$status -ne 0 ] || ! grep -q "^TREE PASS $(TREE_CORNER)" $(TREE_REPORT:.rpt=.log); then \
	  echo "tree-check $(TREE_CORNER): FAIL, see $(TREE_REPORT:.rpt=.log)"; exit 1; \
	fi; \
	echo "tree-check $(TREE_CORNER): pass"

# SMP TRUNK
# Length, layers, rule, coupling and load transition of each trunk net, one corner a session. It fails on a
# missing or misconnected trunk net, and at ss on a transition over the target.
trunk-report: gds
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  $(MAKE) -s trunk-report-db TRUNK_CORNER=$$corner TRUNK_DB=$(FLOW_DIR)/6_final.odb \
	    TRUNK_REPORT=$(CHECK_DIR)/trunk/$$corner.rpt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "trunk-report: pass"; else echo "trunk-report: FAIL"; fi; \
	exit $$status

trunk-report-db:
	@test -n "$(TRUNK_DB)" -a -n "$(TRUNK_CORNER)" -a -n "$(TRUNK_REPORT)" || { echo "trunk-report-db: set TRUNK_DB, TRUNK_CORNER and TRUNK_REPORT"; exit 1; }
	@mkdir -p $(dir $(TRUNK_REPORT))
	@rm -f $(TRUNK_REPORT)
	@TRUNK_CORNER=$(TRUNK_CORNER) TRUNK_DB=$(TRUNK_DB) TRUNK_REPORT=$(TRUNK_REPORT) TRUNK_HUBS=$(TRUNK_HUBS) TRUNK_THREADS=$(THREADS) \
	  timeout 900 $(PNR_RUN) scripts/trunk_report.tcl > $(TRUNK_REPORT:.rpt=.log) 2>&1; \
	status=$$?; \
	if [ -s $(TRUNK_REPORT) ]; then cat $(TRUNK_REPORT); else tail -n 5 $(TRUNK_REPORT:.rpt=.log); fi; \
	if [ $$status -ne 0 ] || ! grep -q "^TRUNK PASS $(TRUNK_CORNER)" $(TRUNK_REPORT:.rpt=.log); then \
	  echo "trunk-report $(TRUNK_CORNER): FAIL, see $(TRUNK_REPORT:.rpt=.log)"; exit 1; \
	fi; \
	echo "trunk-report $(TRUNK_CORNER): pass"

# The report must fail on a layout of six hubs read as seven.
trunk-report-test: gds
	@mkdir -p $(CHECK_DIR)/trunk
	@if $(MAKE) -s trunk-report-db TRUNK_CORNER=ff TRUNK_DB=$(FLOW_DIR)/6_final.odb TRUNK_HUBS=7 \
	    TRUNK_REPORT=$(CHECK_DIR)/trunk/seven_hubs.rpt > $(CHECK_DIR)/trunk/seven_hubs.out 2>&1; then \
	  echo "trunk-report-test: the report passed six hubs as seven"; exit 1; \
	fi; \
	grep -m 1 "TRUNK FAIL smp_feed_6_net is missing" $(CHECK_DIR)/trunk/seven_hubs.out || \
	  { echo "trunk-report-test: the report failed for another reason"; tail -n 3 $(CHECK_DIR)/trunk/seven_hubs.out; exit 1; }; \
	echo "trunk-report-test: pass"

# CELL CAUSES
# Reads the stages that FLOW_DIR holds as they stand, so it runs after gds and rebuilds nothing.
CELL_REPORT ?= $(CHECK_DIR)/cells/causes.rpt
.PHONY: cell-causes
cell-causes:
	@mkdir -p $(dir $(CELL_REPORT))
	@rm -f $(CELL_REPORT)
	@CELL_FLOW_DIR=$(FLOW_DIR) CELL_REPORT=$(CELL_REPORT) timeout 600 $(PNR_RUN) scripts/cell_causes.tcl > $(CELL_REPORT:.rpt=.log) 2>&1; \
	status=$$?; \
	if [ -s $(CELL_REPORT) ]; then cat $(CELL_REPORT); else tail -n 5 $(CELL_REPORT:.rpt=.log); fi; \
	if [ $$status -ne 0 ] || ! grep -q "^CELL CAUSES DONE" $(CELL_REPORT:.rpt=.log); then \
	  echo "cell-causes: FAIL, see $(CELL_REPORT:.rpt=.log)"; exit 1; \
	fi

# SCAN SHIFT
scan-netlist: $(SCAN_LAYOUT)
	@mkdir -p $(CHECK_DIR)/scan
	NETLIST_DB=$(FLOW_DIR)/$(SCAN_STAGE).odb NETLIST_FILE=$(CHECK_DIR)/scan/netlist.v \
	  $(PNR_RUN) tools/write_netlist.tcl > $(CHECK_DIR)/scan/netlist.log 2>&1 || { tail -n 5 $(CHECK_DIR)/scan/netlist.log; exit 1; }

scan-check: scan-netlist
	scripts/scan_chains.py $(CHECK_DIR)/scan/netlist.v --lengths $(CHECK_DIR)/scan/lengths.txt --logic $(CHECK_DIR)/scan/logic.v
	tools/scan_shift.sh $(CHECK_DIR)/scan/logic.v $(CHECK_DIR)/scan/lengths.txt $(CHECK_DIR)/scan/sim

# BAD INPUTS
# Each check is shown to fail on an input with one known fault. The first group needs no layout beyond
# placement (with SCAN_STAGE=3_place), so CI can run it.
test-checks: test-checks-placed gds trunk-report-test
	tests/checks/tree_cut.sh

test-checks-placed: equiv-netlist scan-netlist
	tests/checks/fourstate_missing_reset.sh
	tests/checks/scan_chain_cut.sh
	tests/checks/equiv_mismatch.sh
