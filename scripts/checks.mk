# PROJECT CHECKS
# Each target fails when its check cannot run. The layout stages come from the Makefile's own targets.
CHECK_DIR := build/checks
TREE_CORNERS := ss ff
# The routed netlist is the default; SCAN_STAGE=3_place checks the chains as placement leaves them.
SCAN_STAGE ?= 6_final
SCAN_LAYOUT := $(if $(filter 3_place,$(SCAN_STAGE)),place,layout)
SCAN_DIR := $(if $(filter 3_place,$(SCAN_STAGE)),$(FLOW_DIR),$(LAYOUT_DIR))

.PHONY: trunk-report trunk-report-db trunk-report-test tree-check tree-check-def scan-netlist scan-check test-checks test-checks-placed

# CLOCK TREES
# Both corners run even when the first fails, so that every figure is printed. The limits are release 1.4's targets:
# the specification's for smp, and 0.15 ns of skew for sys and ref.
TREE_LIMITS ?= smp 4.0 0.7 sys 3.5 0.15 ref 3.5 0.15
tree-check: layout
	@mkdir -p $(CHECK_DIR)/tree
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  $(MAKE) -s tree-check-def TREE_CORNER=$$corner TREE_DEF=$(LAYOUT_DIR)/6_final.def \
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
trunk-report: layout
	@status=0; \
	for corner in $(TREE_CORNERS); do \
	  $(MAKE) -s trunk-report-db TRUNK_CORNER=$$corner TRUNK_DB=$(LAYOUT_DIR)/6_final.odb \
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
trunk-report-test: layout
	@mkdir -p $(CHECK_DIR)/trunk
	@if $(MAKE) -s trunk-report-db TRUNK_CORNER=ff TRUNK_DB=$(LAYOUT_DIR)/6_final.odb TRUNK_HUBS=7 \
	    TRUNK_REPORT=$(CHECK_DIR)/trunk/seven_hubs.rpt > $(CHECK_DIR)/trunk/seven_hubs.out 2>&1; then \
	  echo "trunk-report-test: the report passed six hubs as seven"; exit 1; \
	fi; \
	grep -m 1 "TRUNK FAIL smp_feed_6_net is missing" $(CHECK_DIR)/trunk/seven_hubs.out || \
	  { echo "trunk-report-test: the report failed for another reason"; tail -n 3 $(CHECK_DIR)/trunk/seven_hubs.out; exit 1; }; \
	echo "trunk-report-test: pass"

# CELL CAUSES
# Reads the stages that LAYOUT_DIR holds as they stand, so it runs after the layout and rebuilds nothing.
CELL_REPORT ?= $(CHECK_DIR)/cells/causes.rpt
.PHONY: cell-causes
cell-causes:
	@mkdir -p $(dir $(CELL_REPORT))
	@rm -f $(CELL_REPORT)
	@CELL_FLOW_DIR=$(LAYOUT_DIR) CELL_REPORT=$(CELL_REPORT) timeout 600 $(PNR_RUN) scripts/cell_causes.tcl > $(CELL_REPORT:.rpt=.log) 2>&1; \
	status=$$?; \
	if [ -s $(CELL_REPORT) ]; then cat $(CELL_REPORT); else tail -n 5 $(CELL_REPORT:.rpt=.log); fi; \
	if [ $$status -ne 0 ] || ! grep -q "^CELL CAUSES DONE" $(CELL_REPORT:.rpt=.log); then \
	  echo "cell-causes: FAIL, see $(CELL_REPORT:.rpt=.log)"; exit 1; \
	fi

