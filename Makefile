# ============================================================================
# Makefile -- Froe-TCD results from committed files
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth-engine synth-top cells eq-engine eq-engine-placed early FORCE

BUILD := build

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# Cells first: the first Liberty sets the units
KIT_SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LEFS      := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

COMMON_RTL := rtl/common/tcd_pkg.sv $(filter-out rtl/common/tcd_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ENGINE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL    := $(ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))

SYNTH_DIR := $(BUILD)/synth
ENGINE_NETLIST := $(SYNTH_DIR)/tcd_engine/tcd_engine.v
TOP_NETLIST    := $(SYNTH_DIR)/froe_tcd/froe_tcd.v

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp DIR/NAME.sum holds the sha256 of SUM_FILES_NAME and the text
# SUM_TEXT_NAME, and is rewritten only when they differ, so whatever depends on
# it is redone when the content of its inputs changes, never for a date alone.
# Keep stamps out of folders that their stage empties.
%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SUM_FILES_$(notdir $*)) </dev/null && echo '$(SUM_TEXT_$(notdir $*))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Layout stages
-include flow/layout.mk
LAYOUT_GOALS := $(if $(wildcard flow/layout.mk),place-engine place-top eq-engine-placed)

all: synth-engine synth-top cells eq-engine $(LAYOUT_GOALS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SUM_FILES_synth-engine := $(ENGINE_RTL) $(sort $(wildcard constraints/tcd_engine/*.sdc)) \
                          tools/synth.tcl tools/tools.mk $(KIT_SLOW_LIBS) $(KIT_LEFS)
SUM_TEXT_synth-engine  := $(SYNTH_VERSION)

$(ENGINE_NETLIST): $(SYNTH_DIR)/synth-engine.sum
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,tcd_engine,$(@D),constraints/tcd_engine/flow.sdc,$(ENGINE_RTL))

synth-engine: $(ENGINE_NETLIST)

SUM_FILES_synth-top := $(TOP_RTL) $(sort $(wildcard constraints/froe_tcd/*.sdc)) \
                       tools/synth.tcl tools/tools.mk $(KIT_SLOW_LIBS) $(KIT_LEFS)
SUM_TEXT_synth-top  := $(SYNTH_VERSION)

$(TOP_NETLIST): $(SYNTH_DIR)/synth-top.sum
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,froe_tcd,$(@D),constraints/froe_tcd/flow.sdc,$(TOP_RTL))

synth-top: $(TOP_NETLIST)

# Cell counts
DESIGN_TOTAL := FNR == 1 { n++ } n == 1 { engine = $$2 } n == 2 { top = $$2 } \
                END { print "froe_tcd with four engines:", 4 * engine + top, "cells" }
SUM_FILES_cells := $(SYNTH_DIR)/tcd_engine/cells.txt $(SYNTH_DIR)/froe_tcd/cells.txt
$(SYNTH_DIR)/cells.sum: $(ENGINE_NETLIST) $(TOP_NETLIST)

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/cells.sum
	{ echo "tcd_engine"; cat $(SYNTH_DIR)/tcd_engine/cells.txt; echo; \
	  echo "froe_tcd, engines as black boxes"; cat $(SYNTH_DIR)/froe_tcd/cells.txt; echo; \
	  awk '$(DESIGN_TOTAL)' $(SUM_FILES_cells); } > $@

cells: $(SYNTH_DIR)/cells.txt
	@cat $<

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Synthesized engine against its RTL
EQ_ENGINE := $(BUILD)/eq/tcd_engine

SUM_FILES_eq-engine := $(ENGINE_NETLIST) $(ENGINE_RTL) tools/eq_engine.yaml tools/tools.mk $(KIT_SLOW_LIBS)
SUM_TEXT_eq-engine  := $(SYNTH_VERSION) $(EQUIV_VERSION)
$(BUILD)/eq/eq-engine.sum: $(ENGINE_NETLIST)

$(EQ_ENGINE)/pass: $(BUILD)/eq/eq-engine.sum
	rm -rf $(@D) && mkdir -p $(@D)/ref $(@D)/net
	cp $(ENGINE_NETLIST) $(@D)/net/tcd_engine.v
	cp -r $(SYNTH_DIR)/tcd_engine/stages $(@D)/stages
	$(call write_reference,tcd_engine,$(@D)/ref,$(ENGINE_RTL),)
	$(call check_equivalence,$(@D),tools/eq_engine.yaml)
	touch $@

eq-engine: $(EQ_ENGINE)/pass

# Placed engine, with its scan chains, against its RTL
ENGINE_PLACED_NETLIST ?= $(BUILD)/layout/tcd_engine.v
EQ_PLACED := $(BUILD)/eq/tcd_engine_placed

SUM_FILES_eq-engine-placed := $(ENGINE_PLACED_NETLIST) $(ENGINE_NETLIST) $(ENGINE_RTL) tools/eq_engine_placed.yaml tools/tools.mk $(KIT_SLOW_LIBS)
SUM_TEXT_eq-engine-placed  := $(SYNTH_VERSION) $(EQUIV_VERSION)
$(BUILD)/eq/eq-engine-placed.sum: $(ENGINE_PLACED_NETLIST) $(ENGINE_NETLIST)

$(EQ_PLACED)/pass: $(BUILD)/eq/eq-engine-placed.sum
	rm -rf $(@D) && mkdir -p $(@D)/ref $(@D)/net
	$(call without_output,scan_out,$(ENGINE_PLACED_NETLIST),$(@D)/net/tcd_engine.v)
	cp -r $(SYNTH_DIR)/tcd_engine/stages $(@D)/stages
	$(call write_reference,tcd_engine,$(@D)/ref,$(ENGINE_RTL),scan_out)
	$(call check_equivalence,$(@D),tools/eq_engine_placed.yaml)
	touch $@

eq-engine-placed: $(EQ_PLACED)/pass

# ----------------------------------------------------------------------------
# Early sign-off of the constraints
# ----------------------------------------------------------------------------

# Every mode's SDC against the synthesized netlists
early: $(ENGINE_NETLIST) $(TOP_NETLIST)
	signoff run signoff/tcd_engine.toml --early $(ENGINE_NETLIST)
	signoff run signoff/froe_tcd.toml --early $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-function ci-early check-constraints

CI_OUT          := $(BUILD)/ci
ENGINE_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Benches, coverage and mutants at both levels
ci-function:
	signoff run signoff/tcd_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tcd_engine
	signoff run signoff/froe_tcd.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/froe_tcd

# The placed engine against its flow constraints, macros and supplies
check-constraints: $(BUILD)/layout/place.odb
	CHECK_LAYOUT=$< CHECK_SDC=constraints/tcd_engine/flow.sdc CHECK_MEMORIES='$(ENGINE_MEMORIES)' \
	  $(PNR) flow/check_constraints.tcl

# Constraints of every mode, on the placed engine and the synthesized top
ci-early: $(BUILD)/layout/place.def $(TOP_NETLIST)
	signoff run signoff/tcd_engine.toml --early $(BUILD)/layout/place.def
	signoff run signoff/froe_tcd.toml --early $(TOP_NETLIST)

ci: ci-function check-constraints check-floorplan eq-engine-placed ci-early

# ----------------------------------------------------------------------------
# Sign-off of every level and the project's own checks
# ----------------------------------------------------------------------------

-include checks/checks.mk
-include checks/peak.mk
-include flow/views.mk

.PHONY: signoff

# Every level is judged even where an earlier one fails, and every project
# check runs even where another fails (-k), so that one run lists all the
# work that is left
signoff:
	$(MAKE) signoff-engine; engine=$$?; \
	$(MAKE) signoff-top; top=$$?; \
	$(MAKE) -k checks check-floorplan-final; own=$$?; \
	$(MAKE) -k views checks-views check-base-layers; views=$$?; \
	exit $$((engine | top | own | views))
