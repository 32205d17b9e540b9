# RUN MARK CLEAR
# Recovery and removal of run_mark's clear against the restart and stop sequence of the stop gate, one corner a
# session on routed views. The constraints bound the ref to smp crossing by a maximum delay without latency and
# without hold, so sign-off does not time this clear against the sequence.
RUN_MARK_NETLIST ?= $(HANDOFF_DIR)/ptu.v
RUN_MARK_SPEF_SS ?= $(HANDOFF_DIR)/ptu_ss.spef
RUN_MARK_SPEF_FF ?= $(HANDOFF_DIR)/ptu_ff.spef
RUN_MARK_SRAM_LIB ?= $(SRAM_LIB)
RUN_MARK_DIR ?= $(CHECK_DIR)/run_mark
RUN_MARK_REGISTER ?= *run_mark*

# Shortest times at the pins from the clear's release to the first gated smp edge (one ref and two smp periods),
# and from the last gated edge to the clear's assertion (one smp and two ref periods), as the specification derives them.
RUN_MARK_RELEASE_TIME ?= 50.080
RUN_MARK_ASSERT_TIME ?= 64.103

# The clear within about 12 ns of the ref edge at ss (specification, Release 1.6, Restart mark)
RUN_MARK_MARGIN ?= 38.0

RUN_MARK_ENV = RUN_MARK_NETLIST=$(RUN_MARK_NETLIST) RUN_MARK_SRAM_LIB=$(RUN_MARK_SRAM_LIB) RUN_MARK_REGISTER='$(RUN_MARK_REGISTER)' \
  RUN_MARK_RELEASE_TIME=$(RUN_MARK_RELEASE_TIME) RUN_MARK_ASSERT_TIME=$(RUN_MARK_ASSERT_TIME) RUN_MARK_MARGIN=$(RUN_MARK_MARGIN)

.PHONY: run-mark-margin run-mark-margin-corner test-run-mark-margin

# Both corners run even when the first fails, so that every figure is printed.
run-mark-margin: $(RUN_MARK_NETLIST) $(RUN_MARK_SPEF_SS) $(RUN_MARK_SPEF_FF) $(RUN_MARK_SRAM_LIB)
	@status=0; \
	$(MAKE) -s run-mark-margin-corner RUN_MARK_CORNER=ss RUN_MARK_SPEF=$(RUN_MARK_SPEF_SS) || status=1; \
	$(MAKE) -s run-mark-margin-corner RUN_MARK_CORNER=ff RUN_MARK_SPEF=$(RUN_MARK_SPEF_FF) || status=1; \
	if [ $$status -eq 0 ]; then echo "run-mark-margin: pass"; else echo "run-mark-margin: FAIL"; fi; \
	exit $$status

run-mark-margin-corner:
	@test -n "$(RUN_MARK_CORNER)" -a -n "$(RUN_MARK_SPEF)" || { echo "run-mark-margin-corner: set RUN_MARK_CORNER and RUN_MARK_SPEF"; exit 1; }
	@mkdir -p $(RUN_MARK_DIR)
	@$(RUN_MARK_ENV) RUN_MARK_CORNER=$(RUN_MARK_CORNER) RUN_MARK_SPEF=$(RUN_MARK_SPEF) \
	  timeout 900 sta -no_init -exit scripts/run_mark_margin.tcl > $(RUN_MARK_DIR)/$(RUN_MARK_CORNER).log 2>&1; \
	status=$$?; \
	grep "^RUN MARK " $(RUN_MARK_DIR)/$(RUN_MARK_CORNER).log || tail -n 5 $(RUN_MARK_DIR)/$(RUN_MARK_CORNER).log; \
	if [ $$status -ne 0 ] || ! grep -q "^RUN MARK PASS $(RUN_MARK_CORNER)" $(RUN_MARK_DIR)/$(RUN_MARK_CORNER).log; then \
	  echo "run-mark-margin $(RUN_MARK_CORNER): FAIL, see $(RUN_MARK_DIR)/$(RUN_MARK_CORNER).log"; exit 1; \
	fi; \
	echo "run-mark-margin $(RUN_MARK_CORNER): pass"

# The check must fail at ss on a copy of the views whose clear passes a delay chain longer than the release margin.
test-run-mark-margin: $(RUN_MARK_NETLIST) $(RUN_MARK_SPEF_SS) $(RUN_MARK_SRAM_LIB)
	@$(RUN_MARK_ENV) RUN_MARK_SPEF=$(RUN_MARK_SPEF_SS) RUN_MARK_DIR=$(RUN_MARK_DIR)/delayed \
	  tests/checks/run_mark_margin_bad.sh && echo "test-run-mark-margin: the delayed clear failed as expected"
