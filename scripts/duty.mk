# ENABLE DUTY OF THE CLOCK GATES AND SRAM PORTS
# The testbench's workload run on the gated netlist, with the kit's cell models and a counting module bound into
# its top. Each gate's duty is the share of its clock's rising edges at which the enable is high.
ifndef SIM_VERILATE
include tools/tools.mk
endif

GATED_DIR ?= build/gated
DUTY_DIR ?= build/duty
DUTY_NETLIST ?= $(GATED_DIR)/ptu.v
DUTY_GATES ?= $(GATED_DIR)/clock_gates.tsv
DUTY_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
DUTY_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
DUTY_BENCH := tb/smp_synthesizer.sv tb/sample_driver.sv tb/config_driver.sv tb/result_monitor.sv tb/ptu_tb.sv
# Sign-off takes its activity from the run named workload and adds the first clock's period last.
DUTY_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
DUTY_PLUSARGS = +verilator+seed+1 +test=workload +period_ns=$(DUTY_PERIOD)

.PHONY: enable-duty
enable-duty: $(DUTY_DIR)/enable_duty.tsv

# PROBE
$(DUTY_DIR)/enable_duty_probe.sv: $(DUTY_NETLIST) $(DUTY_GATES) scripts/enable_duty.py
	@mkdir -p $(@D)
	python3 scripts/enable_duty.py probe $(DUTY_NETLIST) $(DUTY_GATES) $@

# The SRAM model prints every access unless VERBOSE is 0, so the run takes a copy with that changed.
$(DUTY_DIR)/$(DUTY_SRAM).v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(DUTY_SRAM).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# BUILD
$(DUTY_DIR)/obj/bench: $(DUTY_DIR)/enable_duty_probe.sv $(DUTY_DIR)/$(DUTY_SRAM).v $(DUTY_NETLIST) $(DUTY_BENCH)
	rm -rf $(DUTY_DIR)/obj
	$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module ptu_tb --Mdir $(DUTY_DIR)/obj -o bench --build-jobs $(THREADS) \
	  $(DUTY_CELLS)/primitives.v $(DUTY_CELLS)/sky130_fd_sc_hd.v $(DUTY_DIR)/$(DUTY_SRAM).v \
	  $(DUTY_NETLIST) $(DUTY_DIR)/enable_duty_probe.sv $(DUTY_BENCH) > $(DUTY_DIR)/build.log 2>&1 \
	  || { grep -m 20 -i error $(DUTY_DIR)/build.log; echo "enable-duty: build failed, see $(DUTY_DIR)/build.log"; exit 1; }

# WORKLOAD RUN
$(DUTY_DIR)/workload.log: $(DUTY_DIR)/obj/bench
	timeout 900 $< $(DUTY_PLUSARGS) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

# TABLE
$(DUTY_DIR)/enable_duty.tsv: $(DUTY_DIR)/workload.log scripts/enable_duty.py
	python3 scripts/enable_duty.py table $(DUTY_NETLIST) $(DUTY_GATES) $< $@.tmp
	mv $@.tmp $@

# POWER BY CLASS
# Sign-off's per-instance power of a routed layout split by class of cell, with the SRAM charge of the limits.
# POWER_SIGNOFF is a sign-off output folder, and POWER_NETLIST the routed netlist (Verilog or DEF) of its layout.
POWER_SIGNOFF ?= build/signoff/ptu_1_4
POWER_NETLIST ?= build/handoff/ptu.v
POWER_DIR ?= build/power

.PHONY: power-classes
power-classes: $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/report.json $(POWER_NETLIST) \
	  scripts/power_classes.py signoff/ptu.limits.toml
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_classes.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_NETLIST) \
	  --report $(POWER_SIGNOFF)/report.json --limits signoff/ptu.limits.toml --tsv $(POWER_DIR)/classes.tsv

# SETS LEFT UNGATED
# A gate copy that loads on more of its clock's edges than its bound costs more than it saves (specification,
# Release 1.4, Gates). The duties come from a netlist that gates every set that the rules allow, with no list, and
# the list that this writes is committed as synth/ungated_sets.tsv for the gating step.
UNGATED_DUTY_DIR := build/duty_all
.PHONY: ungated-sets
ungated-sets: synth
	@mkdir -p $(UNGATED_DUTY_DIR)/stamps
	: > $(UNGATED_DUTY_DIR)/none.tsv
	cp $(STAMP_DIR)/synth.sha $(UNGATED_DUTY_DIR)/stamps/
	$(MAKE) gated GATED_DIR=$(UNGATED_DUTY_DIR)/gated STAMP_DIR=$(UNGATED_DUTY_DIR)/stamps \
	  FLOW_DIR=$(UNGATED_DUTY_DIR)/flow UNGATED_LIST=$(UNGATED_DUTY_DIR)/none.tsv
	$(MAKE) enable-duty DUTY_DIR=$(UNGATED_DUTY_DIR) DUTY_NETLIST=$(UNGATED_DUTY_DIR)/gated/ptu.v \
	  DUTY_GATES=$(UNGATED_DUTY_DIR)/gated/clock_gates.tsv
	python3 scripts/ungated_sets.py $(UNGATED_DUTY_DIR)/enable_duty.tsv $(UNGATED_DUTY_DIR)/gated/ptu.v \
	  > synth/ungated_sets.tsv.tmp
	mv synth/ungated_sets.tsv.tmp synth/ungated_sets.tsv
