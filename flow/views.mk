# ============================================================================
# views.mk -- hand-off views of both levels and their checks
# ============================================================================

.PHONY: views views-tcd_engine views-froe_tcd checks-views check-views-lef check-views-liberty \
        checks-views-faults

VIEWS_DIR    := $(BUILD)/views
VIEWS_ENGINE := $(VIEWS_DIR)/tcd_engine
VIEWS_TOP    := $(VIEWS_DIR)/froe_tcd
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift bist capture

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
# Hand-off SDC of a level
# ----------------------------------------------------------------------------

# The chip has no sign-off environment, so the level's shared SDC is handed
# off with the reference registers that sign-off's script picks replaced by
# their arrivals in the final layout, one row a corner (LEVEL_CORNER.arrival:
# clock, register, early and late arrival in ns). The reader picks the row
# by view_corner. As -reference_pin does, -max counts from the late arrival
# and -min from the early one, which input delays add and output delays take
# off. The script also propagates the clocks, which the copy does itself.
define VIEW_SDC_SCRIPT
use strict;
my ($source, $stem, @corners) = @ARGV;
my (%clock_of, @rows);
for my $corner (@corners) {
  open(my $in, '<', "${stem}_$corner.arrival") or die "no ${stem}_$corner.arrival\n";
  my @times;
  while (<$in>) {
    my ($clock, $register, $early, $late) = split;
    die "${stem}_$corner.arrival line $.: unreadable\n" unless $late =~ /^-?\d+\.\d+$/ && $early =~ /^-?\d+\.\d+$/;
    push @times, "$clock {$early $late}";
  }
  die "${stem}_$corner.arrival is empty\n" unless @times;
  push @rows, sprintf("    %-4s {%s}", $corner, join(' ', @times));
}
my $table = join("\n", @rows);
my $rules = 0;
open(my $in, '<', $source) or die "no $source\n";
while (<$in>) {
  if (/^# =+$/ && ++$rules == 2) {
    print;
    print "#\n# Written by flow/views.mk from $source\n";
    print "# and the final layout's clock arrivals. Set view_corner to slow, typ or\n";
    print "# fast before reading.\n";
    next;
  }
  if (m{^\s*source\s+/opt/signoff/sdc\.tcl\s*$}) {
    print <<"END";
# The final layout's trees, and the mean clock arrival at their registers,
# early and late (ns), by corner
set_propagated_clock [all_clocks]
set mean_arrival {
$table
}
if {![info exists ::view_corner] || ![dict exists \$mean_arrival \$::view_corner]} {
    error "set view_corner to one of [dict keys \$mean_arrival] before reading this SDC"
}
dict for {clock times} [dict get \$mean_arrival \$::view_corner] {
    lassign \$times mean_early(\$clock) mean_late(\$clock)
}
END
    next;
  }
  if (/^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$/) {
    $clock_of{$2} = $3;
    print "$1set $2 [list -clock $3]\n";
    next;
  }
  if (/^\s*set_(input|output)_delay\b.*\{\*\}\$(\w+)\s/ && exists $clock_of{$2}) {
    my ($sign, $clock) = ($1 eq 'input' ? '+' : '-', $clock_of{$2});
    s/-(max|min)(\s+)([\$\w.]+)/"-$1$2\[expr {$3 $sign \$mean_" . ($1 eq 'max' ? 'late' : 'early') . "($clock)}]"/e
      or die "$source line $.: no -max or -min value to move\n";
    s/\]\s+\[get_ports/] [get_ports/;
  }
  die "$source line $.: still needs the sign-off script\n" if /at_mean_arrival|mean_clock_arrival|\/opt\/signoff/;
  print;
}
endef

# $(call view_sdc,LEVEL_SDC,ARRIVAL_STEM,OUT)
view_sdc = perl -e "$$VIEW_SDC_SCRIPT" $(1) $(2) $(VIEW_CORNERS) > $(3)

