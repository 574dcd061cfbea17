# ============================================================================
# views.mk -- hand-off views of both levels and their checks
# ============================================================================

.PHONY: views views-tcd_engine views-froe_tcd checks-views check-views-lef check-views-liberty \
        checks-views-faults

VIEWS_DIR    := $(BUILD)/views
VIEWS_ENGINE := $(VIEWS_DIR)/tcd_engine
VIEWS_TOP    := $(VIEWS_DIR)/froe_tcd
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift bist

# The final netlist and parasitics are sign-off's, whose extraction has the
# corner RC that the flow's own lacks
VIEWS_ENGINE_RUN := $(BUILD)/signoff/tcd_engine
VIEWS_TOP_RUN    := $(BUILD)/signoff/froe_tcd

# Sign-off's extraction corner of each Liberty corner is RC_slow, RC_typ or RC_fast, in
# flow/layout.mk

# $(call view_files,DIR,LEVEL)
view_files = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
             $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(1)/$(mode).sdc) $(1)/$(2).sdc

# $(call from_signoff,RUN,DIR,LEVEL): final netlist and parasitics of a current run
from_signoff = python3 checks/run_ready.py $(1) && mkdir -p $(2) && \
	cp $(1)/layout/final.v $(2)/$(3).v && \
	$(foreach corner,$(VIEW_CORNERS),cp $(1)/parasitics/$(RC_$(corner)).spef $(2)/$(3)_$(corner).spef &&) true

views: views-tcd_engine views-froe_tcd

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

# GDS, abstract and timing views as the engine's flow made them
$(VIEWS_ENGINE)/tcd_engine.gds: $(ENGINE_GDS)
	mkdir -p $(@D) && cp $< $@

$(VIEWS_ENGINE)/tcd_engine.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_ENGINE)/tcd_engine_$(corner).lib): \
  $(VIEWS_ENGINE)/%: $(ENGINE_LAYOUT)/%
	mkdir -p $(@D) && cp $< $@

$(VIEWS_ENGINE)/tcd_engine.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_ENGINE)/tcd_engine_$(corner).spef) &: \
  $(wildcard $(VIEWS_ENGINE_RUN)/report.json)
	$(call from_signoff,$(VIEWS_ENGINE_RUN),$(VIEWS_ENGINE),tcd_engine)

# Each mode's SDC sources the level's shared file beside it
$(VIEWS_ENGINE)/%.sdc: constraints/tcd_engine/%.sdc
	mkdir -p $(@D) && cp $< $@

views-tcd_engine: $(call view_files,$(VIEWS_ENGINE),tcd_engine)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(VIEWS_TOP)/froe_tcd.gds: $(TOP_GDS)
	mkdir -p $(@D) && cp $< $@

$(VIEWS_TOP)/froe_tcd.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/froe_tcd_$(corner).spef) &: \
  $(wildcard $(VIEWS_TOP_RUN)/report.json)
	$(call from_signoff,$(VIEWS_TOP_RUN),$(VIEWS_TOP),froe_tcd)

$(VIEWS_TOP)/%.sdc: constraints/froe_tcd/%.sdc
	mkdir -p $(@D) && cp $< $@

# Abstract and timing views, one session per corner, each on its corner's
# hand-off parasitics
VIEWS_TOP_SPEF  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/froe_tcd_$(corner).spef)
VIEWS_TOP_MODEL := $(VIEWS_TOP)/froe_tcd.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/froe_tcd_$(corner).lib)

SUM_FILES_top-views := $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ENGINE_VIEWS) $(VIEWS_TOP_SPEF) $(TOP_SETUP) \
                       flow/froe_tcd/views.tcl
SUM_TEXT_top-views  := $(PNR_SUM_TEXT)
$(VIEWS_DIR)/top-views.sum: $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ENGINE_VIEWS) $(VIEWS_TOP_SPEF)

$(VIEWS_TOP_MODEL) &: $(VIEWS_DIR)/top-views.sum
	for corner in $(VIEW_CORNERS); do \
	  LAYOUT_FINAL=$(TOP_FINAL) LAYOUT_CORNER=$$corner VIEWS_DIR=$(VIEWS_TOP) \
	    VIEWS_SPEF=$(VIEWS_TOP)/froe_tcd_$$corner.spef $(TOP_ENV) \
	    $(PNR) flow/froe_tcd/views.tcl > $(VIEWS_TOP)/views_$$corner.log 2>&1 || exit 1; \
	done

views-froe_tcd: $(call view_files,$(VIEWS_TOP),froe_tcd)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

VIEWS_CHECKS  := $(VIEWS_DIR)/checks
VIEW_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
VIEW_LEVELS   := tcd_engine froe_tcd
VIEW_DIR_tcd_engine := $(VIEWS_ENGINE)
VIEW_DIR_froe_tcd   := $(VIEWS_TOP)

checks-views: check-views-lef check-views-liberty

# $(call check_lef,DIR,LEVEL,OUT)
check_lef = python3 checks/check_lef.py --lef $(1)/$(2).lef --gds $(1)/$(2).gds --top $(2) \
	--report $(3)/lef_$(2).txt

check-views-lef: views
	mkdir -p $(VIEWS_CHECKS)
	status=0; \
	$(foreach level,$(VIEW_LEVELS),$(call check_lef,$(VIEW_DIR_$(level)),$(level),$(VIEWS_CHECKS)) || status=1;) \
	exit $$status

