# FOUR-STATE SIMULATION
# The RTL from asserted resets through a status request, every control output known at each ref cycle.
.PHONY: fourstate fourstate-netlist

fourstate:
	tools/fourstate.sh rtl build/checks/fourstate/rtl $(RTL_FILES)

# The gated netlist in the same testbench. Registers without a reset start at x here, which the RTL's
# if statements hide.
fourstate-netlist: gated
	tools/fourstate.sh netlist build/checks/fourstate/netlist $(GATED_DIR)/ptu.v