# CELL TARGETS
# The placed cells without spares, taps and fill, as cell-causes counts them, against the specification's 38,000.
# Release 1.4 holds the count of release 1.3, and the hold repair cells to the 437 of release 1.2.
CELL_TARGET := 37229
# A count over the target that three attempts have missed stands in signoff/pending, and is then printed as pending.
CELL_PENDING ?= signoff/pending
HOLD_TARGET := 437
.PHONY: cell-causes-check
cell-causes-check: layout
	@$(MAKE) -s cell-causes
	@count=$$(sed -n 's/^placed cells (without spares, taps and fill) *\([0-9]*\)$$/\1/p' $(CELL_REPORT)); \
	hold=$$(sed -n 's/^  of them hold repair cells *\([0-9]*\)$$/\1/p' $(CELL_REPORT)); \
	test -n "$$count" -a -n "$$hold" || { echo "cell-causes-check: FAIL, no count in $(CELL_REPORT)"; exit 1; }; \
	status=0; \
	pending=$$(grep -c "^cell-causes-check:cells " $(CELL_PENDING) || true); \
	if [ $$count -le $(CELL_TARGET) ]; then echo "cell-causes-check: $$count placed cells, at most $(CELL_TARGET): pass"; \
	  if [ $$pending -ne 0 ]; then echo "cell-causes-check: FAIL, $(CELL_PENDING) lists a count that is met"; status=1; fi; \
	elif [ $$pending -ne 0 ]; then echo "cell-causes-check: $$count placed cells, over $(CELL_TARGET): pending ($(CELL_PENDING))"; \
	else echo "cell-causes-check: $$count placed cells, over $(CELL_TARGET): FAIL"; status=1; fi; \
	if [ $$hold -le $(HOLD_TARGET) ]; then echo "cell-causes-check: $$hold hold cells, at most $(HOLD_TARGET): pass"; \
	else echo "cell-causes-check: $$hold hold cells, over $(HOLD_TARGET): FAIL"; status=1; fi; \
	exit $$status

# GLOBAL-ROUTE OVERFLOW
# Detailed routing starts only from global routes within their reserve, in the route stage and in each ECO round. A
# log that shows no global route fails, as does any edge over the reserve. A count listed in CELL_PENDING as
# route-overflow-check:edges is printed as pending.
ROUTE_LOGS = $(LOG_DIR)/route.log $(LOG_DIR)/eco.log
.PHONY: route-overflow-check route-overflow-logs test-route-overflow-check
route-overflow-check: layout
	@$(MAKE) -s route-overflow-logs ROUTE_LOGS="$(ROUTE_LOGS)"

route-overflow-logs:
	@status=0; over=0; \
	for log in $(ROUTE_LOGS); do \
	  test -s $$log || { echo "route-overflow-check: FAIL, $$log is missing"; exit 1; }; \
	  routes=$$(grep -c "$(PNR_GLOBAL_ROUTE_DONE)" $$log || true); \
	  test "$$routes" -gt 0 || { echo "route-overflow-check: FAIL, $$log shows no global route"; exit 1; }; \
	  count=$$(grep -c "$(PNR_OVERFLOW)" $$log || true); \
	  echo "route-overflow-check: $$(basename $$log): $$routes global routes, $$count with edges over the reserve"; \
	  grep "$(PNR_OVERFLOW)" $$log || true; \
	  over=$$((over + count)); \
	done; \
	pending=$$(grep -c "^route-overflow-check:edges " $(CELL_PENDING) || true); \
	if [ $$over -eq 0 ]; then echo "route-overflow-check: pass"; \
	  if [ $$pending -ne 0 ]; then echo "route-overflow-check: FAIL, $(CELL_PENDING) lists an overflow that is gone"; status=1; fi; \
	elif [ $$pending -ne 0 ]; then echo "route-overflow-check: $$over global routes over the reserve: pending ($(CELL_PENDING))"; \
	else echo "route-overflow-check: FAIL, $$over global routes over the reserve"; status=1; fi; \
	exit $$status

# The route log with one global route over its reserve must fail.
test-route-overflow-check: layout
	@mkdir -p $(CHECK_DIR)/route
	@{ cat $(LOG_DIR)/route.log; echo "[INFO $(PNR_OVERFLOW)] 1 gcell edges exceed the adjusted capacity by 1 tracks"; } \
	  > $(CHECK_DIR)/route/overflow.log
	@if $(MAKE) -s route-overflow-logs ROUTE_LOGS=$(CHECK_DIR)/route/overflow.log CELL_PENDING=/dev/null \
	    > $(CHECK_DIR)/route/overflow.out 2>&1; then \
	  echo "test-route-overflow-check: a route log with an edge over its reserve passed"; exit 1; fi; \
	grep -q "FAIL, 1 global routes over the reserve" $(CHECK_DIR)/route/overflow.out || \
	  { echo "test-route-overflow-check: failed for another reason"; tail -n 3 $(CHECK_DIR)/route/overflow.out; exit 1; }; \
	echo "test-route-overflow-check: a route log with an edge over its reserve fails, as expected"

