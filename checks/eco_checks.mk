# ============================================================================
# eco_checks.mk -- project checks and hand-off views of the metal ECO
# ============================================================================

.PHONY: checks-eco checks-eco-top check-eco-outline views-eco checks-views-eco \
        check-views-eco-lef check-views-eco-liberty checks-eco-faults

# The names of the ECO's sources and layout come from flow/eco.mk.
$(if $(ECO_LAYOUT),,$(error checks/eco_checks.mk must be read after flow/eco.mk))

ECO_RUN        := $(BUILD)/signoff/froe_tcd_eco
ECO_CONFIG     := signoff/froe_tcd_eco.toml
ECO_CHECK_DIR  := $(BUILD)/checks_eco
ECO_VIEWS_DIR  := $(BUILD)/views_eco
ECO_VIEWS_TOP  := $(ECO_VIEWS_DIR)/froe_tcd
ECO_VIEWS_FILES = $(call view_files,$(ECO_VIEWS_TOP),froe_tcd)

checks-eco: checks-eco-top check-eco-outline

# ----------------------------------------------------------------------------
# Checks of the top and the whole chip
# ----------------------------------------------------------------------------

# Thirteen spare cells of groups g00 and g01 carry the LATENCY logic, so
# their inputs are off the group's tie-low and their outputs have loads
ECO_SPARES_IN_USE := spare_g00_nor0 spare_g00_nand0 spare_g00_nor1 spare_g00_inv0 spare_g00_mux \
                     spare_g00_inv1 spare_g00_nand1 spare_g01_nor0 spare_g01_mux spare_g01_inv0 \
                     spare_g01_nand0 spare_g01_nand1 spare_g01_inv1

# The bench's planner takes each run's plusargs as +test=NAME alone, while
# the patched design description adds the folder of its cases to each. The
# checks get a copy with the folder taken off, which every run is given
# again, and any other plusarg fails.
ECO_CASES      := $(ECO_TREE)/tests/cases
ECO_CHIP_PLAN  := --design $(ECO_CHECK_DIR)/design.json --plusarg +cases=$(ECO_CASES)
ECO_CHIP_TESTS := $(CHIP_SDF_TESTS) config

$(ECO_CHECK_DIR)/design.json: $(ECO_DESIGN)
	mkdir -p $(@D)
	sed 's| +cases=$(ECO_CASES)"|"|' $< > $@.new
	! grep -n -- '"+test=[^"]* ' $@.new || { echo "ECO ERROR: $< gives a run another plusarg"; exit 1; }
	mv $@.new $@

# The top's checks on the ECO's sign-off run, with the engine's 1.1 run and
# release 1.1's scan chains, which the ECO keeps
ECO_CHECK_SETTINGS = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_TOP_RUN=$(ECO_RUN) CHECK_TOP_CONFIG=$(ECO_CONFIG) \
	CHECK_TOP_GDS=$(ECO_GDS) CHECK_SPARES_TOP='$(CHECK_SPARES_TOP) $(addprefix --in-use ,$(ECO_SPARES_IN_USE))' \
	CHIP_TOP_LAYOUT=$(ECO_LAYOUT) CHIP_TOP_SUM=$(ECO_LAYOUT)/eco-layout.sum CHIP_TOP_CHAINS=$(CHECK_TOP_CHAINS) \
	CHIP_PLAN='$(ECO_CHIP_PLAN)' CHIP_SDF_TESTS='$(ECO_CHIP_TESTS)'

# Reads of the config run that give the ECO's new values
ECO_CONFIG_READS := REVISION=0x0101 LATENCY=0x0220

