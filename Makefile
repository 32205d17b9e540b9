# Gangkhar-PTU build. Each stage reruns only when the content of its inputs changes.
include tools/tools.mk
include model/cases.mk
include tb/bench.mk
include tests/units/units.mk
include tests/proofs/proofs.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
GATED_DIR ?= $(BUILD)/gated
FLOW_DIR ?= $(BUILD)/flow
STAMP_DIR ?= $(BUILD)/stamps
LOG_DIR := $(FLOW_DIR)/logs
# Release 1.4, rebuilt from its commit as the start of release 1.7 (see START OF RELEASE 1.7), with its routed
# netlist; release 1.3, whose layout without lockup latches a timing check must see fail; and release 1.1, whose
# build also holds the routed layout of release 1.0 that a four-state test must see fail
RELEASE_1_4 := 1a1ed649519d0e820638d38119290d0f2d5103b2
START_DIR := $(BUILD)/release_1_4
START_DEF := $(START_DIR)/build/flow/6_final.def
RELEASE_1_4_NETLIST := $(START_DIR)/build/handoff/ptu.v
RELEASE_1_3 := 4b6ffefd6933a28cda5b8dafc2fbf31a148ec215
RELEASE_1_3_DIR := $(BUILD)/release_1_3
RELEASE_1_3_DEF := $(RELEASE_1_3_DIR)/build/flow/6_final.def
RELEASE_1_1 := d64bfefab827c866a383fcb314b96bb33373579c
RELEASE_1_1_DIR := $(BUILD)/release_1_1
RELEASE_1_1_DEF := $(RELEASE_1_1_DIR)/build/eco1/6_final.def
# The layout scripts write where FLOW_DIR points, so a trial layout can be built beside the one under sign-off.
export FLOW_BUILD = $(abspath $(FLOW_DIR))
# The released layout is the flow's own, and the own timing checks read the extraction of its ECO stage.
LAYOUT_DIR ?= $(FLOW_DIR)
LAYOUT_SPEF := 5_eco

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

SDC_FILES := constraints/func.sdc constraints/shift.sdc
FLOW_COMMON := flow/setup.tcl $(PNR_OPTIONS) $(SDC_FILES)
PLACE_SCRIPTS := $(wildcard flow/scan_tree.tcl) flow/spares.tcl flow/clock_gates.tcl

# Own checks, which name the folders above
-include tools/equiv.mk tools/fourstate.mk tools/powerup.mk scripts/checks.mk scripts/duty.mk
include scripts/lag.mk

.PHONY: all synth floorplan place cts route eco gds power-sources ci-flow check-floorplan check-floorplan-def test-floorplan-check signoff-early clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs and settings changes, so make follows content, not dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMP_DIR)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc $(SRAM_LIB_SOURCE),$(SYNTH_VERSION) $(RTL_FILES) $(THREADS))

$(STAMP_DIR)/gating.sha: FORCE | $(SYNTH_DIR)/ptu.v
	$(call content_stamp,$(SYNTH_DIR)/ptu.v $(GATING_FILES),$(GATING_VERSION) $(GATE_LEAST_BITS))

$(STAMP_DIR)/floorplan.sha: FORCE | $(GATED_DIR)/ptu.v
	$(call content_stamp,$(GATED_DIR)/ptu.v flow/floorplan.tcl flow/pins.tsv $(FLOW_COMMON),$(PNR_VERSION))

$(STAMP_DIR)/place.sha: FORCE | $(FLOW_DIR)/2_floorplan.odb
	$(call content_stamp,$(FLOW_DIR)/2_floorplan.odb flow/place.tcl $(PLACE_SCRIPTS) $(FLOW_COMMON),$(PNR_VERSION))