# HOLD CELLS AND CLOCK ARRIVALS
# Each hold cell by the path that it serves, and each domain's clock arrivals per mode and corner, on the routed
# layout. Neither judges; the targets are held by cell-causes-check and tree-check.
.PHONY: hold-classes clock-arrivals
hold-classes: layout
	@mkdir -p $(CHECK_DIR)/hold
	@FLOW_BUILD=$(abspath $(LAYOUT_DIR)) FLOW_SPEF=$(LAYOUT_SPEF) timeout 600 $(PNR_RUN) scripts/hold_classes.tcl > $(CHECK_DIR)/hold/classes.log 2>&1; status=$$?; \
	sed -n '/^HOLD CLASSES/,/^HOLD CLASSES DONE/p' $(CHECK_DIR)/hold/classes.log; \
	if [ $$status -ne 0 ] || ! grep -q "^HOLD CLASSES DONE" $(CHECK_DIR)/hold/classes.log; then \
	  echo "hold-classes: FAIL, see $(CHECK_DIR)/hold/classes.log"; exit 1; fi

# LOCKUP LATCHES
# Shift-mode slack into and out of each lockup latch at ss and ff, and its clock's lag behind its flop's. It fails on
# a latch path that is not timed, on a negative slack and on a count other than the plan's two. The layout of
# release 1.3, which has no latch, must fail it.
.PHONY: lockup-timing test-lockup-timing
lockup-timing: layout
	@mkdir -p $(CHECK_DIR)/lockup
	@FLOW_BUILD=$(abspath $(LAYOUT_DIR)) FLOW_SPEF=$(LAYOUT_SPEF) timeout 900 $(PNR_RUN) scripts/lockup_timing.tcl > $(CHECK_DIR)/lockup/timing.log 2>&1; status=$$?; \
	grep -E "^LOCKUP" $(CHECK_DIR)/lockup/timing.log; \
	if [ $$status -ne 0 ] || ! grep -q "^LOCKUP TIMING DONE" $(CHECK_DIR)/lockup/timing.log; then \
	  echo "lockup-timing: FAIL, see $(CHECK_DIR)/lockup/timing.log"; exit 1; fi; \
	echo "lockup-timing: pass"

test-lockup-timing: $(RELEASE_1_3_DEF)
	@mkdir -p $(CHECK_DIR)/lockup
	@if FLOW_BUILD=$(abspath $(RELEASE_1_3_DIR))/build/flow FLOW_SPEF=5_eco timeout 900 $(PNR_RUN) scripts/lockup_timing.tcl \
	    > $(CHECK_DIR)/lockup/no_latch.log 2>&1; then \
	  echo "test-lockup-timing: the report passed a layout without latches"; exit 1; fi; \
	grep -m 1 "LOCKUP FAIL 0 lockup latches, 2 expected" $(CHECK_DIR)/lockup/no_latch.log || \
	  { echo "test-lockup-timing: the report failed for another reason"; tail -n 3 $(CHECK_DIR)/lockup/no_latch.log; exit 1; }; \
	echo "test-lockup-timing: pass"

clock-arrivals: layout
	@mkdir -p $(CHECK_DIR)/arrivals
	@FLOW_BUILD=$(abspath $(LAYOUT_DIR)) FLOW_SPEF=$(LAYOUT_SPEF) timeout 900 $(PNR_RUN) scripts/clock_arrivals.tcl > $(CHECK_DIR)/arrivals/arrivals.log 2>&1; status=$$?; \
	grep -E "^ARRIVAL" $(CHECK_DIR)/arrivals/arrivals.log; \
	if [ $$status -ne 0 ] || ! grep -q "^CLOCK ARRIVALS DONE" $(CHECK_DIR)/arrivals/arrivals.log; then \
	  echo "clock-arrivals: FAIL, see $(CHECK_DIR)/arrivals/arrivals.log"; exit 1; fi

