..
   ===========================================================================
   release_2_0.rst -- release 2.0, the 153.8 MHz grade
   ===========================================================================

=====================================
Froe-TCD Release 2.0: Records
=====================================

1. Verdicts
===========

Release 2.0 is release 1.3's function at a core clock of 6.5 ns, the 2 GHz
synthesizer divided by 13, in a new set of base layers on the outlines, pins
and supply taps of release 1.0. It is signed off against the locked limits
of the 153.8 MHz grade, which differ from those of 1.3 only in the
``core_clk`` period (6.5 ns), its setup uncertainty (0.195 ns) and the bound
on crossings and asynchronous inputs (6.5 ns). Both dividers stay
supported, so the part also runs at 7.5 ns.

Release 2.0 is commit 512bb83. Its figures come from one clean
``make signoff`` of that commit in a fresh clone on an empty build folder,
which synthesized and laid out both levels, signed each off with a whole
run, ran the project's own checks, built and checked the hand-off views and
compared both routed levels with the committed base-layer records. The run
took 77 minutes and ended with exit status 0. The release runs
(``signoff run --release``) of both levels followed on the same build, each
with a folder of its own.

====================================  ==============  ==============================================
Run                                   Verdict         Notes
====================================  ==============  ==============================================
tcd_engine, whole run                 SIGNOFF PASS    30 checks passed, figures equal to
                                                      runs/signoff.csv
froe_tcd, whole run                   SIGNOFF PASS    31 checks passed, levels on the engine's PASS
project checks, both levels           all pass        floorplan (utilization 54.25%), scan (21
                                                      chains), four-state reset, flat timing (every
                                                      mode, both corners, and the engine boundary
                                                      table), IR and current density, trunk at
                                                      153.85 MHz, netlist function, antennas, spares
                                                      (all unused), whole-chip netlist at zero delay
                                                      (12 runs in 103 s) and with routed delays at
                                                      the slow (4 runs in 779 s) and fast corner (4
                                                      runs in 725 s)
hand-off views and their checks       all pass        LEF against GDS, outline and pins against
                                                      release 1.0's record at both levels, Liberty
                                                      and SDC of every corner and mode (24)
base-layer comparison                 match           both routed levels equal the committed records
tcd_engine, --release                 SIGNOFF PASS    30 checks passed; the kit's extra DRC rules
                                                      left out above 10,000 cells
froe_tcd, --release                   SIGNOFF PASS    31 checks passed
make classes                          all met         section 4
bench at 7.5 ns                       pass            section 6.4
.ci/run, a clean clone                passed          583 s with an empty HOME, at commit 61d69a5,
                                                      after which only records and documents changed
====================================  ==============  ==============================================

The whole runs and checks printed the lines below.

::

    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults
    TIMED slow PASS
    TIMED fast PASS
    BASE LAYERS MATCH: 62257 instances on 217 rows and 3 off them, as in checks/release_2_0_engine_base_layers.txt
    BASE LAYERS MATCH: 38247 instances on 448 rows and 6 off them, as in checks/release_2_0_top_base_layers.txt
    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

The working build that led to the release gave the same sign-off figures,
flat tables and IR report as the clean run. ``make classes`` (section 4) and
the worst paths of section 5 were read on the working build.

2. What Changed Since 1.3, and Why
==================================

Each change has its reason in a class of the 1.3 speed survey (Froe-TCD
Release 1.3: Records, section 5), a row of the design review or a failing
run of this record. No port's cycle behaviour changes, nor the register map,
``LATENCY``, the dividers or the BIST sequence at the ports. ``REVISION``
reads 0x0300. No timing exception was added: the top keeps its 19 and the
engine its 8.

- **Slicer history (survey class 1, -0.438 ns).** The slicer keeps its own
  copies of ``sample_valid``, ``sample_first`` and the window unit's block
  position flag, one set per pair, loaded from the originals' next states at
  the same edges. The history enable and the seed's zeroing no longer cross
  the die from the input stage.
- **Taps into the slicer (class 2, -0.369 ns, row L1).** The slicer keeps
  its own copy of the taps, loaded from the pending set at every block
  start, the edge at which the window unit loads ``ctl_taps``, and a block's
  first sample takes the pending set directly.
- **R0 into the read side (class 3, -0.315 ns, row L2).** The read side
  takes ``R0`` into ``u_reorder_read.held_start`` on ``rx_clk`` while its
  synchronized run flag is low and holds it while the flag is high. The
  seek is an 8 ns ``rx_clk`` path, and the crossing entries name the new
  register.
