# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so every proof runs in the real
# folder of its step under build/checks/equiv, with its inputs in in/. Only exit 0 passes.
EQUIV_DIR = $(realpath $(BUILD))/checks/equiv
EQUIV_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_CLOCKS = smp_clk sys_clk ref_clk test_clk
EQUIV_SECONDS ?= 540
EQUIV_PLACED = $(EQUIV_DIR)/placed.v

.PHONY: equiv equiv-netlist equiv-placed-netlist equiv-reference equiv-candidate equiv-step test-equiv-x

# This file is read before the Makefile sets SRAM_LIB, so the SRAM prerequisites are expanded a second time.
.SECONDEXPANSION:

# The proof of the gated netlist straight from the RTL ends undecided with every clock gate's latch left
# without a partner (README.rst), so it is proved in two steps: the synthesized netlist against the RTL, then
# the gated netlist against the synthesized one, register by register.
equiv: synth $(GATED_DIR)/ptu.v
	@$(MAKE) -s equiv-candidate EQUIV_CANDIDATE=$(SYNTH_DIR)/ptu.v EQUIV_WORK=$(EQUIV_DIR)/synth
	@$(MAKE) -s equiv-step EQUIV_GOLDEN=$(SYNTH_DIR)/ptu.v EQUIV_CANDIDATE=$(GATED_DIR)/ptu.v \
	  EQUIV_WORK=$(EQUIV_DIR)/gated

# The placed netlist, with its scan chains and copied clock gates, against the gated netlist.
equiv-netlist: equiv equiv-placed-netlist
	@$(MAKE) -s equiv-step EQUIV_GOLDEN=$(GATED_DIR)/ptu.v EQUIV_CANDIDATE=$(EQUIV_PLACED) \
	  EQUIV_WORK=$(EQUIV_DIR)/placed

equiv-placed-netlist: synth place
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DB=$(FLOW_DIR)/3_place.odb NETLIST_FILE=$(EQUIV_PLACED) $(PNR_RUN) tools/write_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 5 $(EQUIV_DIR)/netlist.log; exit 1; }

# PROOF RUN
# $(call equiv_proof,CANDIDATE,GOLDEN) runs the job in EQUIV_WORK and gives exit 0 only on a proof.
define equiv_proof
@cd $(EQUIV_WORK) && start=$$(date +%s); status=0; \
timeout $$(( $(EQUIV_SECONDS) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
grep -E 'Verdict|diagnosis' eqcheck.out | cut -c 1-1000 | head -n 12; \
echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
case $$status in \
  0) echo "equiv: pass, $(1) equals $(2)" ;; \
  1) echo "equiv: FAIL, not equal"; exit 1 ;; \
  2) echo "equiv: FAIL, undecided"; exit 1 ;; \
  124) echo "equiv: FAIL, timed out"; exit 1 ;; \
  *) echo "equiv: FAIL, could not run"; exit 1 ;; \
esac
endef

# The RTL as the reference, without scan_out, which the RTL ties low and the chains drive. The job stops
# before any proof when the reference holds an x from the RTL or a read past an end.
EQUIV_SOURCES = $(RTL_FILES)

equiv-reference: | $$(SRAM_LIB)
	@test -n "$(EQUIV_WORK)" || { echo "equiv-reference: set EQUIV_WORK"; exit 1; }
	@rm -rf $(EQUIV_WORK)/in $(EQUIV_WORK)/ref.log $(EQUIV_WORK)/job.yaml $(EQUIV_WORK)/report.json $(EQUIV_WORK)/eqcheck.log
	@mkdir -p $(EQUIV_WORK)/in
	gatesyn ref --top ptu --lib $(EQUIV_CELL_LIB) --lib $(realpath $(SRAM_LIB)) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/in/findings.txt -o $(EQUIV_WORK)/in/ref.v $(EQUIV_SOURCES) > $(EQUIV_WORK)/ref.log 2>&1 \
	  || { tail -n 5 $(EQUIV_WORK)/ref.log; exit 1; }
	tools/equiv_job.py --work $(EQUIV_WORK) --reference-only

