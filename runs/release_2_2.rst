..
   ===========================================================================
   release_2_2.rst -- release 2.2, lost samples at a run's start and SRAM hold
   ===========================================================================

=====================================
Froe-TCD Release 2.2: Records
=====================================

1. Verdicts
===========

Release 2.2 is release 2.1 with three changes. A sample lost among a run's
first samples now ends the run with ``ERRORS.GAP``, as a loss later in the
run always did. The engine's route and ECO stages repair hold with the
flow's own margin of 0.1 ns, which every SRAM input of both levels now
keeps at the fast corner in every mode. The top's placement puts the reset
synchronizers and the output stage beside their pins, so that the outputs
take their reset values within the 4.5 ns of interface 6.4, which the first
layout of this release missed. The changes touch the layout, so both
levels were laid out once more, in a new set of base layers on the
outlines, pins and supply taps of release 1.0. ``REVISION`` reads 0x0500.
The locked limits are those of release 2.1, with its power goals.

Release 2.2 is commit 658d882. Its figures come from one clean
``make signoff`` in a fresh clone on an empty build folder, cloned at commit
e3efdb2, which synthesized and laid out both levels, signed each off with a
whole run, ran the project's own checks, built and checked the hand-off
views and compared both routed levels with the committed base-layer
records. It took 55 minutes and exited 0. The commits from e3efdb2 to
658d882 change documents and three fault cases of ``make checks-faults``
alone, which ``make signoff`` does not run. ``make checks-faults`` passed on
the working build, whose sign-off figures and check outputs are those of the
clean run, file for file. The release runs (``signoff run --release``) of
both levels ran on the clean build, each with a folder of its own.

====================================  ==============  ==============================================
Run                                   Verdict         Notes
====================================  ==============  ==============================================
tcd_engine, whole run                 SIGNOFF PASS    30 checks passed, power 21.41 mW against the
                                                      goal of 22.3 mW
froe_tcd, whole run                   SIGNOFF PASS    31 checks passed, power 100.65 mW against the
                                                      goal of 102.5 mW
project checks, both levels           all pass        floorplan (utilization 54.31%), scan (21
                                                      chains), four-state reset, flat timing (every
                                                      mode, both corners, the engine boundary, hold
                                                      into the SRAMs and the reset clear), peak
                                                      power, IR and current density, trunk, netlist
                                                      function, antennas, spares (all unused), power
                                                      breakdown, whole-chip netlist at zero delay and
                                                      with routed delays at the slow (4 runs in
                                                      939 s) and fast corner (4 runs in 880 s)
hand-off views and their checks       all pass        LEF against GDS, outline and pins against
                                                      release 1.0's record at both levels, Liberty
                                                      and SDC of every corner and mode
base-layer comparison                 match           both levels, against the records of this
                                                      release
fault cases (make checks-faults)      all found       working build, after the three fault cases
                                                      were mended (below)
tcd_engine, --release                 SIGNOFF PASS    30 checks passed, on the clean build
froe_tcd, --release                   SIGNOFF PASS    31 checks passed, on the clean build
.ci/run, clean clone of 738292a       pass            345 s, with an empty HOME
====================================  ==============  ==============================================

The last lines of the runs are given below.

::

   make signoff exit 0 after 54 min 53 s
   SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults
   TIMED slow PASS
   TIMED fast PASS
   PASS   utilization            54.31% of the core (routed, 54 within 0.5)
   BASE LAYERS MATCH: 62628 instances on 217 rows and 3 off them, as in checks/release_2_2_engine_base_layers.txt
   BASE LAYERS MATCH: 38296 instances on 448 rows and 6 off them, as in checks/release_2_2_top_base_layers.txt
   FAULTS: every check failed on its fault

Three fault cases of ``make checks-faults`` missed their faults at first on
this release's layouts, and were mended so that each fails again:

- The timed chip fault loads the ``rx_clk`` leaf net of
  ``u_rx_count.rx_count[4]``. At a hundred and three hundred times the slow
  timed workload run still passed. It now loads it a thousand times, and
  the run ends without a decision at rx edge 645.