$(VIEWS_ENGINE)/tcd_engine.sdc $(VIEWS_TOP)/froe_tcd.sdc: export VIEW_SDC_SCRIPT := $(value VIEW_SDC_SCRIPT)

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

# The engine's view sessions write its clock arrivals beside each view
ENGINE_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(ENGINE_LAYOUT)/tcd_engine_$(corner).arrival)
$(ENGINE_ARRIVALS): $(ENGINE_VIEWS)
	test -f $@

$(VIEWS_ENGINE)/tcd_engine.sdc: constraints/tcd_engine/tcd_engine.sdc $(ENGINE_ARRIVALS)
	mkdir -p $(@D)
	$(call view_sdc,$<,$(ENGINE_LAYOUT)/tcd_engine,$@)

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
TOP_ARRIVALS    := $(foreach corner,$(VIEW_CORNERS),$(TOP_LAYOUT)/froe_tcd_$(corner).arrival)

SUM_FILES_top-views := $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ENGINE_VIEWS) $(VIEWS_TOP_SPEF) $(TOP_SETUP) \
                       flow/froe_tcd/views.tcl
SUM_TEXT_top-views  := $(PNR_SUM_TEXT)
$(VIEWS_DIR)/top-views.sum: $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ENGINE_VIEWS) $(VIEWS_TOP_SPEF)

$(VIEWS_TOP_MODEL) $(TOP_ARRIVALS) &: $(VIEWS_DIR)/top-views.sum
	for corner in $(VIEW_CORNERS); do \
	  LAYOUT_FINAL=$(TOP_FINAL) LAYOUT_CORNER=$$corner VIEWS_DIR=$(VIEWS_TOP) \
	    VIEWS_SPEF=$(VIEWS_TOP)/froe_tcd_$$corner.spef $(TOP_ENV) \
	    $(PNR) flow/froe_tcd/views.tcl > $(VIEWS_TOP)/views_$$corner.log 2>&1 || exit 1; \
	done

$(VIEWS_TOP)/froe_tcd.sdc: constraints/froe_tcd/froe_tcd.sdc $(TOP_ARRIVALS)
	mkdir -p $(@D)
	$(call view_sdc,$<,$(TOP_LAYOUT)/froe_tcd,$@)

views-froe_tcd: $(call view_files,$(VIEWS_TOP),froe_tcd)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

VIEWS_CHECKS  := $(VIEWS_DIR)/checks
VIEW_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
VIEW_LEVELS   := tcd_engine froe_tcd
VIEW_DIR_tcd_engine := $(VIEWS_ENGINE)
VIEW_DIR_froe_tcd   := $(VIEWS_TOP)

checks-views: check-views-lef check-views-liberty check-views-outline

# $(call check_lef,DIR,LEVEL,OUT)
check_lef = python3 checks/check_lef.py --lef $(1)/$(2).lef --gds $(1)/$(2).gds --top $(2) \
	--report $(3)/lef_$(2).txt

check-views-lef: views
	mkdir -p $(VIEWS_CHECKS)
	status=0; \
	$(foreach level,$(VIEW_LEVELS),$(call check_lef,$(VIEW_DIR_$(level)),$(level),$(VIEWS_CHECKS)) || status=1;) \
	exit $$status

# Outline, signal pins and supply pins of both abstracts against release
# 1.0's record, which the integrator holds; the differences that 1.1
# accepts are listed with their reasons
OUTLINE_RECORD  := checks/release_1_0_outline.json
OUTLINE_CHANGES := checks/release_1_1_outline_changes.txt
OUTLINE_LEVEL_tcd_engine := engine
OUTLINE_LEVEL_froe_tcd   := top

# $(call check_outline,LEF,LEVEL,REPORT)
check_outline = python3 checks/outline_pins.py compare $(1) --level $(OUTLINE_LEVEL_$(2)) \
	--record $(OUTLINE_RECORD) --accept $(OUTLINE_CHANGES) --report $(3)

