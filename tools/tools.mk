# ============================================================================
# tools.mk -- tool commands, pinned options and versions
# ============================================================================

# Threads
# Every tool gets the same fixed count, so runs repeat exactly.
THREADS := 8

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_VERSION := $(shell gatesyn --version)

# $(call synthesize,LEVEL,OUT,SDC,SOURCES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) $(3) '$(KIT_SLOW_LIBS)' '$(KIT_LEFS)' $(4) \
	> $(2)/synth.log 2>&1 || { grep -E '^(ERROR|Warning)' $(2)/synth.log; exit 1; }

# $(call write_reference,TOP,OUT,SOURCES,REMOVED_PORTS)
write_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(KIT_SLOW_LIBS)) \
	$(addprefix --remove-port ,$(4)) --threads $(THREADS) \
	-o $(2)/ref.v --findings $(2)/findings.txt $(3) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# Place and route: laypnr
# ----------------------------------------------------------------------------

PNR         := laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_VERSION := $(shell laypnr --version)

# Tree builder options for clock.tcl. Unbounded, it spends skew on timing.
PNR_CTS_ARGS := -max_skew 0.25

# The top's tree keeps the engine's options. Built without drive-16 cells
# it drew 0.49 mW less, but its skew rose from 0.19 to 0.38 ns, and in that
# layout the core reset's clear reached cfg_in_ready 5.3 ns after the pin at
# the slow corner (4.1 ns with these options), later than the bench allows.
PNR_TOP_CTS_ARGS := $(PNR_CTS_ARGS)

# ----------------------------------------------------------------------------
# Simulation: Poppy
# ----------------------------------------------------------------------------

SIM         := poppy sim --threads $(THREADS)
SIM_VERSION := $(shell poppy --version)

# $(call simulate,TOP,FILE_LIST,LOG)
# Four states from an unknown start, with the cells' timing left out.
simulate = $(SIM) -nospecify --top $(1) -f $(2) > $(3) 2>&1

# $(call simulate_dump,TOP,FILE_LIST,LOG,VCD)
# As simulate, with the value changes of every net written to VCD
simulate_dump = $(SIM) -nospecify --top $(1) -f $(2) -vcd $(4) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Equivalence: eqcheck
# ----------------------------------------------------------------------------

EQUIV         := eqcheck
EQUIV_VERSION := $(shell eqcheck --version)

# $(call check_equivalence,DIR,JOB_TEMPLATE)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real folder with the job's inputs one level below.
check_equivalence = sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' $(2) > $(1)/job.yaml && \
	cd -P $(1) && $(EQUIV) --config job.yaml > run.log 2>&1 || { status=$$?; grep Verdict run.log; exit $$status; }

# $(call without_output,PORT,NETLIST,COPY)
# eqcheck compares every output, so scan outputs that the RTL ties low are
# taken off a copy of the stitched netlist and left as plain wires.
without_output = perl -0pe 's{(module\s+\S+\s*\()([^;]*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*$(1)\s*$$/ } split(/,/, $$2)) . $$3}e; \
	s{^(\s*)output(\s*\[[^\]]*\])?\s+$(1)\s*;}{$$1wire$$2 $(1);}m' $(2) > $(3)

# ----------------------------------------------------------------------------
# Simulation: Poppy, timed runs
# ----------------------------------------------------------------------------

# The slow and fast corners run side by side, each with half the threads.
# Poppy's compile also keeps to --threads, and a bench run gave the same log
# at 4 and at 8.
SIM_SIDE_THREADS := $(shell expr $(THREADS) / 2)
SIM_SIDE         := poppy sim --threads $(SIM_SIDE_THREADS)

# $(call simulate_timed,TOP,FILE_LIST,LOG,SCOPE=SDF ...)
# Four states with each SDF file's delays in its scope. The max values are
# taken because laypnr leaves the typical one of each triple empty, and
# Poppy then annotates nothing. Each SDF file holds a single corner, so its
# max values are that corner's delays. A violated timing check makes its
# flop unknown and is listed in LOG.tchk.
simulate_timed = $(SIM_SIDE) --top $(1) -f $(2) $(addprefix -sdf max:,$(4)) -tchk_xgen -tchk_report $(3).tchk \
	> $(3) 2>&1

# $(call timing_violations,LOG): TIME INSTANCE CHECK for every violation of a
# timed run, with the time in ps, and a failure where the run wrote no list
timing_violations = awk -F'\t' 'NR > 1 { print $$1, $$2, $$4 }' $(1).tchk