# SCAN ENABLE TREES AND SPARE CELLS
# Each reads the routed database and fails on a broken rule.
.PHONY: scan-tree-report spare-report
scan-tree-report: layout
	@mkdir -p $(CHECK_DIR)/trees
	@SCAN_TREE_DB=$(LAYOUT_DIR)/6_final.odb SCAN_TREE_REPORT=$(CHECK_DIR)/trees/scan_tree.rpt timeout 900 \
	  $(PNR_RUN) scripts/scan_tree_report.tcl > $(CHECK_DIR)/trees/scan_tree.log 2>&1; status=$$?; \
	if [ -s $(CHECK_DIR)/trees/scan_tree.rpt ]; then cat $(CHECK_DIR)/trees/scan_tree.rpt; else tail -n 5 $(CHECK_DIR)/trees/scan_tree.log; fi; \
	if [ $$status -ne 0 ]; then echo "scan-tree-report: FAIL, see $(CHECK_DIR)/trees/scan_tree.log"; exit 1; fi; \
	echo "scan-tree-report: pass"

spare-report: layout
	@mkdir -p $(CHECK_DIR)/spares
	@SPARE_DB=$(LAYOUT_DIR)/6_final.odb SPARE_REPORT=$(CHECK_DIR)/spares/spares.rpt timeout 900 \
	  $(PNR_RUN) scripts/spare_report.tcl > $(CHECK_DIR)/spares/spares.log 2>&1; status=$$?; \
	if [ -s $(CHECK_DIR)/spares/spares.rpt ]; then cat $(CHECK_DIR)/spares/spares.rpt; else tail -n 5 $(CHECK_DIR)/spares/spares.log; fi; \
	if [ $$status -ne 0 ]; then echo "spare-report: FAIL, see $(CHECK_DIR)/spares/spares.log"; exit 1; fi; \
	echo "spare-report: pass"

# SCAN SHIFT
scan-netlist: $(SCAN_LAYOUT)
	@mkdir -p $(CHECK_DIR)/scan
	NETLIST_DB=$(SCAN_DIR)/$(SCAN_STAGE).odb NETLIST_FILE=$(CHECK_DIR)/scan/netlist.v \
	  $(PNR_RUN) tools/write_netlist.tcl > $(CHECK_DIR)/scan/netlist.log 2>&1 || { tail -n 5 $(CHECK_DIR)/scan/netlist.log; exit 1; }

# Every chain holds the scan flops shared out over the 16 chains to within one, unless the bounds are given.
SCAN_MIN_LENGTH ?=
SCAN_MAX_LENGTH ?=
scan-check: scan-netlist
	scripts/scan_chains.py $(CHECK_DIR)/scan/netlist.v --lengths $(CHECK_DIR)/scan/lengths.txt --logic $(CHECK_DIR)/scan/logic.v \
	  --table $(CHECK_DIR)/scan/chains.tsv \
	  $(if $(SCAN_MIN_LENGTH),--min-length $(SCAN_MIN_LENGTH)) $(if $(SCAN_MAX_LENGTH),--max-length $(SCAN_MAX_LENGTH))
	tools/scan_shift.sh $(CHECK_DIR)/scan/logic.v $(CHECK_DIR)/scan/lengths.txt $(CHECK_DIR)/scan/sim