- **BIST into the engines (class 4, -0.190 ns, row L3).** The controller's
  outputs pass one stage on the free-running ``core_clk`` with the core
  reset, one copy for each engine and each reorder collar.
- **Gray count (class 5, -0.163 ns).** The synchronized Gray value is
  registered and decoded one edge later. The stamp moves one step (8, 9, 10
  at divider 15 and 2, 3, 4 at divider 13) and takes the sample index with
  it, so ``R0`` keeps its value and the run flag rises one core edge later.
- **Maturity (class 6, -0.120 ns).** The compare is registered and used one
  cycle later.
- **Reorder capture (class 7, -0.028 ns).** The top's placement moves the
  capture registers under the reorder macros' output pins, just outside the
  halo, before legalization (34 to 35 registers in each layout).
- **Output start sum (class 8, -0.021 ns).** The constant part of ``R0``
  (``N + W + LATENCY``) is added at the stamp step.
- **Engine boundary (section 3).** The first 2.0 layout met every clock
  inside both levels, but the new boundary table of the flat run had the
  top's arrivals over the engine's 6.5 ns budgets in four input classes
  (window 0.226, control 0.117, BIST 1.510 and ``core_rst_n`` 0.137 ns over).
  The window unit and the input stage now keep their buses to the engines
  once per engine, each engine's reset leaves from a stage of its own one
  core edge after the top's release (bypassed in test mode), and the BIST
  fail flags are taken beside each engine and collar one edge after they
  are set (the second layout had that output class 0.010 ns over).
- **Constraints.** The engine is laid out again against its budgets at
  6.5 ns, which its constraints derive from the period. The top's scan
  ports keep the tester's 3.0 ns in every mode, the die-edge port budget
  (40% of 6.5 ns, 2.6 ns, failed the sign-off's ``sdc`` check).
- **Cases and whole-chip runs.** Section 6 gives the runs that changed the
  cases' reset timing, the synchronizers' data checks in the SDF and the
  BIST monitor.

3. Engine Boundary
==================

The flat timing (``check-flat-top``) now reports the arrival at every
engine pin class against the engine's own budget, in func and bist at the
slow corner. An input's figure is its arrival at the pin less the engine's
mean clock arrival, which is how the engine's constraints count the top's
share. An output's figure is the time that the top takes after the pin. The
func table of the clean run is given below. Bist gives
the same figures but for the control outputs (1.091 ns, +1.509 ns). The
scan classes are listed and not judged in these
modes, since chain data move only in shift at 40 ns.

================  ==========  ==========  ==========  ==========================================
Class             Figure      Budget      Margin      Pin, from
================  ==========  ==========  ==========  ==========================================
input window      1.686 ns    2.600 ns    +0.914 ns   ``u_engine0/win_data[17]``, window unit
input control     1.517 ns    2.600 ns    +1.083 ns   ``u_engine3/ctl_tail[4]``, window unit
input BIST        1.728 ns    2.600 ns    +0.872 ns   ``u_engine0/mbist_read``, spine stage
input mbist_en    1.255 ns    3.900 ns    +2.645 ns   ``u_engine2/mbist_en``, spine stage
input core_rst_n  1.458 ns    3.250 ns    +1.792 ns   ``u_engine2/core_rst_n``, engine reset stage
input scan        not judged  3.900 ns
output control    1.028 ns    2.600 ns    +1.572 ns   ``u_engine1/sts_overrun``
output decision   0.674 ns    2.600 ns    +1.926 ns   ``u_engine1/dec_valid``
output BIST       0.451 ns    2.600 ns    +2.149 ns   ``u_engine2/mbist_fail[0]``, fail stage
output scan       not judged  3.900 ns
================  ==========  ==========  ==========  ==========================================

The first layout of the top at 6.5 ns gave the table below for the input
classes, before the per-engine registers (section 6.1).

================  ==========  ==========  ==========  ==========================================
Class             Figure      Budget      Margin      Pin, from
================  ==========  ==========  ==========  ==========================================
input window      2.826 ns    2.600 ns    -0.226 ns   ``u_engine1/win_data[3]``, window unit
input control     2.717 ns    2.600 ns    -0.117 ns   ``u_engine0/ctl_tail[3]``, window unit
input BIST        4.110 ns    2.600 ns    -1.510 ns   ``u_engine0/mbist_data``, spine register
input core_rst_n  3.387 ns    3.250 ns    -0.137 ns   ``u_engine0/core_rst_n``, top synchronizer
output BIST       2.724 ns    2.600 ns    -0.124 ns   ``u_engine0/mbist_fail[2]``, controller
================  ==========  ==========  ==========  ==========================================

Both levels' sign-off time the reset and ``mbist_en`` pins with no
exception. The worst figures over func and bist are listed below, slow for
setup and recovery and fast for hold and removal.

===================================  ==============  ==============  ==============
Check                                ``tcd_engine``  ``froe_tcd``    flat
===================================  ==============  ==============  ==============
``core_rst_n`` recovery (setup arc)  +0.643 ns       +2.457 ns       +2.456 ns
``core_rst_n`` removal (hold arc)    +0.132 ns       +0.414 ns       +0.415 ns
``mbist_en`` setup                   +1.309 ns       +3.904 ns       +3.904 ns
``mbist_en`` hold                    +0.161 ns       +0.376 ns       +0.376 ns
===================================  ==============  ==============  ==============

The engine's column is at the pins' budgets. The top's column is its
sign-off against the engine's views, and the flat column the project's flat
timing through the pins, from each engine's reset stage and spine register
to the registers behind the pins.

4. Before and After
===================

The first table gives each class of the 1.3 survey at 6.5 ns and the same
endpoints in 2.0's final layouts at 6.5 ns (``make classes``: flat timing in
func at the slow corner with the sign-off parasitics; bist gives the same).
The 1.3 figures are failing endpoints and worst slack from the survey. The
2.0 figures are failing endpoints, all timed endpoints of the class and
worst slack. The slicer's history is held per pair from 2.0, and the BIST
class counts every path through the engines' BIST input pins.