# $(call eco_config_reads,BENCH_DIR): the config run is planned, and each of
# its reads of a register in ECO_CONFIG_READS gives that register's value
eco_config_reads = grep -qw config $(1)/plan.txt || { echo "ECO FAIL: $(1) has no config run"; exit 1; }; \
	status=0; for read in $(ECO_CONFIG_READS); do \
	  register=$${read%=*}; value=$${read\#*=}; \
	  grep -h "^$$register read" $(1)/config/sim.log | sort | uniq -c; \
	  if grep -q "^$$register read $$value\$$" $(1)/config/sim.log && \
	     ! grep "^$$register read" $(1)/config/sim.log | grep -qv " $$value\$$"; then \
	    echo "ECO PASS: $$register reads $$value"; \
	  else echo "ECO FAIL: $$register reads other than $$value, or none"; status=1; fi; \
	done; exit $$status

checks-eco-top: $(ECO_CHECK_DIR)/design.json
	status=0; \
	$(MAKE) -k checks-top check-chip-netlist $(ECO_CHECK_SETTINGS) || status=1; \
	( $(call eco_config_reads,$(ECO_CHECK_DIR)/chip/bench) ) || status=1; \
	exit $$status

# Outline, signal pins and supply pins of the abstract written from the
# ECO's database, against release 1.0's record
check-eco-outline: $(ECO_VIEWS_TOP)/froe_tcd.lef
	$(call check_outline,$<,froe_tcd,$(ECO_CHECK_DIR)/outline_top.txt)

# ----------------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------------

ECO_VIEWS_SPEF   := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_TOP)/froe_tcd_$(corner).spef)
ECO_VIEWS_MODEL  := $(ECO_VIEWS_TOP)/froe_tcd.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_TOP)/froe_tcd_$(corner).lib)
ECO_VIEWS_LAYOUT := $(ECO_VIEWS_DIR)/layout
ECO_ARRIVALS     := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_LAYOUT)/froe_tcd_$(corner).arrival)

$(ECO_VIEWS_TOP)/froe_tcd.gds: $(ECO_GDS)
	mkdir -p $(@D) && cp $< $@

$(ECO_VIEWS_TOP)/froe_tcd.v $(ECO_VIEWS_SPEF) &: $(wildcard $(ECO_RUN)/report.json)
	$(call from_signoff,$(ECO_RUN),$(ECO_VIEWS_TOP),froe_tcd)

$(ECO_VIEWS_TOP)/%.sdc: constraints/froe_tcd/%.sdc
	mkdir -p $(@D) && cp $< $@

# views.tcl writes each corner's clock arrivals beside the database that it
# reads, so it reads the ECO's database through a link in the views folder
# and the ECO's layout folder stays as its flow left it.
SUM_FILES_eco-views := $(ECO_LAYOUT)/eco.odb $(ENGINE_VIEWS) $(ECO_VIEWS_SPEF) $(TOP_SETUP) flow/froe_tcd/views.tcl
SUM_TEXT_eco-views  := $(PNR_SUM_TEXT)
$(ECO_VIEWS_DIR)/eco-views.sum: $(ECO_LAYOUT)/eco.odb $(ENGINE_VIEWS) $(ECO_VIEWS_SPEF)

$(ECO_VIEWS_MODEL) $(ECO_ARRIVALS) &: $(ECO_VIEWS_DIR)/eco-views.sum
	mkdir -p $(ECO_VIEWS_LAYOUT) && ln -sfn $(abspath $(ECO_LAYOUT)/eco.odb) $(ECO_VIEWS_LAYOUT)/eco.odb
	for corner in $(VIEW_CORNERS); do \
	  LAYOUT_FINAL=eco LAYOUT_CORNER=$$corner LAYOUT_DIR=$(ECO_VIEWS_LAYOUT) LAYOUT_SDC=$(TOP_SDC) \
	    ENGINE_LAYOUT_DIR=$(ENGINE_LAYOUT) VIEWS_DIR=$(ECO_VIEWS_TOP) \
	    VIEWS_SPEF=$(ECO_VIEWS_TOP)/froe_tcd_$$corner.spef \
	    $(PNR) flow/froe_tcd/views.tcl > $(ECO_VIEWS_TOP)/views_$$corner.log 2>&1 || exit 1; \
	done

$(ECO_VIEWS_TOP)/froe_tcd.sdc: export VIEW_SDC_SCRIPT := $(value VIEW_SDC_SCRIPT)
$(ECO_VIEWS_TOP)/froe_tcd.sdc: constraints/froe_tcd/froe_tcd.sdc $(ECO_ARRIVALS)
	mkdir -p $(@D)
	$(call view_sdc,$<,$(ECO_VIEWS_LAYOUT)/froe_tcd,$@)

views-eco: $(ECO_VIEWS_FILES)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

ECO_VIEWS_CHECKS := $(ECO_VIEWS_DIR)/checks