# SCAN WIRE LENGTH
# Each chain's domains, latches and Manhattan length from scan_in through its flops to scan_out, and the links
# that join registers behind different clock gates, or a gated and a plain one, on a placed database.
SCAN_LENGTH_DB ?= $(FLOW_DIR)/3_place.odb
SCAN_LENGTH_REPORT ?= $(CHECK_DIR)/scan/length.rpt
.PHONY: scan-length
scan-length:
	@test -s $(SCAN_LENGTH_DB) || { echo "scan-length: $(SCAN_LENGTH_DB) is missing"; exit 1; }
	@mkdir -p $(dir $(SCAN_LENGTH_REPORT))
	@rm -f $(SCAN_LENGTH_REPORT)
	@SCAN_LENGTH_DB=$(SCAN_LENGTH_DB) SCAN_LENGTH_REPORT=$(SCAN_LENGTH_REPORT) timeout 600 $(PNR_RUN) scripts/scan_length.tcl \
	  > $(SCAN_LENGTH_REPORT:.rpt=.log) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN LENGTH DONE" $(SCAN_LENGTH_REPORT:.rpt=.log); then \
	  tail -n 5 $(SCAN_LENGTH_REPORT:.rpt=.log); echo "scan-length: FAIL, see $(SCAN_LENGTH_REPORT:.rpt=.log)"; exit 1; fi; \
	cat $(SCAN_LENGTH_REPORT)

# BAD INPUTS
# Each check is shown to fail on an input with one known fault. The first group needs no layout beyond
# placement (with SCAN_STAGE=3_place), so CI can run it.
test-checks: test-checks-placed layout trunk-report-test test-lockup-timing
	TREE_DEF=$(LAYOUT_DIR)/6_final.def tests/checks/tree_cut.sh
	SCAN_TREE_DB=$(LAYOUT_DIR)/6_final.odb PNR_RUN="$(PNR_RUN)" tests/checks/scan_tree_cut.sh
	SPARE_DB=$(LAYOUT_DIR)/6_final.odb PNR_RUN="$(PNR_RUN)" tests/checks/spare_cut.sh
	GATE_CUT_DB=$(LAYOUT_DIR)/6_final.odb PNR_RUN="$(PNR_RUN)" tests/checks/gate_cut.sh
	GATE_RENAMED_FLOW=$(LAYOUT_DIR) PNR_RUN="$(PNR_RUN)" tests/checks/gate_renamed.sh
	@mkdir -p $(CHECK_DIR)/cells
	@if $(MAKE) -s cell-causes-check CELL_TARGET=1000 CELL_PENDING=/dev/null > $(CHECK_DIR)/cells/low_target.out 2>&1; then \
	  echo "test-checks: cell-causes-check passed a target of 1000 cells"; exit 1; fi; \
	grep -q "over 1000: FAIL" $(CHECK_DIR)/cells/low_target.out || \
	  { echo "test-checks: cell-causes-check failed for another reason"; tail -n 3 $(CHECK_DIR)/cells/low_target.out; exit 1; }; \
	echo "test-checks: cell-causes-check fails on a target of 1000 cells, as expected"
	@printf 'cell-causes-check:cells listed for a test\n' > $(CHECK_DIR)/cells/pending_met
	@if $(MAKE) -s cell-causes-check CELL_TARGET=100000 CELL_PENDING=$(CHECK_DIR)/cells/pending_met \
	    > $(CHECK_DIR)/cells/pending_met.out 2>&1; then \
	  echo "test-checks: cell-causes-check passed a pending count that is met"; exit 1; fi; \
	grep -q "lists a count that is met" $(CHECK_DIR)/cells/pending_met.out || \
	  { echo "test-checks: cell-causes-check failed for another reason"; tail -n 3 $(CHECK_DIR)/cells/pending_met.out; exit 1; }; \
	echo "test-checks: cell-causes-check fails on a pending count that is met, as expected"

test-checks-placed: equiv-placed-netlist scan-netlist gated
	tests/checks/fourstate_missing_reset.sh
	tests/checks/fourstate_gate_closed.sh
	tests/checks/gate_reset_closed.sh
	tests/checks/scan_chain_cut.sh
	tests/checks/scan_sync_split.sh
	tests/checks/scan_latch_removed.sh
	tests/checks/scan_latch_wrong_clock.sh
	tests/checks/scan_chain_long.sh
	tests/checks/gate_test_enable_tied.sh
	GATING_LIBERTY=$(GATING_LIBERTY) GATING_MACRO_LIBERTY=$(SRAM_LIB) tests/checks/gate_enable_foreign.sh
	tests/checks/equiv_mismatch.sh