$(STAMP_DIR)/cts.sha: FORCE | $(FLOW_DIR)/3_place.odb
	$(call content_stamp,$(FLOW_DIR)/3_place.odb flow/cts.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(STAMP_DIR)/route.sha: FORCE | $(FLOW_DIR)/4_cts.odb
	$(call content_stamp,$(FLOW_DIR)/4_cts.odb flow/route.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(STAMP_DIR)/eco.sha: FORCE | $(FLOW_DIR)/5_route.odb
	$(call content_stamp,$(FLOW_DIR)/5_route.odb flow/eco.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(STAMP_DIR)/final.sha: FORCE | $(FLOW_DIR)/5_eco.odb
	$(call content_stamp,$(FLOW_DIR)/5_eco.odb flow/final.tcl flow/setup.tcl flow/stream_gds.py,$(PNR_VERSION))

$(STAMP_DIR)/checks.sha: FORCE | $(FLOW_DIR)/3_place.odb
	$(call content_stamp,$(FLOW_DIR)/3_place.odb flow/checks.tcl $(FLOW_COMMON),$(PNR_VERSION))

# RUN-TIME SRAM VIEW
# The SRAM's 0.04 ns limit on address and mask slew stops repair; this copy leaves it out.
$(SRAM_LIB): $(SRAM_LIB_SOURCE)
	@mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

SRAM_LEF := $(BUILD)/views/$(SRAM).lef
$(SRAM_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# SYNTHESIS
synth: $(SYNTH_DIR)/ptu.v
$(SYNTH_DIR)/ptu.v: $(STAMP_DIR)/synth.sha | $(SRAM_LIB)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	/usr/bin/time -f "synth %e s" -o $(LOG_DIR)/synth.time \
	  $(SYNTH_RUN) $(SYNTH_DIR) constraints/func.sdc $(SRAM_LIB) $(RTL_FILES) 2>&1 | tee $(LOG_DIR)/synth.log
	@cat $(LOG_DIR)/synth.time

# CLOCK GATES
# Synthesis leaves each register with an enable and no reset on the kit's enable flip-flop, and holds one with a reset
# in logic on D. scripts/enable_cones.py finds the enable of such logic on smp from its truth table, and Yosys's
# clock-gating pass turns each set of at least GATE_LEAST_BITS registers on one clock and enable into plain flip-flops
# behind one latch-based clock gate with a test enable (synth/clock_gating.tcl); every other cell and name stays. An
# enable that starts on another clock is gated by a net of its own clock that it implies, with the logic on D kept,
# and scripts/cover_gates.py puts such gates ahead of enable flip-flops. A set keeps its enable if no such net
# exists, if its enable sees another reset and is not low in it, or if synth/ungated_sets.tsv lists it (make
# ungated-sets). The trace lists every set's start clocks, resets and outcome in enable_cones.tsv. The gated netlist is
# the one that layout and sign-off read. A held register whose gate opens only on its enable never takes D with the
# enable low, so scripts/hold_cofactors.py rebuilds its logic with the enable high, and synthesis maps that logic anew
# (synth/hold_cofactors.tcl); cofactors.tsv gives each held register's outcome.
# scripts/clock_gate_list.py lists each gate, its clock, its enable and its registers.
GATE_LEAST_BITS := 4
UNGATED_LIST ?= synth/ungated_sets.tsv
GATING_FILES := synth/clock_gating.tcl synth/enable_cells.v synth/hold_cells.v synth/inverted_enables.v synth/gated_cells.v \
	scripts/enable_cones.py scripts/cover_gates.py scripts/hold_cofactors.py synth/hold_cofactors.tcl $(UNGATED_LIST) \
	constraints/func.sdc
GATING_VERSION := $(shell yosys -V 2>/dev/null)
GATING_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
.PHONY: gated
gated: $(GATED_DIR)/ptu.v $(GATED_DIR)/clock_gates.tsv
$(GATED_DIR)/ptu.v: $(STAMP_DIR)/gating.sha | $(SRAM_LIB)
	@mkdir -p $(GATED_DIR) $(LOG_DIR)
	python3 scripts/enable_cones.py --liberty $(GATING_LIBERTY) --covers $(GATED_DIR)/covers.tsv \
	  $(SYNTH_DIR)/ptu.v constraints/func.sdc $(GATED_DIR)/enable_cones.tsv $(GATED_DIR)/gated.sel \
	  $(GATED_DIR)/holds.tsv $(GATE_LEAST_BITS) $(UNGATED_LIST)
	GATING_INPUT=$(SYNTH_DIR)/ptu.v GATING_OUTPUT=$@.tmp GATING_LIBERTY=$(GATING_LIBERTY) GATING_MACRO_LIBERTY=$(SRAM_LIB) \
	  GATING_LEAST_BITS=$(GATE_LEAST_BITS) GATING_SELECTION=$(GATED_DIR)/gated.sel GATING_HOLDS=$(GATED_DIR)/holds.tsv \
	  yosys -q -l $(LOG_DIR)/gating.log -c synth/clock_gating.tcl > /dev/null \
	  || { tail -n 20 $(LOG_DIR)/gating.log; exit 1; }
	python3 scripts/cover_gates.py $@.tmp $(GATED_DIR)/covers.tsv
	python3 scripts/hold_cofactors.py --liberty $(GATING_LIBERTY) $@.tmp $(GATED_DIR)/holds.tsv $(GATED_DIR)/cofactors.v \
	  $(GATED_DIR)/cofactors.tsv $(COFACTOR_FLAGS)
	COFACTOR_INPUT=$(GATED_DIR)/cofactors.v COFACTOR_OUTPUT=$@.tmp GATING_LIBERTY=$(GATING_LIBERTY) \
	  GATING_MACRO_LIBERTY=$(SRAM_LIB) TMPDIR=/tmp yosys -q -l $(LOG_DIR)/cofactors.log -c synth/hold_cofactors.tcl > /dev/null \
	  || { tail -n 20 $(LOG_DIR)/cofactors.log; exit 1; }
	python3 scripts/enable_cones.py --gates $@.tmp constraints/func.sdc
	mv $@.tmp $@

# A register whose gate opens more often than its enable keeps its hold logic. Built on the data of its hold gate
# instead, the gated netlist must fail its equivalence with the synthesized one.
COFACTOR_FLAGS ?=
COVER_CASE_DIR = $(BUILD)/tests/cover_cofactors
.PHONY: test-hold-cofactors
test-hold-cofactors: synth
	@rm -rf $(COVER_CASE_DIR)
	@mkdir -p $(BUILD)/tests
	@$(MAKE) -s $(COVER_CASE_DIR)/ptu.v GATED_DIR=$(COVER_CASE_DIR) COFACTOR_FLAGS=--force-cover > $(BUILD)/tests/cover_cofactors.log 2>&1 \
	  || { tail -n 5 $(BUILD)/tests/cover_cofactors.log; echo "test-hold-cofactors: FAIL, the case was not built"; exit 1; }
	@grep "^hold_cofactors:" $(BUILD)/tests/cover_cofactors.log
	@if $(MAKE) -s equiv-step EQUIV_GOLDEN=$(SYNTH_DIR)/ptu.v EQUIV_CANDIDATE=$(COVER_CASE_DIR)/ptu.v \
	    EQUIV_WORK=$(realpath $(BUILD))/checks/equiv/cover_cofactors > $(BUILD)/tests/cover_cofactors_equiv.out 2>&1; then \
	  echo "test-hold-cofactors: the netlist without the hold logic of covered registers proved equal"; exit 1; fi
	@grep -q "equiv: FAIL, not equal" $(BUILD)/tests/cover_cofactors_equiv.out || \
	  { tail -n 3 $(BUILD)/tests/cover_cofactors_equiv.out; echo "test-hold-cofactors: the proof failed for another reason"; exit 1; }
	@echo "test-hold-cofactors: the netlist without the hold logic of covered registers is not equal, as expected"

$(GATED_DIR)/clock_gates.tsv: $(GATED_DIR)/ptu.v scripts/clock_gate_list.py
	python3 scripts/clock_gate_list.py $< > $@.tmp
	mv $@.tmp $@
	@tail -n 1 $@

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha | $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(LOG_DIR)
	FLOW_NETLIST=$(GATED_DIR)/ptu.v /usr/bin/time -f "floorplan %e s" -o $(LOG_DIR)/floorplan.time \
	  $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log
	@! grep -E "$(PNR_UNMATCHED)" $(LOG_DIR)/floorplan.log
	@cat $(LOG_DIR)/floorplan.time

# GLOBAL AND DETAILED PLACEMENT, SCAN
place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	/usr/bin/time -f "place %e s" -o $(LOG_DIR)/place.time \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log
	@! grep -E "$(PNR_UNMATCHED)" $(LOG_DIR)/place.log
	@cat $(LOG_DIR)/place.time

# CLOCK TREES AND TIMING REPAIR
cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	/usr/bin/time -f "cts %e s" -o $(LOG_DIR)/cts.time \
	  $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log
	@! grep -E "$(PNR_UNMATCHED)" $(LOG_DIR)/cts.log
	@cat $(LOG_DIR)/cts.time

# GLOBAL AND DETAILED ROUTE
route: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	/usr/bin/time -f "route %e s" -o $(LOG_DIR)/route.time \
	  $(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log
	@! grep -E "$(PNR_UNMATCHED)" $(LOG_DIR)/route.log
	@cat $(LOG_DIR)/route.time

# TIMING ECO ON THE ROUTED DATABASE
eco: $(FLOW_DIR)/5_eco.odb
$(FLOW_DIR)/5_eco.odb: $(STAMP_DIR)/eco.sha
	/usr/bin/time -f "eco %e s" -o $(LOG_DIR)/eco.time \
	  $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log
	@! grep -E "$(PNR_UNMATCHED)" $(LOG_DIR)/eco.log
	@cat $(LOG_DIR)/eco.time

# FINAL DATABASE, DEF AND GDS
# KLayout merges the cells' layouts into the GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(STAMP_DIR)/final.sha
	/usr/bin/time -f "gds %e s" -o $(LOG_DIR)/final.time \
	  $(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOG_DIR)/final.log
	/usr/bin/time -f "stream %e s" -a -o $(LOG_DIR)/final.time \
	  $(KLAYOUT_PYTHON) flow/stream_gds.py $(FLOW_DIR)/6_final.def $(SRAM_LEF) $@ 2>&1 | tee -a $(LOG_DIR)/final.log
	@cat $(LOG_DIR)/final.time

# LAYOUT
.PHONY: layout
layout: $(FLOW_DIR)/6_final.gds

# BENCH RUNS ON THE NETLISTS
# Sign-off's gate simulation runs design.json's twelve runs. The runs of release 1.5 that reach the ports alone run
# here on the gated netlist and on the routed netlist, and both must fail on the routed netlist of release 1.4.
NETLIST_RUNS := +test=wrap +test=stoptime
.PHONY: bench-netlists test-bench-netlists
bench-netlists: gated routed-netlist
	RTL_FILES=$(GATED_DIR)/ptu.v BENCH_DIR=$(CHECK_DIR)/bench/synth tb/run_bench.sh $(NETLIST_RUNS)
	RTL_FILES=$(ROUTED_CHECK_DIR)/ptu.v BENCH_DIR=$(CHECK_DIR)/bench/routed tb/run_bench.sh $(NETLIST_RUNS)

test-bench-netlists: $(RELEASE_1_4_NETLIST)
	@mkdir -p $(CHECK_DIR)/bench
	@if RTL_FILES=$(RELEASE_1_4_NETLIST) BENCH_DIR=$(CHECK_DIR)/bench/release_1_4 tb/run_bench.sh $(NETLIST_RUNS) \
	    > $(CHECK_DIR)/bench/release_1_4.log 2>&1; then \
	  echo "test-bench-netlists: the routed netlist of 1.4 passed"; exit 1; fi; \
	grep -E "^test=" $(CHECK_DIR)/bench/release_1_4.log; \
	grep -q "runs: 2, failed: 2" $(CHECK_DIR)/bench/release_1_4.log || \
	  { echo "test-bench-netlists: not every run failed on the routed netlist of 1.4"; exit 1; }; \
	echo "test-bench-netlists: every run fails on the routed netlist of 1.4, as expected"

# HAND-OFF VIEWS
# Each view is written in a session of its own, each Liberty corner too. Each RC corner is extracted once, and the
# Liberty and SDC sessions read that SPEF.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_LOG_DIR = $(HANDOFF_DIR)/logs
# The clear margin of run_mark reads the views, so its rules follow their folder.
-include scripts/run_mark.mk
HANDOFF_VIEWS := ptu.gds ptu.lef ptu_ss.lib ptu_ff.lib ptu.v ptu_power.v ptu_ss.spef ptu_ff.spef ptu_func.sdc ptu_shift.sdc \
	ptu_scan_chains.tsv
VIEW_RUN = FLOW_BUILD=$(abspath $(HANDOFF_LAYOUT)) VIEW_DIR=$(abspath $(HANDOFF_DIR)) $(PNR_RUN) flow/views.tcl > $(HANDOFF_LOG_DIR)/$(@F).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_LOG_DIR)/$(@F).log; exit 1; }
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@ls -l $^

$(HANDOFF_LOG_DIR):
	mkdir -p $@

$(HANDOFF_DIR)/ptu.gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ptu.lef: $(HANDOFF_LAYOUT)/6_final.gds flow/views.tcl | $(HANDOFF_LOG_DIR)
	VIEW=lef $(VIEW_RUN)

$(HANDOFF_DIR)/ptu.v $(HANDOFF_DIR)/ptu_power.v &: $(HANDOFF_LAYOUT)/6_final.gds flow/views.tcl | $(HANDOFF_LOG_DIR)
	VIEW=netlist $(VIEW_RUN)

# The chain table for the top's scan patterns, traced in the routed netlist.
$(HANDOFF_DIR)/ptu_scan_chains.tsv: $(HANDOFF_DIR)/ptu.v scripts/scan_chains.py | $(HANDOFF_LOG_DIR)
	python3 scripts/scan_chains.py $< --lengths $(HANDOFF_LOG_DIR)/scan_lengths.txt --logic $(HANDOFF_LOG_DIR)/scan_logic.v \
	  --table $@.tmp > $(HANDOFF_LOG_DIR)/scan_chains.log 2>&1 || { tail -n 5 $(HANDOFF_LOG_DIR)/scan_chains.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_DIR)/ptu_%.spef: $(HANDOFF_LAYOUT)/6_final.gds flow/views.tcl | $(HANDOFF_LOG_DIR)
	VIEW=spef FLOW_CORNERS=$* $(VIEW_RUN)

$(HANDOFF_DIR)/ptu_%.lib: $(HANDOFF_DIR)/ptu_%.spef $(SDC_FILES) | $(HANDOFF_LOG_DIR)
	VIEW=liberty FLOW_CORNERS=$* $(VIEW_RUN)

$(HANDOFF_DIR)/ptu_%.sdc: $(HANDOFF_DIR)/ptu_ss.spef $(HANDOFF_DIR)/ptu_ff.spef constraints/%.sdc | $(HANDOFF_LOG_DIR)
	VIEW=sdc MODE=$* $(VIEW_RUN)

# LAYOUT PICTURE
# OpenROAD draws the routed DEF of the layout that the views come from; the committed copy is runs/layout.png.
picture: $(HANDOFF_LAYOUT)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEF=$(SRAM_LEF) PICTURE_DEF=$(HANDOFF_LAYOUT)/6_final.def \
	  PICTURE_PNG=$(HANDOFF_LAYOUT)/layout.png openroad -no_init -no_splash -exit flow/picture.tcl > $(HANDOFF_LAYOUT)/picture.log 2>&1
	@ls -l $(HANDOFF_LAYOUT)/layout.png

# START OF RELEASE 1.7
# Release 1.7 keeps the ports, pins, pin order and outline that releases 1.5 and 1.6 kept from release 1.4, so
# sign-off compares it with the routed layout of 1.4 exactly as released. That layout and its netlist are rebuilt
# here from the release commit, by that commit's own make files and scripts, in a folder of its own. Releases 1.3
# and 1.1 are rebuilt the same way.
$(START_DEF) $(RELEASE_1_4_NETLIST) &:
	rm -rf $(START_DIR)
	mkdir -p $(START_DIR)
	git archive $(RELEASE_1_4) | tar -x -C $(START_DIR)
	cd $(START_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) gds build/handoff/ptu.v THREADS=$(THREADS) \
	  > release_1_4.log 2>&1 || { tail -n 20 release_1_4.log; exit 1; }
	@ls -l $(START_DEF) $(RELEASE_1_4_NETLIST)

$(RELEASE_1_3_DEF):
	rm -rf $(RELEASE_1_3_DIR)
	mkdir -p $(RELEASE_1_3_DIR)
	git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR)
	cd $(RELEASE_1_3_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) gds THREADS=$(THREADS) > release_1_3.log 2>&1 \
	  || { tail -n 20 release_1_3.log; exit 1; }
	@ls -l $@

$(RELEASE_1_1_DEF):
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	cd $(RELEASE_1_1_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) eco1 THREADS=$(THREADS) > release_1_1.log 2>&1 \
	  || { tail -n 20 release_1_1.log; exit 1; }
	@ls -l $@

.PHONY: start pin-table
start: $(START_DEF)

# The floorplan places every signal pin as the routed layouts of releases 1.2 and 1.3 have it. This remakes that table.
pin-table: $(RELEASE_1_3_DEF) | $(SRAM_LIB) $(SRAM_LEF)
	PIN_DEF=$(RELEASE_1_3_DEF) PIN_TABLE=flow/pins.tsv $(PNR_RUN) scripts/pin_table.tcl

# FULL SIGN-OFF
# Release 1.10 to GDS, its hand-off views, the project's own checks on it, the start layout of release 1.4, and the
# sign-off command on the release 1.10 configuration. Releases 1.0 to 1.9 are signed off at their own commits.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_CONFIG := signoff/ptu_1_10.toml
OWN_CHECKS := tree-check trunk-report scan-check lockup-timing scan-tree-report spare-report cell-causes-check fourstate \
	fourstate-routed-synth fourstate-routed test-fourstate-routed powerup-routed proof-lock-fail test-checks \
	bench-netlists test-bench-netlists run-mark-margin test-run-mark-margin equiv-netlist test-hold-cofactors \
	route-overflow-check test-route-overflow-check
.PHONY: handoff picture signoff
signoff: layout handoff $(OWN_CHECKS) $(START_DEF) $(RELEASE_1_1_DEF) $(FLOW_DIR)/power_sources.toml
	@while read -r line; do grep -qxF "$$line" $(SIGNOFF_CONFIG) || \
	  { echo "signoff: the feed points in $(SIGNOFF_CONFIG) are not those of this floorplan; run make power-sources"; exit 1; }; \
	done < $(FLOW_DIR)/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/ptu_1_10 -D layout=$(FLOW_DIR) -D netlist=$(GATED_DIR) \
	  -D start=$(START_DIR)/build/flow $(SIGNOFF_FLAGS)
	$(MAKE) -s lag-count test-lag-count LAG_BENCH=$(BUILD)/signoff/ptu_1_10/bench

# FEED POINTS FOR SIGN-OFF
$(FLOW_DIR)/power_sources.toml: $(FLOW_DIR)/2_floorplan.odb
	$(PNR_RUN) flow/power_sources.tcl > $(LOG_DIR)/power_sources.log 2>&1 || { tail -n 5 $(LOG_DIR)/power_sources.log; exit 1; }

power-sources: $(FLOW_DIR)/power_sources.toml
	@echo "power-sources: copy $< into the [power] table of $(SIGNOFF_CONFIG)"

# CI FLOW
# Synthesis to placement; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, and on the floorplan and scan targets.
$(FLOW_DIR)/checks/passed: $(STAMP_DIR)/checks.sha
	@rm -f $@
	for mode in func shift; do \
	  FLOW_MODE=$$mode $(PNR_RUN) flow/checks.tcl 2>&1 | tee $(LOG_DIR)/checks_$$mode.log || exit 1; \
	  ! grep -E "$(PNR_UNMATCHED)" $(LOG_DIR)/checks_$$mode.log || exit 1; \
	done
	touch $@

ci-flow: $(FLOW_DIR)/checks/passed check-floorplan
	@echo "ci-flow: placed DEF in $(FLOW_DIR)/3_place.def"

check-floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_DEF=$(FLOW_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The floorplan check on another placed DEF, as its test gives it.
check-floorplan-def:
	$(PNR_RUN) scripts/check_floorplan.tcl

test-floorplan-check: $(FLOW_DIR)/3_place.odb
	tests/flow/macro_flipped.sh
	tests/flow/outline_changed.sh
	tests/flow/latch_bypassed.sh

signoff-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def

clean-flow:
	rm -rf $(SYNTH_DIR) $(GATED_DIR) $(FLOW_DIR) $(STAMP_DIR)

# SIGN-OFF GROUPS FOR CI
# The function checks need only the sources; each run gets its own folder, since a run empties it.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
.PHONY: signoff-function ci
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# RTL OF RELEASE 1.10
# rtl/ is frozen at the RTL of release 1.10; a change to a file of rtl/ needs a reason and a new release. The list of
# hashes is written from the commit of that RTL by make rtl-hashes and committed.
RELEASE_RTL := 912a9f9
RTL_HASHES := tests/cases/rtl_1_10.sha256
.PHONY: rtl-hashes rtl-unchanged test-rtl-unchanged
rtl-hashes:
	@rm -rf $(BUILD)/tests/rtl_release && mkdir -p $(BUILD)/tests/rtl_release
	git archive $(RELEASE_RTL) rtl | tar -x -C $(BUILD)/tests/rtl_release
	cd $(BUILD)/tests/rtl_release && sha256sum rtl/*.sv > $(abspath $(RTL_HASHES))

rtl-unchanged:
	@test "$$(ls rtl/*.sv | wc -l)" -eq "$$(wc -l < $(RTL_HASHES))" || { echo "rtl-unchanged: rtl/ has other files than release 1.10"; exit 1; }
	@sha256sum --quiet -c $(RTL_HASHES) || { echo "rtl-unchanged: FAIL, rtl/ differs from release 1.10"; exit 1; }
	@echo "rtl-unchanged: the $$(wc -l < $(RTL_HASHES)) files of rtl/ are those of release 1.10"

test-rtl-unchanged:
	@rm -rf $(BUILD)/tests/rtl_changed && mkdir -p $(BUILD)/tests/rtl_changed
	@cp -r rtl $(BUILD)/tests/rtl_changed/
	@sed -i '0,/assign/s/assign/assign \/\/ changed\n  assign/' $(BUILD)/tests/rtl_changed/rtl/timestamp.sv
	@if (cd $(BUILD)/tests/rtl_changed && sha256sum --quiet -c $(abspath $(RTL_HASHES))) > /dev/null 2>&1; then \
	  echo "test-rtl-unchanged: a changed timestamp.sv passed"; exit 1; fi
	@echo "test-rtl-unchanged: a changed timestamp.sv fails, as expected"

# CONTINUOUS INTEGRATION
ci: rtl-unchanged test-rtl-unchanged check-cases units signoff-function lag-count test-lag-count ci-flow test-floorplan-check signoff-early equiv equiv-netlist test-equiv-x test-hold-cofactors fourstate fourstate-netlist fourstate-routed-synth test-powerup ci-scan proof-lock-fail test-proof-lock-fail

# Scan shift and the bad-input tests of the own checks, on the placed netlist.
.PHONY: ci-scan
ci-scan: ci-flow
	$(MAKE) scan-check test-checks-placed SCAN_STAGE=3_place

FORCE:
