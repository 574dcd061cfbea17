# ============================================================================
# peak.mk -- workload power over windows of one block period
# ============================================================================

.PHONY: peak-engine peak-top peak-faults

PEAK_TIMEOUT := 1800

# Power sessions side by side, one thread each
PEAK_JOBS := $(THREADS)

# Cell models, with the macro models that sign-off's activity run used
PEAK_MODELS = $(CHECK_DIR)/cells/liberty_cells.v tb/cells/sg13g2_slgcp_1.v

# $(call peak_level,RUN,NAME,MEASURE_OPTIONS): the run's workload on its final
# netlist, its windows' power in $(CHECK_DIR)/NAME, and the report and summary
# beside that folder
peak_level = rm -rf $(CHECK_DIR)/$(2) && mkdir -p $(CHECK_DIR)/$(2) && \
	top=$$(python3 checks/peak_power.py harness $(1) $(CHECK_DIR)/$(2) --models $(PEAK_MODELS)) || \
	  { echo "$$top"; exit 1; }; \
	timeout $(PEAK_TIMEOUT) $(call simulate_dump,$$top,$(CHECK_DIR)/$(2)/files.f,$(CHECK_DIR)/$(2)/sim.log,\
	  $(CHECK_DIR)/$(2)/workload.vcd) || { tail -5 $(CHECK_DIR)/$(2)/sim.log; echo "PEAK FAIL: simulation"; exit 1; }; \
	python3 checks/peak_power.py measure $(1) $(CHECK_DIR)/$(2) --vcd $(CHECK_DIR)/$(2)/workload.vcd \
	  --jobs $(PEAK_JOBS) $(3) --report $(CHECK_DIR)/$(2).txt --summary $(CHECK_DIR)/$(2).json

peak-engine: $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call peak_level,$(CHECK_ENGINE_RUN),peak_engine,)

# Each engine counts with its own run's peak, as sign-off counts it with its
# own run's power.
peak-top: peak-engine
	$(call check_ready,$(CHECK_TOP_RUN))
	$(call peak_level,$(CHECK_TOP_RUN),peak_top,--block tcd_engine --block-summary $(CHECK_DIR)/peak_engine.json)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

PEAK_FAULTS := $(CHECK_DIR)/faults/peak

# The engine's windows against a copy of its run whose power figure is
# doubled, and the IR check with no peak to scale to
peak-faults: peak-engine
	rm -rf $(PEAK_FAULTS) && mkdir -p $(PEAK_FAULTS)/run
	ln -s $(abspath $(CHECK_ENGINE_RUN))/activity $(abspath $(CHECK_ENGINE_RUN))/power $(PEAK_FAULTS)/run/
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 2; \
	  json.dump(report, open(sys.argv[2], "w"))' $(CHECK_ENGINE_RUN)/report.json $(PEAK_FAULTS)/run/report.json
	$(call check_fails,python3 checks/peak_power.py measure $(PEAK_FAULTS)/run $(CHECK_DIR)/peak_engine \
	  --windows $(CHECK_DIR)/peak_engine/windows.json)
	$(call check_fails,python3 checks/ir_em.py $(CHECK_ENGINE_RUN) --level engine --tech-lef $(CHECK_TECH_LEF) \
	  --volts $(CHECK_SUPPLY) --macro-lef $(CHECK_CELL_LEF))
