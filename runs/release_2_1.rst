..
   ===========================================================================
   release_2_1.rst -- release 2.1, power recovery at the 153.8 MHz grade
   ===========================================================================

=====================================
Froe-TCD Release 2.1: Records
=====================================

1. Verdicts
===========

Release 2.1 is release 2.0's function at the same clocks, with the
workload's power at least 10% under 2.0's at each level, in a new set of
base layers on the outlines, pins and supply taps of release 1.0. It is
signed off against the locked limits of the 153.8 MHz grade with their new
goals on ``power_mw``: at most 22.3 mW for the engine and 102.5 mW for the
top. Nothing else in the limits changed. The workload runs, their plusargs
and the power settings (typical corner, activity from the workload run
without cell delays, port loads, extracted parasitics) are those of 2.0, so
the figures compare.

Release 2.1 is commit a0f1e7d. Its figures come from one clean
``make signoff`` in a fresh clone on an empty build folder, which
synthesized and laid out both levels, signed each off with a whole run, ran
the project's own checks, built and checked the hand-off views and compared
both routed levels with the committed base-layer records. The clone was
made at commit 8f663e2. The two commits after it up to a0f1e7d change only
records: 8956554 adds the top's rows of ``runs/signoff.csv``, whose power
row the clone took, written on the clean build, before the top's whole run
compared its figures, and a0f1e7d writes the top's base-layer record again.
No input of a build stage differs. The run took 79 minutes and ended with
exit status 2. Everything passed except the comparison of the top with its
base-layer record, which had been written from the layout with the top tree
that was taken back (section 6.3). With the record of a0f1e7d,
``make check-base-layers`` on the same clean build matched at both levels.
The release runs (``signoff run --release``) of both levels ran on that
build, each with a folder of its own. No second clean run was made.

====================================  ==============  ==============================================
Run                                   Verdict         Notes
====================================  ==============  ==============================================
tcd_engine, whole run                 SIGNOFF PASS    30 checks passed, power 21.34 mW against the
                                                      goal of 22.3 mW
froe_tcd, whole run                   SIGNOFF PASS    31 checks passed, power 100.74 mW against the
                                                      goal of 102.5 mW
project checks, both levels           all pass        floorplan (utilization 54.18%), scan (21
                                                      chains), four-state reset, flat timing (every
                                                      mode, both corners, and the engine boundary
                                                      table), peak power, IR and current density,
                                                      trunk, netlist function, antennas, spares (all
                                                      unused), power breakdown, whole-chip netlist
                                                      at zero delay and with routed delays at the
                                                      slow (4 runs in 884 s) and fast corner (4 runs
                                                      in 831 s)
hand-off views and their checks       all pass        LEF against GDS, outline and pins against
                                                      release 1.0's record at both levels, Liberty
                                                      and SDC of every corner and mode (24)
base-layer comparison                 match           engine in the run; top after its record was
                                                      written again (a0f1e7d), on the same build
tcd_engine, --release                 SIGNOFF PASS    30 checks passed; the kit's extra DRC rules
                                                      left out above 10,000 cells
froe_tcd, --release                   SIGNOFF PASS    31 checks passed
release 2.0 against the new lock      LOCK FAIL       ``signoff lock`` in a worktree of 512bb83: both
                                                      limits files differ
.ci/run, a clean clone                passed          411 s with an empty HOME, at commit b8ca680,
                                                      after which only documents changed
====================================  ==============  ==============================================

The whole runs and checks printed the lines below.

::

    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults
    TIMED slow PASS
    TIMED fast PASS
    BASE LAYERS MATCH: 62502 instances on 217 rows and 3 off them, as in checks/release_2_1_engine_base_layers.txt
    BASE LAYERS DIFFER: 331 of 448 rows, 0 of 6 instances off the rows and 0 header lines differ from checks/release_2_1_top_base_layers.txt
    BASE LAYERS MATCH: 38179 instances on 448 rows and 6 off them, as in checks/release_2_1_top_base_layers.txt   (record of a0f1e7d)
    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

2. Power Breakdown
==================

