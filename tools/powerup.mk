# POWER-UP FROM CHOSEN START VALUES
# Every register without reset starts at a value from a case table, sys leaves reset while smp is still
# stopped, and two STATUS requests must each get exactly one clean status result.
POWERUP_NETLIST ?= build/handoff/ptu.v
POWERUP_DIR ?= build/checks/powerup
POWERUP_CASES := fifo_unread zeros ones
POWERUP_SEEDS ?= 1 2 3 4 5
POWERUP_CASE_DIR := tests/cases/powerup
.PHONY: powerup test-powerup

powerup: gated
	@status=0; \
	for netlist in synthesized:$(GATED_DIR)/ptu.v routed:$(POWERUP_NETLIST); do \
	  kind=$${netlist%%:*}; file=$${netlist#*:}; \
	  for case in $(POWERUP_CASES); do \
	    tools/powerup.sh $$file $(POWERUP_DIR)/$$kind/$$case $(POWERUP_CASE_DIR)/$$case.txt || status=1; \
	  done; \
	  for seed in $(POWERUP_SEEDS); do \
	    tools/powerup.sh $$file $(POWERUP_DIR)/$$kind/random_$$seed $(POWERUP_CASE_DIR)/random.txt $$seed || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "powerup: pass"; else echo "powerup: FAIL"; fi; \
	exit $$status

# The broken copy sets each handshake's counting flag by reset, so the drop walk counts the start values
# as lost packets. Every case must then fail on its lost-packet counters, and on nothing else.
test-powerup: gated
	@status=0; \
	for run in $(addsuffix :,$(POWERUP_CASES)) $(addprefix random:,$(POWERUP_SEEDS)); do \
	  case=$${run%%:*}; seed=$${run#*:}; out=$(POWERUP_DIR)/broken/$$case$${seed:+_$$seed}; \
	  if tools/powerup.sh $(GATED_DIR)/ptu.v $$out $(POWERUP_CASE_DIR)/$$case.txt "$$seed" broken > /dev/null; then \
	    echo "test-powerup: $$case$${seed:+ $$seed} passed on the broken copy"; status=1; \
	  elif ! grep -q -E '^POWERUP ERROR .*LOST_RES [1-9]|^POWERUP ERROR .*LOST_CFG [1-9]' $$out/sim.log; then \
	    echo "test-powerup: $$case$${seed:+ $$seed} failed, but not on a lost-packet counter"; status=1; \
	  elif grep -E '^POWERUP ERROR' $$out/sim.log | grep -q -v -E 'LOST_RES|LOST_CFG'; then \
	    echo "test-powerup: $$case$${seed:+ $$seed} failed on more than the lost-packet counters"; status=1; \
	  else \
	    echo "test-powerup: $$case$${seed:+ $$seed} fails on the broken copy, as expected"; \
	  fi; \
	done; \
	exit $$status