# FOUR-STATE RUNS OF THE ROUTED NETLIST
# The power-up sequence with smp stopped until the lock, from a patched copy of the four-state testbench, on the
# gated netlist and on the routed netlist, which the top simulates. Every output, scan_out included, must
# be known after reset, so every chain must end on a register with a reset.
ROUTED_CHECK_DIR := $(CHECK_DIR)/routed
ROUTED_FOURSTATE_TB := $(BUILD)/tests/fourstate_tb_stopped_start.sv
$(ROUTED_FOURSTATE_TB): tests/fourstate/fourstate_tb.sv tests/fourstate/stopped_start.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/fourstate/stopped_start.patch > $@

.PHONY: fourstate-routed-synth fourstate-routed routed-netlist powerup-routed
fourstate-routed-synth: $(ROUTED_FOURSTATE_TB) gated
	FOURSTATE_TB=$(ROUTED_FOURSTATE_TB) tools/fourstate.sh netlist $(ROUTED_CHECK_DIR)/synth $(GATED_DIR)/ptu.v

routed-netlist: layout
	@mkdir -p $(ROUTED_CHECK_DIR)
	NETLIST_DB=$(LAYOUT_DIR)/6_final.odb NETLIST_FILE=$(ROUTED_CHECK_DIR)/ptu.v $(PNR_RUN) tools/write_netlist.tcl \
	  > $(ROUTED_CHECK_DIR)/netlist.log 2>&1 || { tail -n 5 $(ROUTED_CHECK_DIR)/netlist.log; exit 1; }

fourstate-routed: $(ROUTED_FOURSTATE_TB) routed-netlist
	FOURSTATE_TB=$(ROUTED_FOURSTATE_TB) tools/fourstate.sh netlist $(ROUTED_CHECK_DIR)/sim $(ROUTED_CHECK_DIR)/ptu.v

# Power-up from chosen start values on the gated and routed netlists.
powerup-routed: routed-netlist
	$(MAKE) -s powerup POWERUP_NETLIST=$(ROUTED_CHECK_DIR)/ptu.v POWERUP_DIR=$(ROUTED_CHECK_DIR)/powerup

# The routed netlist of release 1.0, whose chains mostly end on registers without a reset, is the failing case:
# it must fail, and on scan_out alone.
.PHONY: test-fourstate-routed
test-fourstate-routed: $(ROUTED_FOURSTATE_TB) $(RELEASE_1_1_DEF)
	@mkdir -p $(ROUTED_CHECK_DIR)/release_1_0
	NETLIST_DB=$(RELEASE_1_1_DIR)/build/flow/6_final.odb NETLIST_FILE=$(ROUTED_CHECK_DIR)/release_1_0/ptu.v $(PNR_RUN) \
	  tools/write_netlist.tcl > $(ROUTED_CHECK_DIR)/release_1_0/netlist.log 2>&1 \
	  || { tail -n 5 $(ROUTED_CHECK_DIR)/release_1_0/netlist.log; exit 1; }
	@if FOURSTATE_TB=$(ROUTED_FOURSTATE_TB) tools/fourstate.sh netlist $(ROUTED_CHECK_DIR)/release_1_0/sim \
	    $(ROUTED_CHECK_DIR)/release_1_0/ptu.v > $(ROUTED_CHECK_DIR)/release_1_0/result.txt 2>&1; then \
	  echo "test-fourstate-routed: release 1.0 passed, but it must fail on scan_out"; exit 1; fi
	@if grep -E '^FOURSTATE ERROR' $(ROUTED_CHECK_DIR)/release_1_0/sim/sim.log | grep -v -q ': scan_out is '; then \
	  echo "test-fourstate-routed: an output other than scan_out is unknown"; exit 1; fi
	@grep -q -E '^FOURSTATE ERROR at .*: scan_out is ' $(ROUTED_CHECK_DIR)/release_1_0/sim/sim.log || \
	  { echo "test-fourstate-routed: release 1.0 failed, but not on scan_out"; exit 1; }
	@echo "test-fourstate-routed: release 1.0 fails on scan_out alone, as expected"