The breakdown comes from the sign-off ``power`` check of each level: its
figures and its table of every instance's power at the workload, split by
``checks/power_breakdown.py`` (``make power-breakdown``). The register
clock-pin class is an estimate from the Liberty energy of each flop's clock
pin at the run's clock slew. The rest of each register's power is its data
class. Each table sums to the run's figure. The 2.0 columns are from the
clean run of commit 512bb83, and the 2.1 columns from the run of section 1.

2.1 By cell class
-----------------

The engine's classes are given below in mW.

===============================  ==========  ==========  ==========
Class (engine)                   2.0         2.1         Change
===============================  ==========  ==========  ==========
macros                           8.812       6.076       -2.736
combinational logic              4.199       4.182       -0.017
register data                    3.887       3.677       -0.210
register clock pins              3.142       3.188       +0.046
clock tree buffers and wire      2.597       2.442       -0.155
repair buffers                   1.143       0.966       -0.177
port buffers                     0.538       0.428       -0.110
hold delay cells                 0.273       0.181       -0.092
tie and spare cells              0.138       0.135       -0.003
clock gates                      0.064       0.063       -0.001
total                            24.795      21.338      -3.457
===============================  ==========  ==========  ==========

The top's classes are given below in mW. Each engine counts with the
figure of its own run, as sign-off counts it.

===============================  ==========  ==========  ==========
Class (top)                      2.0         2.1         Change
===============================  ==========  ==========  ==========
four engines                     99.160      85.360      -13.800
register clock pins              5.301       5.299       -0.002
clock tree buffers and wire      3.905       4.553       +0.648
register data                    2.186       2.203       +0.017
macros                           1.547       1.547       0.000
repair buffers                   0.847       0.831       -0.016
combinational logic              0.788       0.790       +0.002
hold delay cells                 0.038       0.071       +0.033
tie and spare cells              0.052       0.052       0.000
clock gates and port buffers     0.040       0.041       +0.001
total                            113.864     100.748     -13.116
===============================  ==========  ==========  ==========

The top's total here holds each engine at the rounded 21.34 mW of the
power check's note. The run's own figure is 100.74 mW.

2.2 By unit
-----------

The engine's units are given below in mW. The cells outside any unit are
grouped by kind.

===============================  ==========  ==========  ==========
Unit (engine)                    2.0         2.1         Change
===============================  ==========  ==========  ==========
``u_survivor_store``             8.433       5.999       -2.434
``u_branch_unit``                4.861       4.877       +0.016
``u_acs_unit``                   3.233       3.205       -0.028
clock tree (outside units)       2.597       2.442       -0.155
``u_sample_ram``                 1.752       1.284       -0.468
``u_control``                    1.228       1.217       -0.011
repair buffers                   1.143       0.966       -0.177
port buffers                     0.538       0.428       -0.110
``u_traceback``                  0.436       0.437       +0.001
hold cells                       0.273       0.181       -0.092
spares and others                0.299       0.302       +0.003
===============================  ==========  ==========  ==========

At the top, beside the four engines, the largest units are the window
unit (2.337 mW in 2.0, 2.339 mW in 2.1), the input stage (1.494, 1.479),
the reorder write side (1.000, 1.021) and the two reorder macros with their
collars (0.923 and 0.897, 0.921 and 0.901). The clock tree outside the units
rose from 3.905 to 4.553 mW (section 6.5). The top's 831 registers on the
free-running ``core_clk`` draw 6.47 mW of its 15.39 mW, and their tree
3.87 mW.

2.3 By clock gate
-----------------

Each gate's enabled fraction is the static probability of its enable pin
at the workload, which equals its gated clock's rate over the core clock's.
The engine's gates are given below with the power of their subtrees and
registers in 2.1.