- The engine boundary fault had lost its factor of a hundred to an edit of
  this release that gave the SRAM hold fault its factor of three. At a
  hundred again, the control inputs reach 8.19 ns against their 2.6 ns
  budget.
- The new reset clear fault loaded the receive reset's net behind its
  synchronizer twenty times, which moved the clear at ``pcs_data[0]`` only
  from 3.77 to 3.92 ns, since that net is short before its repair buffers.
  At a thousand times it reaches 8.35 ns.

The interface statements of section 5 changed documents alone, and no run
was made for them.

2. Lost Samples at a Run's Start
================================

2.1 Cause
---------

The input stage cleared its gap window at every run start and loaded it
only with the low ``ffe_valid`` cycles of the run, so that the first low of
a run could never complete a gap. At divider 15 legal lows come 15 to 17
edges apart and a lost sample adds a low at most 8 edges from the nearest
legal one, which ``G`` = 11 sees only if that legal low is in the window. A
run that started 1 to 3 edges after a legal low and lost one of its first
three samples had its first low on the lost sample, 12 to 14 edges before
the next legal one. No gap was seen, and the time base was measured on the
lost sample's low, which breaks the phase rule of the design plan
(section 4.2), so the samples before the loss left at 545 cycles instead
of 544. At divider 13 the next legal low is at most 4 edges from the extra
one, and ``G`` = 4 saw every loss.

2.2 Fix
-------

Every low cycle now loads the window, in a run or out of one, and a run
starts only once the window has closed (``rtl/top/tcd_input_stage.sv``,
``low_window`` and ``run_start``). The interface specification
(sections 4.1 and 4.3) and the design plan (section 4.2) state the rule and
derive it at both dividers. A run's first low lies more than ``G`` edges
after the last low before it, so it never completes a gap, and a lost
sample of the run has its legal neighbour in the same run. A low before the
first sample, such as that of a sample lost in the quiet period, delays the
start and sets nothing, so a clean run never ends on it. The first low of a
run is legal whenever the time base uses it: at divider 13 it is the legal
low at the edge after the run's first sample, and at divider 15 a lost
sample's low there is followed by the next legal low within 4 edges, whose
gap ends the run before the stamp step. A low before a run's first sample
delays the start until its gap window has closed (interface specification,
sections 4.1 and 4.3); at divider 13 only the fifth edge of a spacing of 6
is outside the window. Row R11 of the design review is corrected to match.

The model and the chip bench's run tracker follow the same rule, and every
case was generated again. Three generators had to change with the later
starts: ``count`` lengthens its resets by whole receive periods until run 1
decides the sample that it needs, ``stress`` places its first restart after
the first run, and ``gaps`` runs to 14,600 receive cycles so that all 96 of
its planned losses end a run at both dividers. The model's self-test adds a
check that no run starts at 6.5 ns while CLOCK holds 15.

2.3 The case
------------

The new chip bench case ``startloss`` plays, at ``W`` = 0 and ``T`` = 16 on
a low-noise signal, restarts whose quiet period ends 1, 2 and 3 edges after
a legal low. At each phase 24 runs lose one sample each, at positions 0 to
23 counted from the quiet end, and one run loses none. At divider 15, 33 of
the losses fall before a run's first sample and 39 among its first samples
(20 and 52 at divider 13). After each trial the bench reads ``ERRORS``
against the model and clears ``GAP``, and every run goes on until its first
40 decisions have left, each checked at 544 cycles. It is part of the bench
run ``+divider=13,15 +test=workload,windows,config,resets,gaps,startloss``,
which plays its cases at both dividers whatever the sign-off period.

On the input stage of release 2.1 the case fails at its first run, which
that stage starts inside the window of a legal low:

::

   BENCH FAIL: startloss at divider 13: no latency from 500 to 600 fits the 16
     decisions from rx edge 627; at 544 cycles, rx edge 627 gives 0xe4a for
     sample 83 (not listed)
   BENCH FAIL: startloss at divider 15: no latency from 500 to 600 fits the 16
     decisions from rx edge 628; at 544 cycles, rx edge 628 gives 0x201 for
     sample 84 (not listed)