# Release 1.1's hand-off abstract, which a change on metal must not move,
# and the engine's views, which the ECO keeps. Both come from views.mk's
# rules, so they are made again where 1.1's layouts have changed.
ECO_BASE_LEF     := $(VIEWS_TOP)/froe_tcd.lef
ECO_ENGINE_VIEWS := $(VIEWS_ENGINE)/tcd_engine.v \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_ENGINE)/tcd_engine_$(corner).spef $(VIEWS_ENGINE)/tcd_engine_$(corner).lib)

checks-views-eco: check-views-eco-lef check-views-eco-liberty check-eco-outline

# $(call same_lef,LEF,BASE_LEF)
same_lef = test -f $(2) || { echo "LEF ERROR: no $(2) to compare with"; exit 1; }; \
	if cmp -s $(1) $(2); then echo "LEF SAME: $(1) equals $(2)"; \
	else diff $(2) $(1) | head -20; echo "LEF CHANGED: $(1) differs from $(2)"; exit 1; fi

check-views-eco-lef: $(ECO_VIEWS_FILES) $(ECO_BASE_LEF)
	mkdir -p $(ECO_VIEWS_CHECKS)
	status=0; \
	$(call check_lef,$(ECO_VIEWS_TOP),froe_tcd,$(ECO_VIEWS_CHECKS)) || status=1; \
	( $(call same_lef,$(ECO_VIEWS_TOP)/froe_tcd.lef,$(ECO_BASE_LEF)) ) || status=1; \
	exit $$status

# The ECO's top with the engine's views
check-views-eco-liberty: VIEW_NETLISTS_froe_tcd     = $(ECO_VIEWS_TOP)/froe_tcd.v $(VIEWS_ENGINE)/tcd_engine.v
check-views-eco-liberty: VIEW_PARASITICS_froe_tcd   = =$(ECO_VIEWS_TOP)/froe_tcd_@CORNER@.spef \
  $(foreach engine,$(CHECK_ENGINES),$(engine)=$(VIEWS_ENGINE)/tcd_engine_@CORNER@.spef)
check-views-eco-liberty: VIEW_SDC_NETLISTS_froe_tcd = $(ECO_VIEWS_TOP)/froe_tcd.v

check-views-eco-liberty: $(ECO_VIEWS_FILES) $(ECO_ENGINE_VIEWS)
	python3 checks/run_ready.py $(ECO_RUN)
	mkdir -p $(ECO_VIEWS_CHECKS)
	status=0; \
	$(foreach corner,$(VIEW_CORNERS),\
	  ( $(call check_liberty,$(ECO_VIEWS_TOP),froe_tcd,$(corner),$(ECO_VIEWS_CHECKS)) ) || status=1; \
	  ( $(call check_view_sdc,$(ECO_VIEWS_TOP),froe_tcd,$(corner),$(ECO_VIEWS_CHECKS)) ) || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# The ECO's own checks on a copy with one fault, which they must fail
# ----------------------------------------------------------------------------

ECO_FAULTS := $(ECO_CHECK_DIR)/faults

checks-eco-faults: $(ECO_VIEWS_TOP)/froe_tcd.lef $(ECO_BASE_LEF)
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)

# Abstract: one pin 0.42 um off release 1.1's place
	python3 checks/faults.py lef-move-pin $(ECO_VIEWS_TOP)/froe_tcd.lef core_clk 0.42 $(ECO_FAULTS)/froe_tcd.lef
	$(call check_fails,$(call same_lef,$(ECO_FAULTS)/froe_tcd.lef,$(ECO_BASE_LEF)))

# Config reads: REVISION with release 1.1's metal, and LATENCY one bit off
	for fault in 's/^REVISION read 0x0101$$/REVISION read 0x0100/' 's/^LATENCY read 0x0220$$/LATENCY read 0x0221/'; do \
	  rm -rf $(ECO_FAULTS)/config && mkdir -p $(ECO_FAULTS)/config/config && echo config > $(ECO_FAULTS)/config/plan.txt && \
	  sed "$$fault" $(ECO_CHECK_DIR)/chip/bench/config/sim.log > $(ECO_FAULTS)/config/config/sim.log && \
	  ! cmp -s $(ECO_CHECK_DIR)/chip/bench/config/sim.log $(ECO_FAULTS)/config/config/sim.log || exit 1; \
	  $(call check_fails,$(call eco_config_reads,$(ECO_FAULTS)/config)) || exit 1; \
	done
	@echo "FAULTS: every ECO check failed on its fault"