=================================================  ========  =========  ========
Gate or root (engine)                              Enabled   Registers  mW
=================================================  ========  =========  ========
``core_clk``, free-running                         1         242        3.125
``u_branch_unit.u_gate_slice``                     0.309     352        1.678
``u_acs_unit.u_gate_recursion``                    0.312     288        1.477
``u_branch_unit.u_gate_cancel``                    0.309     256        1.328
``u_acs_unit.u_gate_prepare``                      0.309     120        0.578
``u_survivor_store.u_survivor1.u_gate_capture``    0.271     64         0.308
``u_survivor_store.u_survivor0.u_gate_capture``    0.271     64         0.294
``u_control.u_gate_config``                        0.001     88         0.294
``u_control.u_gate_input``                         0.307     32         0.231
``u_sample_ram.u_gate_capture_b``                  0.309     32         0.161
``u_traceback.u_gate_search``                      0.007     71         0.017
``u_sample_ram.u_gate_capture_a``                  0         32         0.006
three BIST gates                                   0         0          0.006
=================================================  ========  =========  ========

The four forward gates open in the stage cycles of the forward pass alone,
one cycle in three while it runs, so they are shut through every idle
window already. At the top, the taps, shadow, pending and BIST gates open
in under 0.5% of cycles, and the reorder macros' capture gates on
``rx_clk`` in 43%.

2.4 Macro accesses
------------------

The engine bench's workload holds 24 blocks of 128 symbols (``W`` = 16,
``T`` = 16). The accesses per block that the function needs are 128 sample
writes and 128 sample reads (every symbol of the block is read by the
forward pass), 112 survivor writes (every symbol but the ``W`` warm-up
ones) and 112 survivor reads (``T + 96``) in each survivor macro.

===================================  ===============  ===============  ===========
Macro, port                          2.0 per block    2.1 per block    Needed
===================================  ===============  ===============  ===========
sample buffer, A (write)             128              128              128
sample buffer, B (read)              128              128              128
survivor macro 0, writes and reads   128 + 112        112 + 112        112 + 112
survivor macro 1, writes and reads   128 + 112        112 + 112        112 + 112
===================================  ===============  ===============  ===========

The macros' BIST address and data inputs toggled in 2.0 at 615 million
times a second on each address bus, and at 2,448 and 4,896 million times a
second on the sample buffer's and each survivor macro's data bus, with
``mbist_en`` low. The engine bench drives the BIST pins at random outside
BIST, and the collars took them at every edge. Those inputs draw energy at
every toggle whether or not the BIST port is selected. In 2.1 they stand
still outside BIST. At the top, where the BIST controller holds the spine
still outside BIST, the reorder macros' BIST pins do not toggle in either
release. The macros' power fell from 8.81 to 6.08 mW: the survivor macros
from 3.71 to 2.55 mW each, about 1.6 mW of the two together from the BIST
inputs and 0.7 mW from the warm-up writes, and the sample buffer from 1.39
to 0.97 mW, all from its BIST inputs. The 2.12 mW of the BIST inputs was
first estimated on 2.0's layout, by a copy of the power check's script run with those
pins' toggles set to zero.

2.5 Idle windows
----------------

Each unit's idle window comes from the engine's block timing
(specification, sections 4.5 and 5.2), with ``f`` the edge that takes a
block's ``win_first``. A block of ``L`` = 128 symbols holds the forward
units from ``f`` to ``f + 387``, and the engine's next block comes 472.6
cycles later at 6.5 ns (409.6 at 7.5 ns).

==============================  =============================  ==========  ==========
Unit                            Busy                           Idle 6.5    Idle 7.5
==============================  =============================  ==========  ==========
branch and ACS units,           ``f`` to ``f + 387``, one      18%         5%
sample buffer reads             cycle in three per stage
survivor writes                 ``f + 5 + 3W`` to ``f + 386``  30%         19%
traceback and survivor reads    ``f + 387`` to the last read,  74%         62%
                                ``f + 509`` (6.5 ns) or
                                ``f + 541`` (7.5 ns)
best-state search               ``f + 387`` to ``f + 389``     99%         99%
control counters                every cycle                    none        none
==============================  =============================  ==========  ==========

No cycle has the whole engine idle, and every unit that idles in these
windows is behind a gate whose enable is its own stage or access token.
A gate on the block rhythm would add nothing to the forward gates and
would stop the traceback, so none was added.

3. What Changed Since 2.0, and Why
==================================