check-views-outline: views
	mkdir -p $(VIEWS_CHECKS)
	status=0; \
	$(foreach level,$(VIEW_LEVELS),$(call check_outline,$(VIEW_DIR_$(level))/$(level).lef,$(level),$(VIEWS_CHECKS)/outline_$(level).txt) \
	  > /dev/null || status=1; tail -1 $(VIEWS_CHECKS)/outline_$(level).txt;) \
	exit $$status

# The record itself, made once from release 1.0's views (commit 64a0833,
# make views), here for that build
.PHONY: outline-record check-views-outline
outline-record:
	rm -f $(OUTLINE_RECORD)
	$(foreach level,$(VIEW_LEVELS),python3 checks/outline_pins.py record $(VIEW_DIR_$(level))/$(level).lef \
	  --level $(OUTLINE_LEVEL_$(level)) --record $(OUTLINE_RECORD) \
	  --build 'release 1.0, commit 64a0833, views of make signoff' &&) true

# Each level's flat timing, every engine copy on the engine's parasitics
VIEW_NETLISTS_tcd_engine   := $(VIEWS_ENGINE)/tcd_engine.v
VIEW_NETLISTS_froe_tcd     := $(VIEWS_TOP)/froe_tcd.v $(VIEWS_ENGINE)/tcd_engine.v
VIEW_PARASITICS_tcd_engine := =$(VIEWS_ENGINE)/tcd_engine_@CORNER@.spef
VIEW_PARASITICS_froe_tcd   := =$(VIEWS_TOP)/froe_tcd_@CORNER@.spef \
                              $(foreach engine,u_engine0 u_engine1 u_engine2 u_engine3,$(engine)=$(VIEWS_ENGINE)/tcd_engine_@CORNER@.spef)

# Neither level drops hold at the engines' pins, so both sides time every
# path into them alike
VIEW_HOLD_THROUGH_tcd_engine :=
VIEW_HOLD_THROUGH_froe_tcd   :=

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

# Inputs without an input delay: the top's asynchronous resets. The engine's
# core_rst_n is timed against its budget.
VIEW_ASYNC_tcd_engine :=
VIEW_ASYNC_froe_tcd   := core_rst_n rx_rst_n

# The top's SDC bounds paths at the engines' pins, so it is read with the
# engines as their timing views, as sign-off reads it
VIEW_SDC_NETLISTS_tcd_engine := $(VIEWS_ENGINE)/tcd_engine.v
VIEW_SDC_NETLISTS_froe_tcd   := $(VIEWS_TOP)/froe_tcd.v
VIEW_SDC_LIBS_tcd_engine     :=
VIEW_SDC_LIBS_froe_tcd       := $(VIEWS_ENGINE)/tcd_engine_@CORNER@.lib

# $(call check_view_sdc,DIR,LEVEL,CORNER,OUT): each mode's hand-off SDC read
# on the level's netlist, with nothing under /opt/signoff in reach
check_view_sdc = export LIBCHECK_SIDE=sdc LIBCHECK_TOP=$(2) LIBCHECK_CORNER=$(3) \
	LIBCHECK_NETLISTS='$(VIEW_SDC_NETLISTS_$(2))' LIBCHECK_MEMORIES='$(VIEW_MEMORIES)' \
	LIBCHECK_LIBS='$(subst @CORNER@,$(3),$(VIEW_SDC_LIBS_$(2)))' LIBCHECK_ASYNC='$(VIEW_ASYNC_$(2))'; \
	status=0; for mode in $(VIEW_MODES); do \
	  LIBCHECK_MODE_SDC=$(1)/$$mode.sdc $(PNR) checks/check_liberty.tcl > $(4)/$(2)_$(3)_$${mode}_sdc.log 2>&1 \
	    || status=1; \
	  grep -h '^LIBERTY' $(4)/$(2)_$(3)_$${mode}_sdc.log | head -2; \
	done; exit $$status