======================================  ==================  ==========================
Class of the 1.3 survey                 1.3                 2.0
======================================  ==================  ==========================
input stage to slicer history           8, -0.438 ns        0 of 237, +0.096 ns
window unit taps to slicer              3, -0.369 ns        (in the row above)
``R0`` to the read side                 11, -0.315 ns       0 of 33, +0.289 ns
BIST address into an engine             2, -0.190 ns        0 of 156, +2.096 ns
Gray count to binary                    1, -0.163 ns        0 of 48, +0.397 ns
count to ``run_mature``                 1, -0.120 ns        0 of 6, +0.476 ns
reorder capture                         2, -0.028 ns        0 of 128, +0.335 ns
output start sum                        1, -0.021 ns        0 of 48, +0.371 ns
all classes                             29, -0.438 ns       0, +0.096 ns
======================================  ==================  ==========================

The slicer's worst path now starts at the pending taps in the register
unit and runs through the first sample's tap select into the slicer's
feedback, a one-cycle loop by its nature. The read side's paths end on
``rx_clk`` at 8 ns.

The second table compares release 1.3 (clean run of commit e4edf20, at
7.5 ns) with release 2.0 (at 6.5 ns).

================================  ======================  ======================
Figure                            Release 1.3 (7.5 ns)    Release 2.0 (6.5 ns)
================================  ======================  ======================
engine setup, hold                +1.052, +0.069 ns       +0.125, +0.081 ns
top setup, hold                   +0.533, +0.124 ns       +0.097, +0.116 ns
flat setup, hold                  +0.532, +0.076 ns       +0.096, +0.081 ns
flat insertion, skew              2.110 ns, 0.302 ns      2.076 ns, 0.311 ns
engine power at the workload      21.27 mW                24.79 mW
top power at the workload         94.99 mW                113.88 mW
engine IR drop, VDD / VSS         0.061% / 0.054%         0.067% / 0.076%
top IR drop, VDD / VSS            0.442% / 0.477%         0.520% / 0.559%
both levels, VDD / VSS            0.503% / 0.531%         0.587% / 0.635%
current density, engine / top     14.2% / 16.8%           17.6% / 26.3%
engine synthesized cells          19,610                  19,446
top synthesized cells             4,250                   5,297
cells of both levels, placed      80,343                  80,934
engine routed utilization         54.31%                  54.25%
engine wire length                1,345,204 um            1,353,957 um
top wire length                   743,508 um              963,489 um
================================  ======================  ======================

Power scales with the core clock as the plan expects (about 109 mW), and
the top adds its per-engine registers. The top's wire grows by the copies'
paths from the window unit and the spine to each engine. The IR drop of
both levels (0.64% on VSS) is as the plan gives for 6.5 ns, and the top's
taps carry 9.36 to 9.68 mA each.

5. Worst Paths
==============

