# FOUR-STATE SIMULATION
# The RTL from asserted resets through a status request, every control output known at each ref cycle.
.PHONY: fourstate fourstate-netlist

fourstate:
	tools/fourstate.sh rtl build/checks/fourstate/rtl $(RTL_FILES)

# The synthesized netlist in the same testbench. Registers without a reset start at x here, which the RTL's
# if statements hide.
fourstate-netlist: synth
	tools/fourstate.sh netlist build/checks/fourstate/netlist $(SYNTH_DIR)/ptu.v

# ROUTED NETLISTS
# The netlist that the top simulates, written from the routed database. Release 1.0 fails here on scan_out, since
# most chains end on a register without reset; ECO 1 ends every chain on a register with one.
ECO1_DIR ?= $(BUILD)/eco1
FOURSTATE_ROUTED := build/checks/fourstate/routed
.PHONY: fourstate-eco1 test-fourstate-release

fourstate-eco1: $(ECO1_DIR)/6_final.gds
	@mkdir -p $(FOURSTATE_ROUTED)/eco1
	NETLIST_DB=$(ECO1_DIR)/6_final.odb NETLIST_FILE=$(FOURSTATE_ROUTED)/eco1/ptu.v $(PNR_RUN) tools/write_netlist.tcl \
	  > $(FOURSTATE_ROUTED)/eco1/netlist.log 2>&1 || { tail -n 5 $(FOURSTATE_ROUTED)/eco1/netlist.log; exit 1; }
	tools/fourstate.sh netlist $(FOURSTATE_ROUTED)/eco1/sim $(FOURSTATE_ROUTED)/eco1/ptu.v

# Release 1.0 is the failing case: the run must fail, and on scan_out alone.
test-fourstate-release: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(FOURSTATE_ROUTED)/release
	NETLIST_DB=$(FLOW_DIR)/6_final.odb NETLIST_FILE=$(FOURSTATE_ROUTED)/release/ptu.v $(PNR_RUN) tools/write_netlist.tcl \
	  > $(FOURSTATE_ROUTED)/release/netlist.log 2>&1 || { tail -n 5 $(FOURSTATE_ROUTED)/release/netlist.log; exit 1; }
	@if tools/fourstate.sh netlist $(FOURSTATE_ROUTED)/release/sim $(FOURSTATE_ROUTED)/release/ptu.v \
	    > $(FOURSTATE_ROUTED)/release/result.txt 2>&1; then \
	  echo "test-fourstate-release: release 1.0 passed, but it must fail on scan_out"; exit 1; fi
	@grep -E '^FOURSTATE ERROR' $(FOURSTATE_ROUTED)/release/sim/sim.log | grep -v -q ': scan_out is ' && \
	  { echo "test-fourstate-release: an output other than scan_out is unknown"; exit 1; } || true
	@grep -q -E '^FOURSTATE ERROR at .*: scan_out is ' $(FOURSTATE_ROUTED)/release/sim/sim.log || \
	  { echo "test-fourstate-release: no unknown scan_out"; exit 1; }
	@echo "test-fourstate-release: release 1.0 fails on scan_out, as expected"