# Every corner of both levels is judged, so that one run lists every miss
check-views-liberty: views
	python3 checks/run_ready.py $(VIEWS_ENGINE_RUN)
	python3 checks/run_ready.py $(VIEWS_TOP_RUN)
	mkdir -p $(VIEWS_CHECKS)
	status=0; \
	$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	  ( $(call check_liberty,$(VIEW_DIR_$(level)),$(level),$(corner),$(VIEWS_CHECKS)) ) || status=1; \
	  ( $(call check_view_sdc,$(VIEW_DIR_$(level)),$(level),$(corner),$(VIEWS_CHECKS)) ) || status=1;)) \
	exit $$status

# ----------------------------------------------------------------------------
# Each view check on a copy with one fault, which it must fail
# ----------------------------------------------------------------------------

VIEWS_FAULTS := $(VIEWS_DIR)/faults

# check_fails comes with the other checks' faults, in checks/checks.mk
checks-faults: checks-views-faults

checks-views-faults: views
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)/obs $(VIEWS_FAULTS)/pin $(VIEWS_FAULTS)/lib $(VIEWS_FAULTS)/sdc

# Abstract: one layer's obstructions left out, and one pin 2 um off its shape
	cp $(VIEWS_ENGINE)/tcd_engine.gds $(VIEWS_FAULTS)/obs/ && cp $(VIEWS_ENGINE)/tcd_engine.gds $(VIEWS_FAULTS)/pin/
	python3 checks/faults.py lef-drop-obs $(VIEWS_ENGINE)/tcd_engine.lef Metal3 $(VIEWS_FAULTS)/obs/tcd_engine.lef
	$(call check_fails,$(call check_lef,$(VIEWS_FAULTS)/obs,tcd_engine,$(VIEWS_FAULTS)/obs))
	python3 checks/faults.py lef-move-pin $(VIEWS_ENGINE)/tcd_engine.lef core_rst_n 2.0 $(VIEWS_FAULTS)/pin/tcd_engine.lef
	$(call check_fails,$(call check_lef,$(VIEWS_FAULTS)/pin,tcd_engine,$(VIEWS_FAULTS)/pin))

# Outline record: the engine's core_clk pin moved 0.42 um
	mkdir -p $(VIEWS_FAULTS)/outline
	python3 checks/faults.py lef-move-pin $(VIEWS_ENGINE)/tcd_engine.lef core_clk 0.42 $(VIEWS_FAULTS)/outline/tcd_engine.lef
	$(call check_fails,$(call check_outline,$(VIEWS_FAULTS)/outline/tcd_engine.lef,tcd_engine,$(VIEWS_FAULTS)/outline/report.txt))

# Timing view: the tables of one top input 50 ps later. Only the top's own
# data inputs are compared, which pass without the fault.
	export LIBCHECK_PORTS='ffe_*'; $(call check_liberty,$(VIEWS_TOP),froe_tcd,slow,$(VIEWS_FAULTS)/lib)
	python3 checks/faults.py lib-shift-pin $(VIEWS_TOP)/froe_tcd_slow.lib ffe_valid 0.05 \
	  $(VIEWS_FAULTS)/lib/froe_tcd_slow.lib
	$(call check_fails,export LIBCHECK_PORTS='ffe_*'; $(call check_liberty,$(VIEWS_FAULTS)/lib,froe_tcd,slow,$(VIEWS_FAULTS)/lib))

# Hand-off SDC: the engine's shared file as the constraints have it, still
# sourcing the sign-off script
	cp $(foreach mode,$(VIEW_MODES),$(VIEWS_ENGINE)/$(mode).sdc) $(VIEWS_FAULTS)/sdc/
	cp constraints/tcd_engine/tcd_engine.sdc $(VIEWS_FAULTS)/sdc/
	$(call check_fails,$(call check_view_sdc,$(VIEWS_FAULTS)/sdc,tcd_engine,slow,$(VIEWS_FAULTS)/sdc))
	grep -q 'which the chip does not have' $(VIEWS_FAULTS)/sdc/tcd_engine_slow_func_sdc.log
	@echo "FAULTS: every view check failed on its fault"