The bench stops at its first failure, so the missing ``GAP`` and the
latency of 545 of the old stage were not reached in that run. The model of
release 2.1, asked for the same case, stops at the first loss that its rule
misses: ``loss of sample 1286 in run 2 is no gap`` (divider 15). On the RTL
of release 2.2 the case passes with 4,208 decisions at divider 15 and 3,672
at divider 13, all at 544 cycles. The cases that lose one sample at every
phase (``gaps``) are kept.

2.4 Correction to the run start's delay
---------------------------------------

As first recorded, section 2.2 of this record, the integration notes
(section 1.1) and the README said that a run may start up to 12 edges later
than in release 2.1 at divider 15 and up to 16 at divider 13. That figure
bounds nothing. Worked from the rule of the interface specification
(section 4.3), not simulated: at divider 15, when the samples pause and
flow again at the edge after the pause's last low ``L``, and the next legal
low comes at ``L + 12``, that low opens the window again to ``L + 23``, so
the run starts at ``L + 24``, 23 edges after the sample that release 2.1
would have taken as its first. Samples lost near the start delay it
further. The figure is dropped from all three places, which now refer to
the rule. The start-up sequence of the integration notes (section 6.1, step
5) and the run paragraph of the design plan (section 4.1) named only the
quiet period and now name the gap window as well. The RTL, the bench, the
cases and the layouts are unchanged.

3. Hold into the SRAMs
======================

The kit's SRAMs ask up to 0.64 ns of hold at the fast corner, from tables in
which the figure falls by 0.3 ns and more across the transitions at the
pin. The flow therefore keeps 0.1 ns of hold margin beyond the Liberty at
every hold repair. In release 1.3 the engine's route and ECO stages went to
0.05 ns to save cell area, and release 2.1 was signed off with +0.086 ns at
the survivor macro's ``A_DIN[44]`` in the engine and in all four engines
flat. The figure stands: it is set once, with its reason, as
``hold_margin`` in ``flow/lib/kit.tcl``, and all six hold repairs of both
levels use it.

The flat timing check (``checks/flat_timing.tcl``) now lists the worst hold
slack at each SRAM's timed inputs at the fast corner in every mode, and
fails on any below the margin. Its fault case (``check-sram-hold-fault``)
makes the clock leaf net of an engine's first survivor macro three times
heavier and must fail. On release 2.1's routed engine, laid out again from
commit c0094de, the check fails in all four modes:

::

   FLAT FAIL: func fast: SRAM hold slack 0.086 ns under the margin of 0.1 ns at
     u_survivor_store.u_survivor0.u_macro/A_DIN[44]

The worst input of each engine SRAM at the fast corner is listed below, in
func (the other three modes give the same figures).

========================  ===================================  ===================================
SRAM of the engine        Release 2.1                          Release 2.2
========================  ===================================  ===================================
sample buffer             +0.086 ns, ``B_BIST_ADDR[7]``        +0.134 ns, ``B_REN``
survivor macro 0          +0.086 ns, ``A_DIN[44]``             +0.126 ns, ``A_DIN[19]``
survivor macro 1          +0.089 ns, ``A_DIN[4]``              +0.123 ns, ``A_BIST_ADDR[4]``
========================  ===================================  ===================================

Flat, with the engines inside the top (``check-flat-top``), every SRAM
input keeps at least +0.123 ns at the fast corner in func, shift, bist and
capture: the engines' SRAMs as above and the reorder macros +0.125 ns
(``u_reorder_ram0``) and +0.140 ns (``u_reorder_ram1``). The engine's
route and ECO stages added 63 and 203 hold buffers (51 and 36 with
0.05 ns), and its routed utilization rose from 54.18% to 54.31%, inside the
floorplan check's 53.5 to 54.5%. The engine's sign-off hold slack is
+0.123 ns (+0.086 ns in release 2.1) and its setup slack +0.352 ns
(+0.378 ns).

4. Reset Clear at the Outputs
=============================

The first layout of this release passed both sign-off runs, but its slow
whole-chip run failed in the ``resets`` case at divider 13, where
``rx_rst_n`` is asserted alone 4.8 ns before an ``rx_clk`` edge:

::

   BENCH FAIL: resets at divider 13: pcs_data 0x040 with pcs_valid low at rx edge 674

A reset's clear reaches the outputs through its synchronizer's reset, the
reset tree, the port registers' reset and the output buffers. Sign-off
leaves that path untimed, and interface 6.4 promises the reset values
within 4.5 ns of an assertion at the slow corner. Timed with the clear arcs
on that layout's sign-off parasitics, the receive reset ran from its pin on
the east edge to its synchronizer in the spine through 14 buffers (2.0 ns),
and the ``pcs_`` outputs ran from the output stage in the spine back to the
east edge (about 1.4 ns), so the clear reached ``pcs_data[6]`` after
5.15 ns. The core reset's synchronizer sat 600 um north of its pin and the
``mbist_en`` synchronizer 875 um north of its own, and ``mbist_fail`` took
its reset value after 5.23 ns.

The top's placement (``flow/froe_tcd/place.tcl``) now moves both reset
synchronizers and the ``mbist_en`` synchronizer beside their pins and the
output stage's 13 registers beside their ``pcs_`` pins, before
legalization. The flat timing check (``check-flat-top``) now times the clear
of every output that takes a reset value, 33 in all, at the slow corner in
func, and fails above 4.5 ns. Its fault case (``check-reset-clear-fault``)
makes the receive reset's net behind its synchronizer a thousand times heavier.
On the first layout the check fails at 5.227 ns, and on the final one it
passes at 3.912 ns. The latest clear of each group of outputs is listed
below.

====================================  ===============  ===============
Latest clear, from the pin            First layout     Final layout
====================================  ===============  ===============
``pcs_data``, ``pcs_valid``           5.154 ns         3.772 ns
``cfg_in_ready``                      4.221 ns         3.321 ns
``cfg_out_valid``, ``cfg_out_data``   4.602 ns         3.912 ns
``mbist_done``, ``mbist_fail``        5.227 ns         3.865 ns
====================================  ===============  ===============

With the output stage on the east edge the top's wire length rose from
971,827 to 1,044,200 um and its setup slack from +0.075 to +0.247 ns.

The slow whole-chip run of that layout then passed the bench in every part,
but its judge failed on three setup checks of registers that the core reset
already held cleared, later after the assertion than one core period of
their part:

::

   u_engine0.u_traceback.state[0]   7,367 ps after core_rst_n fell, 6.5 ns part
   u_input_stage.mature_seen        7,843 ps after core_rst_n fell, 7.5 ns part (twice)

The judge had taken a reset's clear as instant. Timed flat with the clear
arcs, the core reset's clear reaches the last engine register 7.59 ns after
the pin at the slow corner and 3.74 ns at the fast one, through the core
synchronizer, 15 buffers of the top's reset tree, an engine's reset stage
and 11 buffers of the engine's tree. A register with an asynchronous reset
now has a window of one core period after that arrival (7.6 ns at the slow
corner, 3.75 ns at the fast one, ``CHIP_CLEAR_DELAY`` in
``checks/checks.mk``), since the reset holds it cleared. Macros and
registers without a reset keep their state across a reset (interface,
section 9.3) and keep the window of one period after the assertion. Judged
again on the same runs, the slow corner passes with 66 violations, 15 under
the first reset and 51 after an assertion, and the fast corner with none
outside the first reset. The judge's fault cases fail as before: a macro's
check 6.8 ns after an assertion in a 6.5 ns part, and, new, a reset
register's check 14.6 ns after one.

5. Interface Statements
=======================

The interface specification, the design plan and the integration notes now
state the outcomes that they had left open, with no change to the design:
the run end by BIST at edge ``m + 1``, a gap on the end edge of a restart or
BIST, the edge at which a starting run takes WINDOW and CLOCK, ``pcs_valid``
after a run end, the edges at which ``ERRORS`` bits are set, ``cfg_in_ready``
and the second response word, the lowest of several response codes, the
BIST outputs and register around a test, the rejoin after ``rx_rst_n``, the
clocks' tolerance of 100 ppm, and the FFE's ``rx_clk`` arrival as a chip
constraint (at most 1.5 ns before and 2.8 ns after the block's count
registers, Integration Notes, section 4.2). Each statement was compared
with the RTL by reading it. None was simulated.