# One candidate netlist against the RTL in one work folder, with the stages of synthesis as hints.
equiv-candidate: equiv-reference
	@test -n "$(EQUIV_CANDIDATE)" || { echo "equiv-candidate: set EQUIV_CANDIDATE and EQUIV_WORK"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "equiv: $(SYNTH_DIR)/stages is missing; synthesis writes it"; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_WORK)/in/stages
	tools/equiv_job.py --netlist $(EQUIV_CANDIDATE) --work $(EQUIV_WORK) --lib $(EQUIV_CELL_LIB) \
	  --lib $(realpath $(SRAM_LIB)) $(addprefix --clock ,$(EQUIV_CLOCKS)) --seconds $(EQUIV_SECONDS) --threads $(THREADS)
	$(call equiv_proof,$(EQUIV_CANDIDATE),the RTL)

# One candidate netlist against a netlist that is already proved, register by register.
equiv-step: | $$(SRAM_LIB)
	@test -n "$(EQUIV_GOLDEN)" -a -n "$(EQUIV_CANDIDATE)" -a -n "$(EQUIV_WORK)" \
	  || { echo "equiv-step: set EQUIV_GOLDEN, EQUIV_CANDIDATE and EQUIV_WORK"; exit 1; }
	@rm -rf $(EQUIV_WORK)/in $(EQUIV_WORK)/job.yaml $(EQUIV_WORK)/report.json $(EQUIV_WORK)/eqcheck.log
	@mkdir -p $(EQUIV_WORK)/in
	tools/equiv_job.py --golden $(EQUIV_GOLDEN) --netlist $(EQUIV_CANDIDATE) --work $(EQUIV_WORK) --lib $(EQUIV_CELL_LIB) \
	  --lib $(realpath $(SRAM_LIB)) $(addprefix --clock ,$(EQUIV_CLOCKS)) --seconds $(EQUIV_SECONDS) --threads $(THREADS)
	$(call equiv_proof,$(EQUIV_CANDIDATE),$(EQUIV_GOLDEN))

# BAD INPUT
# The window correlator before its captures were padded read them past the end at 12 lags. The reference
# built with that file must stop the job on its x.
EQUIV_X_WORK = $(realpath $(BUILD))/checks/equiv_x
EQUIV_X_CASE := tests/cases/equiv_x/window_correlator.sv
EQUIV_X_FILE := rtl/window_correlator.sv

test-equiv-x: | $$(SRAM_LIB)
	@rm -rf $(EQUIV_X_WORK)
	@mkdir -p $(EQUIV_X_WORK)/rtl
	cp $(EQUIV_X_CASE) $(EQUIV_X_WORK)/$(EQUIV_X_FILE)
	@start=$$(date +%s); \
	if $(MAKE) -s equiv-reference EQUIV_WORK=$(EQUIV_X_WORK) \
	  EQUIV_SOURCES="$(patsubst $(EQUIV_X_FILE),$(EQUIV_X_WORK)/$(EQUIV_X_FILE),$(RTL_FILES))" > $(EQUIV_X_WORK)/job.out 2>&1; then \
	  cat $(EQUIV_X_WORK)/job.out; echo "test-equiv-x: FAIL, the job took a reference with a read past the end"; exit 1; \
	fi; \
	grep "^equiv job" $(EQUIV_X_WORK)/job.out; \
	grep -q "^equiv job: reference: findings.txt:[0-9]*: x: x Index in ptu" $(EQUIV_X_WORK)/job.out \
	  && grep -q "^equiv job: reference: findings.txt:[0-9]*: read past an end: .*window_correlator.sv:373" $(EQUIV_X_WORK)/job.out \
	  && grep -q "^equiv job: FAIL" $(EQUIV_X_WORK)/job.out \
	  || { echo "test-equiv-x: FAIL, the job stopped for another reason"; tail -n 5 $(EQUIV_X_WORK)/job.out; exit 1; }; \
	echo "test-equiv-x: pass, the job stopped on the x of the old window correlator in $$(( $$(date +%s) - start )) s"
