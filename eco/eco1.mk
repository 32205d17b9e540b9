# ECO 1 ON THE ROUTED DATABASE OF RELEASE 1.0
# Every scan chain ends on a register with a reset. The ECO writes its own folder and leaves the release's as it is.
ECO1_DIR ?= $(BUILD)/eco1
ECO1_LOG_DIR = $(ECO1_DIR)/logs
.PHONY: eco1

$(STAMP_DIR)/eco1.sha: FORCE | $(FLOW_DIR)/6_final.gds
	$(call content_stamp,$(FLOW_DIR)/6_final.odb eco/eco1.tcl $(FLOW_COMMON),$(PNR_VERSION))

eco1: $(ECO1_DIR)/6_final.gds

$(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.def &: $(STAMP_DIR)/eco1.sha
	@mkdir -p $(ECO1_LOG_DIR)
	ECO_START=$(abspath $(FLOW_DIR))/6_final.odb FLOW_BUILD=$(abspath $(ECO1_DIR)) /usr/bin/time -f "eco1 %e s" \
	  -o $(ECO1_LOG_DIR)/eco1.time $(PNR_RUN) eco/eco1.tcl 2>&1 | tee $(ECO1_LOG_DIR)/eco1.log
	@! grep -E "$(PNR_UNMATCHED)" $(ECO1_LOG_DIR)/eco1.log
	@cat $(ECO1_LOG_DIR)/eco1.time

# The stream script names every LEF by its full path, so the DEF may lie in any folder.
$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.def $(SRAM_LEF)
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(ECO1_DIR)/6_final.def $(SRAM_LEF) $@ 2>&1 | tee $(ECO1_LOG_DIR)/stream.log