6. Before and After
===================

The table compares release 2.1 (clean run of commit a0f1e7d) with release
2.2, both at 6.5 ns.

=====================================  ======================  ======================
Figure                                 Release 2.1             Release 2.2
=====================================  ======================  ======================
engine power, workload                 21.34 mW                21.41 mW
top power, workload                    100.74 mW               100.65 mW
top's own cells                        15.39 mW                15.01 mW
engine peak over a block period        23.27 mW                23.34 mW
top peak over a block period           109.16 mW               109.10 mW
engine IR drop, VDD / VSS              0.050% / 0.070%         0.050% / 0.067%
top IR drop, VDD / VSS                 0.457% / 0.494%         0.485% / 0.509%
both levels, VDD / VSS                 0.507% / 0.564%         0.535% / 0.576%
both levels at 1.25 x peak             0.679% / 0.754%         0.716% / 0.770%
current density, engine / top          13.5% / 22.2%           13.7% / 18.4%
engine setup, hold                     +0.378, +0.086 ns       +0.352, +0.123 ns
top setup, hold                        +0.004, +0.113 ns       +0.247, +0.112 ns
flat setup, hold                       +0.004, +0.086 ns       +0.247, +0.121 ns
flat insertion, skew                   2.001 ns, 0.278 ns      1.983 ns, 0.286 ns
worst SRAM input hold, flat (fast)     +0.086 ns               +0.123 ns
latest reset clear at an output        not measured            3.912 ns
engine boundary, worst input margin    0.98 ns                 0.886 ns
engine boundary, worst output margin   1.18 ns                 0.377 ns
engine routed utilization              54.18%                  54.31%
engine wire length                     1,368,002 um            1,369,993 um
top wire length                        968,084 um              1,044,200 um
mutants, engine / top                  28/30, 26/30            28/30, 26/30
=====================================  ======================  ======================

The top's drop rose because the output stage now sits on the east edge,
in the channel between the east engines, farthest from the supply taps on
the north and south edges, and the worst place moved there. The engine
boundary's worst output class is now the control output ``sts_overrun``
into ``u_registers.overrun_seen`` at the south end (+0.377 ns in bist,
+0.454 ns in func). The mutant draws leave engine survivors 2 and 7
(control 94 and 98) and top survivors 7, 9, 18 and 23, the last four as in
release 2.1.

7. Open Items
=============

- The top's own cells draw 15.01 mW, over the 13.3 mW of the plan's split.
  Its 831 free-running registers would need enables in the top's RTL.
- Most of release 2.1's engine power gain is in the macros' BIST inputs,
  which the engine bench toggles and the chip's BIST controller holds
  still.
- The core reset's clear reaches the last engine register 7.59 ns after the
  pin at the slow corner, more than one core period, through the core
  synchronizer beside its pin, the top's reset tree, an engine's reset
  stage and the engine's tree. The timed runs' judge now allows a register
  with an asynchronous reset one core period after that arrival (section
  4); macros and registers without a reset keep one period after the
  assertion.
- The model and the chip bench end a run by a restart or BIST before they
  look for a gap at that edge, so they expect no ``ERRORS.GAP`` for a low at
  the run's end edge, which the design and the interface specification
  (section 4.2) count. No case places a loss there.
- On release 2.1's input stage ``startloss`` fails at its first run start;
  the missing gap and the latency of 545 were not reached in simulation
  (section 2.3).
- The input stage's comment on the gap window
  (``rtl/top/tcd_input_stage.sv``) says that a run starts ``G`` edges or
  more after the last low; the design starts it more than ``G`` edges
  after, as the interface specification (section 4.3) says. The comment is
  one edge short and was left as it stands, since the release's RTL is kept
  unchanged.
- The engine boundary's control output class keeps +0.377 ns in bist,
  against +1.189 ns in release 2.1.
- From earlier releases: top mutant 18; the timed runs take the max of each
  SDF triple for hold too and simulate no metastability; DRC without
  density rules and no fill; the release runs leave out the kit's extra DRC
  rules; the top's power and IR are estimates.