# Each level's flat timing, every engine copy on the engine's parasitics
VIEW_NETLISTS_tcd_engine   := $(VIEWS_ENGINE)/tcd_engine.v
VIEW_NETLISTS_froe_tcd     := $(VIEWS_TOP)/froe_tcd.v $(VIEWS_ENGINE)/tcd_engine.v
VIEW_PARASITICS_tcd_engine := =$(VIEWS_ENGINE)/tcd_engine_@CORNER@.spef
VIEW_PARASITICS_froe_tcd   := =$(VIEWS_TOP)/froe_tcd_@CORNER@.spef \
                              $(foreach engine,u_engine0 u_engine1 u_engine2 u_engine3,$(engine)=$(VIEWS_ENGINE)/tcd_engine_@CORNER@.spef)

# The top's SDC drops hold -to the engines' reset and BIST enable pins,
# which the flat side reaches as hierarchical pins
VIEW_HOLD_THROUGH_tcd_engine :=
VIEW_HOLD_THROUGH_froe_tcd   := u_engine*/core_rst_n u_engine*/mbist_en

# $(call check_liberty,DIR,LEVEL,CORNER,OUT): the flat side, then the view
# against it. LIBCHECK_PORTS, where exported, narrows the comparison.
check_liberty = export LIBCHECK_TOP=$(2) LIBCHECK_CORNER=$(3) LIBCHECK_VIEW=$(1)/$(2)_$(3).lib \
	LIBCHECK_NETLISTS='$(VIEW_NETLISTS_$(2))' LIBCHECK_MEMORIES='$(VIEW_MEMORIES)' \
	LIBCHECK_SDC=constraints/$(2)/flow.sdc LIBCHECK_PARASITICS='$(subst @CORNER@,$(3),$(VIEW_PARASITICS_$(2)))' \
	LIBCHECK_AGAINST=$(4)/$(2)_$(3)_flat.txt LIBCHECK_HOLD_THROUGH='$(VIEW_HOLD_THROUGH_$(2))'; \
	LIBCHECK_SIDE=flat LIBCHECK_TABLE=$(4)/$(2)_$(3)_flat.txt \
	  $(PNR) checks/check_liberty.tcl > $(4)/$(2)_$(3)_flat.log 2>&1; \
	LIBCHECK_SIDE=view LIBCHECK_TABLE=$(4)/$(2)_$(3)_view.txt \
	  $(PNR) checks/check_liberty.tcl > $(4)/$(2)_$(3)_view.log 2>&1; \
	grep -h '^LIBERTY' $(4)/$(2)_$(3)_flat.log $(4)/$(2)_$(3)_view.log | grep -v '^LIBERTY TABLE' | head -4; \
	grep -q '^LIBERTY PASS' $(4)/$(2)_$(3)_view.log

# Every corner of both levels is judged, so that one run lists every miss
check-views-liberty: views
	python3 checks/run_ready.py $(VIEWS_ENGINE_RUN)
	python3 checks/run_ready.py $(VIEWS_TOP_RUN)
	mkdir -p $(VIEWS_CHECKS)
	status=0; \
	$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	  ( $(call check_liberty,$(VIEW_DIR_$(level)),$(level),$(corner),$(VIEWS_CHECKS)) ) || status=1;)) \
	exit $$status

# ----------------------------------------------------------------------------
# Each view check on a copy with one fault, which it must fail
# ----------------------------------------------------------------------------

VIEWS_FAULTS := $(VIEWS_DIR)/faults

# check_fails comes with the other checks' faults, in checks/checks.mk
checks-faults: checks-views-faults

checks-views-faults: views
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)/obs $(VIEWS_FAULTS)/pin $(VIEWS_FAULTS)/lib

# Abstract: one layer's obstructions left out, and one pin 2 um off its shape
	cp $(VIEWS_ENGINE)/tcd_engine.gds $(VIEWS_FAULTS)/obs/ && cp $(VIEWS_ENGINE)/tcd_engine.gds $(VIEWS_FAULTS)/pin/
	python3 checks/faults.py lef-drop-obs $(VIEWS_ENGINE)/tcd_engine.lef Metal3 $(VIEWS_FAULTS)/obs/tcd_engine.lef
	$(call check_fails,$(call check_lef,$(VIEWS_FAULTS)/obs,tcd_engine,$(VIEWS_FAULTS)/obs))
	python3 checks/faults.py lef-move-pin $(VIEWS_ENGINE)/tcd_engine.lef core_rst_n 2.0 $(VIEWS_FAULTS)/pin/tcd_engine.lef
	$(call check_fails,$(call check_lef,$(VIEWS_FAULTS)/pin,tcd_engine,$(VIEWS_FAULTS)/pin))

# Timing view: the tables of one top input 50 ps later. Only the top's own
# data inputs are compared, which pass without the fault.
	export LIBCHECK_PORTS='ffe_*'; $(call check_liberty,$(VIEWS_TOP),froe_tcd,slow,$(VIEWS_FAULTS)/lib)
	python3 checks/faults.py lib-shift-pin $(VIEWS_TOP)/froe_tcd_slow.lib ffe_valid 0.05 \
	  $(VIEWS_FAULTS)/lib/froe_tcd_slow.lib
	$(call check_fails,export LIBCHECK_PORTS='ffe_*'; $(call check_liberty,$(VIEWS_FAULTS)/lib,froe_tcd,slow,$(VIEWS_FAULTS)/lib))
	@echo "FAULTS: every view check failed on its fault"
