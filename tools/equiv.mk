# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# of build/checks/equiv with its inputs in in/. Only exit 0 passes.
EQUIV_DIR = $(realpath $(BUILD))/checks/equiv
EQUIV_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_CLOCKS = smp_clk sys_clk ref_clk test_clk
EQUIV_SECONDS ?= 540

.PHONY: equiv equiv-netlist equiv-reference equiv-candidate test-equiv-x

# This file is read before the Makefile sets SRAM_LIB, so the SRAM prerequisites are expanded a second time.
.SECONDEXPANSION:

# The placed netlist, with its scan chains, against the RTL.
equiv: equiv-netlist
	@$(MAKE) -s equiv-candidate EQUIV_CANDIDATE=$(EQUIV_DIR)/placed.v EQUIV_WORK=$(EQUIV_DIR)

equiv-netlist: synth place
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DB=$(FLOW_DIR)/3_place.odb NETLIST_FILE=$(EQUIV_DIR)/placed.v $(PNR_RUN) tools/write_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 5 $(EQUIV_DIR)/netlist.log; exit 1; }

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

# One candidate netlist in one work folder, as equiv and its tests call it.
equiv-candidate: equiv-reference
	@test -n "$(EQUIV_CANDIDATE)" || { echo "equiv-candidate: set EQUIV_CANDIDATE and EQUIV_WORK"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "equiv: $(SYNTH_DIR)/stages is missing; synthesis writes it"; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_WORK)/in/stages
	tools/equiv_job.py --netlist $(EQUIV_CANDIDATE) --work $(EQUIV_WORK) --lib $(EQUIV_CELL_LIB) \
	  --lib $(realpath $(SRAM_LIB)) $(addprefix --clock ,$(EQUIV_CLOCKS)) --seconds $(EQUIV_SECONDS) --threads $(THREADS)
	@cd $(EQUIV_WORK) && start=$$(date +%s); status=0; \
	timeout $$(( $(EQUIV_SECONDS) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict|diagnosis' eqcheck.out | cut -c 1-1000 | head -n 12; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	case $$status in \
	  0) echo "equiv: pass, the placed netlist equals the RTL" ;; \
	  1) echo "equiv: FAIL, not equal"; exit 1 ;; \
	  2) echo "equiv: FAIL, undecided"; exit 1 ;; \
	  124) echo "equiv: FAIL, timed out"; exit 1 ;; \
	  *) echo "equiv: FAIL, could not run"; exit 1 ;; \
	esac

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