The engine's worst path is a feedback path of the branch unit, from the
add-compare-select unit's history to the cancellation stage, in func and
bist at the slow corner. A hold buffer that the routed engine's repair
placed on it for the fast corner takes 0.750 ns of it.

::

    Startpoint: u_acs_unit.history[177]$_DFF_P_
    Endpoint: u_branch_unit.feedback_free[248]$_DFF_P_
         1.2702 ^ u_acs_unit.history[177]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1.7423 v u_acs_unit.history[177]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         2.8541 ^ hold4115/X (sg13g2_dlygate4sd3_1)
         6.9630 ^ u_branch_unit.feedback_free[248]$_DFF_P_/D (sg13g2_sdfrbpq_1)
         0.1245   slack (MET)

The top's worst path runs from a pending tap register to the slicer's
history of pair 0, through the tap select of a block's first sample and the
slicer's sum, in func and bist at the slow corner.

::

    Startpoint: u_registers.pending_taps[9]$_DFF_PN0_
    Endpoint: u_slicer.gen_pair[0].pair_store[0]$_DFFE_PN0P_
         1.9547 ^ u_registers.pending_taps[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2.5132 v u_registers.pending_taps[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         4.0858 ^ u_slicer._1002_/Y (sg13g2_a22oi_1)
         7.7162 ^ u_slicer.gen_pair[0].pair_store[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
         7.8130   data required time
         0.0968   slack (MET)

6. Runs That Decided, Failed or Went Unchecked
==============================================

6.1 The engine boundary in the first layouts
--------------------------------------------

The first 2.0 layouts, with the survey's fixes alone, met every clock of
both levels at 6.5 ns in sign-off's slack check (engine +0.125 ns, top
+0.274 ns), and the flat run passed on slack (setup +0.124 ns, hold
+0.283 ns at the slow corner). Its new boundary
table failed, with the top's arrivals over the engine's budgets in four
input classes and two output classes (section 3).

::

    FLAT FAIL: func slow: input class window at 2.826 ns over its budget of 2.600 ns (u_engine1/win_data[3]), input class control at 2.717 ns over its budget of 2.600 ns (u_engine0/ctl_tail[3]), input class bist at 4.110 ns over its budget of 2.600 ns (u_engine0/mbist_data), input class core_rst_n at 3.387 ns over its budget of 3.250 ns (u_engine0/core_rst_n), output class bist at 2.724 ns over its budget of 2.600 ns (u_engine0/mbist_fail[2]), output class scan at 4.237 ns over its budget of 3.900 ns (u_engine0/scan_out[0])

Each bus to the engines left one register in the window unit and crossed
the die to all four engines, and the engine's reset left the top's
synchronizer through the whole reset tree. The BIST data came from one
spine register through a fanout tree of six buffers and a hold buffer
(0.25 ns at the fast corner) to 4 engines and 2 collars. The engines'
internal margin covered the excess, so the flat slack was met, but the
engine's own sign-off had not timed those arrivals. The window unit and the
input stage now keep their buses once per engine, the spine stage has one
copy for each engine and collar, and each engine's reset leaves a stage of
its own (specification, sections 2.2 and 4.3). The second layout then
passed every input class and failed the BIST output class by 0.010 ns
(``u_engine1/mbist_fail[2]`` into the controller's ``failed``), which the
fail flags' own stage removed. The scan classes were taken out of the
judgement in func and bist, since chain data move only in shift, where both
levels' sign-off time them at 40 ns.

6.2 Sign-off runs that failed
-----------------------------

- The engine's first whole run at 6.5 ns failed ``coverage`` and
  ``mutants``, whose chip-bench runs in the engine's configuration still
  expected ``REVISION`` 0x0200, and ``record``, as expected of new figures.
- The top's first whole run failed ``sdc``: its scan ports took 40% of the
  period, 2.6 ns at 6.5 ns, where the die-edge port budget is 3.0 ns. The
  scan ports now keep 3.0 ns in every mode.
- The top's runs on a build whose engine report was older than the RTL
  failed ``levels`` only.

6.3 Whole-chip runs with routed delays
--------------------------------------

The timed runs now cover the slow and the fast corner at 6.5 ns, in place
of the typical corner. Tried on release 1.3's layouts first, they missed at
both corners in the run at both dividers, for reasons of the bench's timing.
At the slow corner ``rx_rst_n`` reaches ``pcs_valid`` in 3.9 ns, and a case
asserted it 3.2 ns before the edge at which the bench expects the output
low. At the fast corner a memory's setup check failed 0.95 ns after the
bench dropped both resets at the end of a part.

::

    BENCH FAIL: resets at divider 13: pcs_valid high at rx edge 665 during rx reset

The case generator now asserts each reset at least 4.5 ns before the next
edge of both clocks, the rule of interface section 6.4, and the judge lists
a timing check within one core period after a reset assertion as a
transient of the clear. On 2.0's layouts two more misses followed.

- At the fast corner the resets part lost its decisions from rx edge 3021.
  A data check of a Gray-count synchronizer's first stage had made that
  flop unknown, the unknown passed the decode into ``mature_seen`` and
  ``run_mature``, which held it, and the read side's ``running`` and
  ``tag_fault`` then went unknown. A real flop settles to one of the two
  values, and the count is then one of two neighbours, both far inside the
  maturity window. The top's SDF now leaves out the data checks of its 24
  synchronizer first stages (``checks/sdf_sync_checks.py``), and the same
  run passed with no other violation.
- At the slow corner the faults run counted 0 of 6 failing BIST tests,
  while the bench passed. The monitor read ``mbist_fail`` at the falling
  edge, 3.25 ns after the rising one, and the pins settle about 3.6 ns
  after it at that corner. The monitor now reads them at the next rising
  edge.

In the clean run both corners pass. The table gives the timing-check
violations of each run and the class that excuses them; none falls on a
synchronizer's first stage or outside the classes.

====================================  ============================  ============================
Run                                   Slow corner                   Fast corner
====================================  ============================  ============================
workload (divider 13)                 pass, 20 under first reset    pass, none
bist                                  pass, 12 under first reset    pass, none
faults (6 of 6 BIST tests fail)       pass, 41 under first reset    pass, 1 under first reset
both dividers, five cases each        pass, 20 under first reset,   pass, 1 after an assertion
                                      54 after an assertion
====================================  ============================  ============================

The 54 transients at the slow corner follow the core reset's assertions in
the resets case, 3.8 to 7.0 ns after it, in the engines, whose clear passes
the top's reset tree, the engine's reset stage and the engine's own tree
before their registers fall. Thirteen of them, on engine 2's memories, lie
6.6 to 7.0 ns after an assertion in a part at 6.5 ns, inside the window of
7.5 ns that the run's slowest part sets.

6.4 The bench at 7.5 ns
-----------------------

The locked bench passed once with ``design.json`` and the engine's design
description at a ``core_clk`` of 7.5 ns, on a copy of commit 512bb83's
tree, with ``signoff run --only design,bench`` at each level. The release
stays at 6.5 ns.

::

    PASS  bench        16 of 16 items passed, 19 s       (froe_tcd)
    figures: bench_throughput_pct=100 bench_latency_max_cycles=544 bench_latency_spread_cycles=0
    PASS  bench        13 of 13 items passed, 18 s       (tcd_engine)

6.5 Release 1.3 against the new lock
------------------------------------

Release 1.3 builds from commit e4edf20 as before. Its comparison with the
locked limits now fails, because both limits files moved to 6.5 ns.

::

    fail files: 2 of 25 locked files are missing or changed: signoff/froe_tcd.limits.toml, signoff/tcd_engine.limits.toml
    LOCK FAIL

6.6 Unchecked and open
----------------------

- Mutant 18 of the top's draw (the ``mbist_en`` synchronizer's first stage
  without reset) survives: it shows only as a BIST start one edge earlier
  when ``mbist_en`` is high at the reset release, and the interface gives
  the BIST timing to 3,000 cycles, not to the cycle. The top's other
  survivors (7, 9 and 23) and the engine's two are those of release 1.3. No
  mutant survives one of 2.0's changes.
- The timed runs take the max value of each SDF triple, for hold too, and
  simulate no metastability: a synchronizer's first stage takes the old or
  the new value. The excused transients after a reset assertion are judged
  by time alone, not by clock domain.
- The time base's sampling step rests on the specification's derivation
  (section 4.2) and on the 2.0 ns bound of the count's path. The bench
  can't see a sample edge that is valid in zero delay but too close to a
  receive edge.
- DRC ran without density rules and the block has no metal fill. The
  release runs left out the kit's extra DRC rules, as sign-off does above
  10,000 cells.
- The top's power and IR figures rest on the engine abstract and the SRAM
  models' single power figure, so they are estimates.
- ``make survey`` was not run at another grade. The memories' read access,
  about 5.2 ns at the slow corner, leaves 2 GHz divided by 12 out of reach.
