# OWN CHECKS OF ECO 1
# The release's tree, trunk and scan checks on the ECO's routed database, and the four-state run of its netlist.
ECO1_DIR ?= $(BUILD)/eco1
ECO1_CHECK_DIR := $(CHECK_DIR)/eco1
.PHONY: eco1-checks eco1-tree-check eco1-trunk-report eco1-scan-check

eco1-checks: eco1-tree-check eco1-trunk-report eco1-scan-check fourstate-eco1 test-fourstate-release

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