Each change has its reason in a line of the breakdown, a row of the
design review or a failing run of this record. No port's cycle behaviour
changes, nor the register map, ``LATENCY`` (544), the dividers or the BIST
sequence at the ports. ``REVISION`` reads 0x0400. No timing exception was
added: the top keeps its 19 and the engine its 8.

- **Macro BIST inputs (engine macros, 2.12 mW on 2.0's layout).** The
  collars take the BIST address and data only at edges with the engine's
  registered mode high, and hold them otherwise. The spine stage, the fail-flag registers
  and the collars stay on the free-running ``core_clk`` (row N1).
  Specification, section 6, derives the loads against the BIST sequence.
- **Warm-up survivor writes (engine macros, about 0.7 mW).** The survivor
  macros are not selected for the ``W`` warm-up symbols' writes, whose
  words the traceback never reads. Those cycles keep the forward pass's slot,
  so the traceback's reads keep their cycles (specification, section 4.5).
- **Macro strobes without reset (failing run, section 6.2).** The
  registers that drive the macros' function ports lose their asynchronous
  reset and fall through ``run`` at the first edge after a reset, so a
  reset no longer moves a macro pin inside the window of the access just
  taken (specification, section 4.5; interface, section 9.3).
- **Outline from the record.** The engine's floorplan takes its die from
  release 1.0's outline record. The new netlist's area estimate had grown
  the die by one row, which the top's router could not meet at the engine
  pins (section 6.1).
- **Checks.** The peak power over one block period (``make peak-engine
  peak-top``) sets the IR and current-density check's scale (row N5), the
  breakdown is a check of its own, and the timed runs' judge excuses reset
  transients within the period of the part's own core clock.

The mutant draws before and after each RTL change (row N2) are given
below. The top's RTL changed only in ``REVISION``, and every engine change
was drawn at both levels before it was adopted.

===========================  =====================  =====================
Draw                         2.0                    2.1
===========================  =====================  =====================
engine, all modules          28 of 30 (2, 7)        28 of 30 (2, 7)
engine, control              17 of 20 (93, 96,      18 of 20 (94, 98)
                             113)
top, all modules             26 of 30 (7, 9, 18,    26 of 30 (7, 9, 18,
                             23)                    23)
top, control                 20 of 20               20 of 20
===========================  =====================  =====================

The engine's survivors are the same cases in both releases: the sample
buffer's ``read_done`` stuck at 1, a BIST gate's test enable tied to 0,
``block_start`` stuck at 0 in the half state and the stage tokens without
reset. One of the control survivors of 2.0 (``stage2_token`` without
reset) was not drawn in 2.1. Four of the new enables' mutants were set
aside by rule, since they change only a macro's idle pins, among them the
collar enable stuck at 1.

4. Before and After
===================

The table compares release 2.0 (clean run of commit 512bb83) with release
2.1, both at 6.5 ns.

=====================================  ======================  ======================
Figure                                 Release 2.0             Release 2.1
=====================================  ======================  ======================
engine power, workload                 24.79 mW                21.34 mW (-13.9%)
top power, workload                    113.88 mW               100.74 mW (-11.5%)
top's own cells                        14.72 mW                15.39 mW
engine peak over a block period        26.82 mW (1.072)        23.27 mW (1.079)
top peak over a block period           122.66 mW               109.16 mW (1.071)
engine IR drop, VDD / VSS              0.067% / 0.076%         0.050% / 0.070%
top IR drop, VDD / VSS                 0.520% / 0.559%         0.457% / 0.494%
both levels, VDD / VSS                 0.587% / 0.635%         0.507% / 0.564%
both levels at 1.25 x peak             0.734% / 0.794%         0.679% / 0.754%
current density, engine / top          17.6% / 26.3%           13.5% / 22.2%
same at 1.25 x peak                    22.0% / 32.8%           18.3% / 29.7%
engine setup, hold                     +0.125, +0.081 ns       +0.378, +0.086 ns
top setup, hold                        +0.097, +0.116 ns       +0.004, +0.113 ns
flat setup, hold                       +0.096, +0.081 ns       +0.004, +0.086 ns
flat insertion, skew                   2.076 ns, 0.311 ns      2.001 ns, 0.278 ns
engine tree skew (sign-off)            0.098 ns                0.132 ns
engine synthesized cells               19,446                  19,419
top synthesized cells                  5,297                   5,297
engine placed cells                    22,498                  22,472
engine routed utilization              54.25%                  54.18%
engine wire length                     1,353,957 um            1,368,002 um
top wire length                        963,489 um              968,084 um
=====================================  ======================  ======================

The current-density figures are the worst wire at the workload, a Metal1
rail in both levels' cells. The 2.0 column's figures at 1.25 times peak are
2.0's average times 1.25, as the check then took them. The 2.1 peaks come
from 82 windows of the engine's run and 48 of the top's, each 3,072 ns long
and 768 ns apart. The top's peak is its own cells' highest window plus four
times the engine's peak. Even the engine's peak, 23.27 mW, lies under 2.0's
average.

The engine boundary of the flat run (``check-flat-top``, func at the slow
corner, against the engine's budgets) is given below with 2.0's margins.
Bist gives the same figures but for the control outputs (1.411 ns, margin
+1.189 ns).

================  ==========  ==========  ==========  ==========  ==========================================
Class             Figure      Budget      Margin      2.0 margin  Pin, from
================  ==========  ==========  ==========  ==========  ==========================================
input window      1.295 ns    2.600 ns    +1.305 ns   +0.914 ns   ``u_engine2/win_data[19]``, window unit
input control     1.612 ns    2.600 ns    +0.988 ns   +1.083 ns   ``u_engine0/ctl_taps[29]``, window unit
input BIST        1.377 ns    2.600 ns    +1.223 ns   +0.872 ns   ``u_engine3/mbist_addr[4]``, spine stage
input mbist_en    1.364 ns    3.900 ns    +2.536 ns   +2.645 ns   ``u_engine3/mbist_en``, spine stage
input core_rst_n  1.283 ns    3.250 ns    +1.967 ns   +1.792 ns   ``u_engine2/core_rst_n``, engine reset stage
output control    1.317 ns    2.600 ns    +1.283 ns   +1.572 ns   ``u_engine0/sts_overrun``
output decision   1.087 ns    2.600 ns    +1.513 ns   +1.926 ns   ``u_engine2/dec_last``
output BIST       0.626 ns    2.600 ns    +1.974 ns   +2.149 ns   ``u_engine0/mbist_fail[0]``, fail stage
================  ==========  ==========  ==========  ==========  ==========================================

The flat worst setup path is the top's own ``rx_clk`` path of section 5,
and the flat hold is on an engine's survivor macro input.

5. Worst Paths and the Hold Cells
=================================

The engine's worst path is a branch unit path from the stage 1 feedback
register to the branch metrics, in func and bist at the slow corner, with
no delay cell on it.

::

    Startpoint: u_branch_unit.feedback_free[209]$_DFF_P_
    Endpoint: u_branch_unit.branch_metric[194]$_DFF_P_
         1.2055 ^ u_branch_unit.feedback_free[209]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1.8424 v u_branch_unit.feedback_free[209]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         6.6503 v u_branch_unit.branch_metric[194]$_DFF_P_/D (sg13g2_sdfrbpq_1)
         7.0280   data required time
         0.3776   slack (MET)

The top's worst path is on ``rx_clk`` (8 ns), from the receive count into
the read side's slot index, in func and bist at the slow corner. Its
capture register is clocked 0.176 ns before its launch register by the
top's receive tree, and the path had +0.289 ns in 2.0. Four more read-side
endpoints lie under +0.07 ns. The output start sum, 2.0's class 8, has
+0.203 ns (+0.371 ns in 2.0).

::

    Startpoint: u_rx_count.rx_count[1]$_DFF_PN0_
    Endpoint: u_reorder_read.index[3]$_DFFE_PN0P_
         1.5812 ^ u_rx_count.rx_count[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         1.9758 v u_rx_count.rx_count[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8.9779 v u_reorder_read.index[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)
         9.4054 ^ u_reorder_read.index[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
         8.9820   data required time
         0.0041   slack (MET)

In 2.0 the engine's worst path ran from a stage 3 history register to the
stage 1 feedback and carried a 0.750 ns hold cell (``hold4115``). That
cell was put in for the survivor macro's ``A_DIN[59]``, which asks 0.371 ns
of hold at the fast corner, on the history net ahead of its fork into the
feedback. The fast-corner skew on that hold path was small: the macro's
clock came 0.016 ns after the history register's. The hold need was the
macro's own hold time, and the repair placed its delay where it also
slowed the setup-critical branch. Clocking the memories one tree stage
early, so that the macros would take hold from skew instead of delay, was
tried on a full engine layout. It raised the engine's tree skew from 0.107
to 0.297 ns, against the engine's share of 0.3 ns, and left 213 delay cells
after routing against 200 without it, so it was not adopted. In 2.1 no
delay cell lies on the worst path to any of the 256 stage 1 feedback
registers (8 of them had one in 2.0), and the loop's worst path has
+0.408 ns at the slow corner. The engine's reset removal at its pin, the other branch of row N4, has
+0.105 ns at the fast corner (``u_control.warmup_half[0]``), against
+0.132 ns in 2.0, with the tree options unchanged.

6. Runs That Decided, Failed or Went Unchecked
==============================================

6.1 The outline
---------------

The first top layout on the 2.1 engine ended routing with 9,032
violations, all cut shorts on TopVia1 along the engine's pin columns. The
engine's floorplan had sized its die from the netlist's area, and the new
netlist's estimate gave 1326.24 x 831.60 um, one row more than release
1.0's 1320.00 x 827.82 um. The floorplan now takes the die from the outline
record, and the routed utilization stays inside the check's band.

6.2 Timed runs and memory checks after a reset
----------------------------------------------

The judge of the timed whole-chip runs now excuses a violation after a
reset assertion only within one core period of the part in which it falls.
Judged so, release 2.0's clean run fails at the slow corner on 13 setup
checks of engine 2's macros, 6.6 to 7.0 ns after a core reset assertion in
a 6.5 ns part (fast corner: pass). The table gives them, each from the
resets part at divider 13, with its limit from the engine's SDF.

===================================  ===================  ========  ==================  ==========
Macro of engine 2                    Pin and check        Count     After the edge      Hold limit
===================================  ===================  ========  ==================  ==========
survivor macro 0                     ``A_WEN`` falls      2         0.284 ns            0.307 ns
survivor macro 1                     ``A_MEN`` falls      2         0.278 ns            0.315 ns
survivor macro 1                     ``A_WEN`` falls      2         0.265 ns            0.319 ns
survivor macro 1                     ``A_ADDR[4]`` falls  1         0.661 ns            0.718 ns
sample buffer                        ``A_ADDR[1]`` falls  3         0.514 ns            0.615 ns
sample buffer                        ``A_ADDR[2]`` falls  3         0.527 ns            0.583 ns
===================================  ===================  ========  ==================  ==========

Each pin changed inside the hold window of the first ``A_CLK`` edge after
the assertion, because the engine's clear reached the registers that drive
those pins just after that edge. A falling ``A_WEN`` or ``A_MEN`` of a
survivor macro means that a write was set up at that edge, and such a write
cut short has no defined outcome in silicon: it may complete, be lost, be
partial or land on a word whose address mixes old and cleared bits. The
kit's model only reports the check. The interface (section 9.3) promises
that the macros keep their contents across a core reset, and that promise
did not hold for the word of such a write. The decoding did not depend on
it, since every run rewrites each word before it reads it.

In 2.1 those registers have no reset and fall through ``run`` at the first
edge after the reset reaches it, so the pins change only at an edge. The
specification (section 4.5) and the interface (section 9.3) say so. The
timed runs of 2.1 give the results below.

=====================================  ============================  ============================
Run                                    Slow corner                   Fast corner
=====================================  ============================  ============================
workload (divider 13)                  pass, 25 under first reset    pass, none
bist                                   pass, 18 under first reset    pass, none
faults (6 of 6 BIST tests fail)        pass, 52 under first reset    pass, 1 under first reset
both dividers, five cases each         pass, 25 under first reset,   pass, none
                                       24 after an assertion
=====================================  ============================  ============================

The 24 transients at the slow corner lie 3.5 to 6.2 ns after a core reset
assertion, each inside its part's 6.5 ns window, and none is on a macro
pin. The runs took 884 s at the slow corner and 831 s at the fast one.

::

    TIMED slow PASS
    TIMED fast PASS

6.3 The top's tree without drive-16 cells
-----------------------------------------

The top's tree drew 3.9 of the top's own 14.7 mW in 2.0, the largest line
of its own, so a tree without drive-16 cells was tried: 2.9 against 3.4 mW
at the clock stage, with the gated branches within 0.2 ns of the engines.
The whole layout passed sign-off at 99.61 mW (top's own cells 14.26 mW),
with the top's tree skew doubled (0.190 to 0.377 ns) and the output start
sum at +0.096 ns in place of +0.371 ns. The timed run at the slow corner
then failed in its resets part:

::

    BENCH FAIL: resets at divider 13: cfg_in_ready 1, cfg_out_valid 0 at core edge 1033 during core reset

The core reset's clear reached ``cfg_in_ready`` 5.33 ns after the pin at
the slow corner, against 3.81 ns in 2.0, through 8 buffers ahead of the
reset synchronizer and 14 behind it, where 2.0 had 4 and 6. The cases
assert a reset at least 4.5 ns before the next edge (interface, section 6.4),
so the output was still high at that edge. The reset's clear path to the
outputs is not timed by sign-off, and its buffers come out of the repair of
each layout. The top's tree options went back to 2.0's, which the goal
allows, since the engines' savings alone bring the top under it. With them
the clear reaches ``cfg_in_ready`` 4.12 ns after the pin at the slow
corner, through 15 buffers.

6.4 Sign-off runs that failed
-----------------------------

- The first whole runs of both levels failed ``record`` alone (and the
  top ``levels``, on the engine's verdict), as expected of new figures.
  Whole runs with ``--record`` wrote ``runs/signoff.csv`` again.

6.5 What went unchecked or stays open
-------------------------------------

- The top's own share is 15.39 mW, 0.67 mW more than 2.0's 14.72 mW and
  2.09 mW over the 13.3 mW that the plan's split gives it; the locked goal
  is on the top's total, which is met by 1.76 mW. With 2.0's options the
  tree builder made the top's tree of 212 drive-8 and 37 drive-16 buffers
  for 135 leaves (150, 22 and 123 in 2.0), whose cells draw 3.93 mW
  against 3.31 mW. The top's 831 registers on the free-running ``core_clk`` draw
  about 6.4 mW, and only enables in the top's RTL would lower that, which
  row N2 kept for a later release.
- The top's setup slack is +0.004 ns, on ``rx_clk`` into the read side
  (section 5). The core reset's clear to the outputs is not timed by
  sign-off. It reaches ``cfg_in_ready`` 4.12 ns after the pin at the slow
  corner, 0.38 ns inside the 4.5 ns that the cases leave before the next
  edge.
- Most of the engine's gain (2.12 of 3.46 mW) is in the macros' BIST
  inputs, which the engine bench drives at random outside BIST. In the
  chip the BIST controller holds them still outside BIST, so the chip's
  own draw falls less than the top's figure, which counts each engine with
  its own bench run.
- The timed runs still judge reset transients by time alone. Six memory
  setup checks at the slow corner in 2.0's logs fell inside the 6.5 ns
  window and were excused.
- The reorder macros at the top keep the asynchronous clear on their write
  strobes, since the top's RTL was not changed; no timed run showed a check
  on them after a reset.
- Top mutant 18 (the ``mbist_en`` synchronizer's first stage without
  reset) survives, as in 2.0.
- DRC ran without density rules and there is no fill; the release runs
  leave out the kit's extra DRC rules above 10,000 cells.
- The top's power and IR rest on the engine's own figure and the SRAM
  models' single power figure, so they are estimates.
