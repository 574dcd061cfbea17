..
   ===========================================================================
   chip_netlist.rst -- whole-chip simulation of the final netlists
   ===========================================================================

=================================================
Froe-TCD Whole Chip: Final Netlist Simulation
=================================================

1. Result
=========

The top's final netlist was simulated with the engine's final netlist in all
four of its places, so that every gate of the chip is present and no RTL is.
Two kinds of run were made on the simulator:

- zero-delay runs of all eleven bench runs, the scan shift and the
  four-state reset check, with the cells' functions from the typical
  Liberty file and their timing left out;
- timed runs of the workload, BIST and faults runs, with SDF of the typical
  corner written from the sign-off parasitics of both levels, the kit's cell
  models and their timing checks.

Sections 1 to 6 record these runs. From release 2.0 the timed runs are
made at the slow and the fast corner in place of the typical one, as
section 7 gives, and section 7.5 gives the runs on release 2.2's layouts.

Both were made by the clean ``make signoff`` at commit 64a0833, in a fresh
clone on an empty build folder (Froe-TCD: Closure of Both Levels, section
4). That run laid out both levels with the flow of commit ec985ac, the
engine first (``build/layout/eco.def``) and then the top against that
engine's views (``build/layout_top/eco.def``). The timed runs use the
netlists and parasitics of its whole sign-off runs, which both end SIGNOFF
PASS and equal those recorded in ``runs/signoff.csv`` (engine at commit
2578588, top at commit 64a0833). Every run passes, with the figures below.

======================================  ===================  ===================  ==========
Figure                                  Zero-delay           Timed (typical)      Goal
======================================  ===================  ===================  ==========
throughput, workload                    100%                 100%                 100%
largest latency, workload               544 cycles           544 cycles           600
latency spread, workload                0                    0                    0
BIST run, 14 macro models               2 tests, both pass   2 tests, both pass   passes
faults run                              6 of 6 tests fail,   6 of 6 tests fail,   as the
                                        bench passes         bench passes         case says
other bench runs                        8 of 8 pass          (not run)            pass
scan shift, 21 chains                   0 of 6,418 bits      (not run)            0
                                        wrong
unknown reset samples, 17 outputs       0 of 2,551           (not run)            0
timing-check violations, others         (no checks)          0                    0
run time, 8 threads                     30 s                 92 s
======================================  ===================  ===================  ==========

The faults run passes when ``mbist_fail`` is high at the end of every test
that the case gives a stuck cell, which is all six completed tests here, and
the bench fails it when fewer than 14 macro models take the faults.

The make target is ``check-chip-netlist``, part of ``make checks``. It runs
``check-chip-bench``, ``check-chip-scan``, ``check-chip-reset`` and
``check-chip-sdf``. ``make signoff`` runs ``make checks`` with its
defaults, which point the first three at ``build/layout`` and
``build/layout_top`` and the timed runs at ``build/signoff``.

The first whole-chip runs were made on the first-pass layouts at commit
f0c23bc. They passed with the same bench figures, with engine chains of 403
and 404 flip-flops and with fewer timing-check violations at the first
``rx_clk`` edge of the faults run (7 against 28 now).

2. Netlists
===========

Each level's netlist is written by the router from its final layout
(``eco.def``), with fill and decap cells left out, into ``build/checks/chip``.
The engine's holds 22,450 cell and macro instances and the top's 6,886, four
of them engines and 707 of them antenna diodes. Both equal their level's
sign-off ``layout/final.v`` instance for instance, and differ from it only
in the order of the macros' and engines' pins.

The top is simulated only with the engine that it was laid out against. The
target fails when the top's final layout stamp (``top-eco.sum``) does not
hold the checksum of the engine's ``tcd_engine.lef``. The stamp of
``build/layout_top`` holds the checksum of the current
``build/layout/tcd_engine.lef``, so the netlists were written.

3. Zero-Delay Bench Runs
========================

The chip bench ``tb/tcd_tb.sv`` ran every plusarg of ``design.json`` on the
two netlists, with the bench's own macro models (``tb/models``) and the
clock gate of ``tb/cells``. A small monitor (``checks/chip_monitor.sv``) is
bound into the bench. It prints the time and ``mbist_fail`` of every
completed BIST test and the number of macro models that take faults. The
runs took the times below.

==========  =======  ==========  ===========================================
Run         Result   Seconds     Note
==========  =======  ==========  ===========================================
workload    pass     2.2         4,225 decisions in one stretch
resets      pass     2.1
config      pass     2.2
restarts    pass     2.9
gaps        pass     2.9
bist        pass     2.0         2 tests ended, ``mbist_fail`` low
count       pass     6.5
overrun     pass     1.1
stress      pass     3.2
faults      pass     3.7         6 tests ended, ``mbist_fail`` high
quiet       pass     0.8
==========  =======  ==========  ===========================================

The workload figures are read from the bench's ``FIGURE`` lines by the same
code as ``checks/netlist_function.py``, and must be 100%, 544 and 0::

   FIGURE throughput_pct 100
   FIGURE latency_max_cycles 544
   FIGURE latency_spread_cycles 0

4. Timed Runs
=============

4.1 Delays
----------

SDF of the typical corner (1.20 V, 25 C) is written by the router from each
level's sign-off netlist and parasitics (``typ_1p20V_25C.spef``), the top's
with the engine's typical timing view. The engine's file is annotated under
each of ``u_engine0`` to ``u_engine3``. Every cell of both files was
matched (6,011 in the top, 22,011 in each engine). The 88 entries of the
top's file that were not applied are engine arcs, which the engine's own
file replaces. The max value of each triple is annotated, because the router
leaves the typical one empty, and with it nothing was annotated at all.

4.2 Input Timing
----------------

The port budgets of the top are counted from the mean clock arrival inside
the chip, not from the clock port (``constraints/froe_tcd/froe_tcd.sdc``
sets them against a register near that mean). The bench changes its inputs
at the ``core_clk`` port edge, so with real clock trees the input registers
took each sample one cycle early. On the first-pass layouts the first timed
workload run failed so::

   BENCH FAIL: the stretch from rx edge 625 has a latency of 543 cycles, expected 544

The timed runs therefore place the netlist behind a wrapper
(``checks/chip_wrapper.py``) that delays every input but the clocks and
resets by the sign-off figure of the mean ``core_clk`` arrival at this
corner, which is 1.176 ns on the final top. Outputs need no such shift,
since their budgets leave the bench's sampling edge after the output
settles.

4.3 Results
-----------

A violated timing check makes its flop unknown. Only two kinds of violation
are accepted, each in a flop that is cleared or resolves within a cycle:

- at a synchronizer's first stage (``stage1``), whose input is asynchronous;
- before both resets are first released, while every register is held clear.

==========  =======  =======  ==========  =========  ============  ======
Run         Result   Seconds  Violations  In reset   Synchronizer  Other
==========  =======  =======  ==========  =========  ============  ======
workload    pass     32.0     36          0          36            0
bist        pass     17.0     159         0          159           0
faults      pass     42.6     74          28         46            0
==========  =======  =======  ==========  =========  ============  ======

Every synchronizer violation is in the Gray-coded count of ``u_rx_count``.
The 28 under the first reset in the faults run are setup checks between
1.82 and 2.11 ns, at the first ``rx_clk`` edge of that case (2.07 to
2.09 ns at the registers), while both resets are held and the nets are
still settling from their unknown start. They are in ten ``pcs_data``
registers of the output stage, five read data registers of
``u_reorder_ram1``, the ``index``, ``block``, ``read_valid`` and
``running`` registers and the run flag synchronizer of ``u_reorder_read``,
the ``read_taken`` register of ``u_reorder_ram0``, one Gray count register,
and the two reorder macros, whose models have no timing and only report.
The check at ``block[0]`` misses by 1 ps. It was met in the run of the main
work tree on the same layouts, whose inputs were delayed by 1.175 ns.

5. Scan Shift and Reset
=======================

The scan bench of ``checks/scan_shift.py`` shifted 659 cycles through all 21
chains of the two netlists, with the engines' chain lists at bits 0 to 15
and the top's at 16 to 20. Each engine's chains hold 402, 403, 403 and 403
flip-flops, the top's ``core_clk`` chains 217 to 218 and its ``rx_clk``
chain 108::

   SCAN chain 15: 403 flops, 256 bits out, 0 wrong
   SCAN chain 16: 217 flops, 442 bits out, 0 wrong
   SCAN chain 19: 218 flops, 441 bits out, 0 wrong
   SCAN chain 20: 108 flops, 551 bits out, 0 wrong
   SCAN PASS: 21 chains

The four-state reset bench ``checks/reset_top_tb.sv`` found all 17 control
outputs known in each of its 2,551 samples::

   RESET PASS: 17 control outputs known in 2551 samples

6. Checks Seen to Fail
======================

Each part was seen to fail on a bad input. The first two are kept in
``make checks-faults``, which was run in the main work tree on the same
final layouts, because ``make signoff`` plants no faults. The other four
were seen on the first-pass layouts.

=================================================  ===========  ==========================================
Input                                              Layouts      Result
=================================================  ===========  ==========================================
top netlist with ``u_engine3.win_valid`` tied low  final        workload fails: no decision at rx edge
                                                                913 for sample 369
``clknet_leaf_8_clk_rx_tap2041`` 100 times         final        timed workload fails: the bench passes,
heavier in the top's parasitics                                 but 559 violations lie outside the
                                                                synchronizers
inputs not delayed to the clock arrival            first pass   timed workload fails with latency 543
every run stopped after 1 s                        first pass   ten runs listed as time-outs, check fails
a file list naming a broken netlist                first pass   run listed with its first error, fails
top and engine of different layout passes          first pass   netlists are not written, check fails
=================================================  ===========  ==========================================

The heavier ``rx_clk`` leaf net is found in the parasitics by its name
pattern (``clknet_leaf_8_clk_rx_tap*``), since the tap buffer's number
changes with each layout. On the first-pass layouts the same fault made the
bench itself fail, with no decision at rx edge 914. On the final layouts the
decisions stay right, and the check fails on the timing checks alone::

   workload: 579 timing-check violations, 0 under the first reset, 20 on synchronizer first stages, 559 others
   TIMED FAIL: workload

Of the 559, 558 are in the ``u_rx_count.rx_count`` registers and one in
``u_reorder_read.block[1]``.

``make checks-faults`` also holds ``check-transient-fault``, a late reset
transient for the judge of the timed runs, which section 7.4 gives.

7. Slow and Fast Corners
========================

7.1 Runs
--------

The timed runs are made at the slow corner (1.08 V, 125 C, maximum RC) and
at the fast corner (1.32 V, -40 C, minimum RC), each in its own folder
(``build/checks/chip/timed_slow`` and ``timed_fast``) and with its own
verdict. ``check-chip-sdf`` ends ``TIMED PASS`` only when both corners pass.
The SDF of each level is written one corner a session from that corner's
cell and memory Liberty, for the top the engine's timing view of the same
corner, and the corner's sign-off parasitics. ``checks/write_sdf.tcl``
stops on parasitics or a view of another corner. The wrapper delays the
inputs by the corner's mean ``core_clk`` arrival, which must lie inside the
``core_clk`` period of ``design.json`` (a fixed 7.5 ns before). Each corner
plays the workload, bist and faults runs and the run at both dividers, and
the simulator runs of the two corners go side by side at half the threads
each.

The top's SDF is edited before the runs. ``checks/sdf_sync_checks.py``
takes the data checks (setup and hold on ``D``) off the top's 24
synchronizer first stages, 16 in the Gray count and 8 in the other
synchronizers, and fails unless it finds as many first stages as the
netlist names. A sample inside the window then gives the old or the new
value and not an unknown. Every other check of those cells stays.

A violation is accepted in three classes, and any other fails the run:

- before both resets are first released, while every register is held
  clear;
- at a synchronizer's first stage (``stage1``);
- at most one ``core_clk`` period of the part in which it falls after an
  assertion of either reset at the pins, the transients of an asynchronous
  clear. At a register with an asynchronous reset the window is longer by
  the latest arrival of the clear at a register (7.6 ns at the slow corner,
  3.75 ns at the fast one), since the reset holds such a register cleared;
  macros and registers without a reset keep one period. Each is listed with
  its delay after the assertion and its window.

A run whose log lacks the chip monitor's assertion lines fails. The
``PART`` line of a part carries no time, so a violation between the
monitor's lines around it is placed only when the parts on either side
have the same period, and one that cannot be placed fails the run. Up to
release 2.0 the window was the period of the run's slowest part, 7.5 ns in
the run at both dividers (section 7.4).

The chip monitor reads ``mbist_done`` and ``mbist_fail`` at the rising edge
of ``core_clk``, a whole period after the registers that drive both pins.

The planted fault of the timed check now loads the ``rx_clk`` leaf net of
``u_rx_count.rx_count[4]`` a thousand times (a hundred up to release 2.1)
in the top's slow parasitics. It is found by the register that it clocks, because the net of section 6 no
longer reached the count on release 1.3's layout, and the timed workload run
at the slow corner must fail on it.

7.2 Runs That Changed the Check
-------------------------------

On release 1.3's layouts at 7.5 ns the workload, bist and faults runs
passed at both corners, and the run at both dividers failed at both. Two
more failures came on the way to release 2.0 at 6.5 ns. Each failure and
the change that it led to are listed below.

==========================  ==========================================  =========================================
Run and corner              Failure                                     Change
==========================  ==========================================  =========================================
both dividers, slow,        ``pcs_valid`` high at an ``rx_clk`` edge    the cases assert each reset at least
release 1.3 at 7.5 ns       3.2 ns after an ``rx_rst_n`` assertion,     4.5 ns before the next edge of both
                            which reaches the pin in 3.9 ns             clocks (Interface, section 6.4)
both dividers, fast,        a setup check of ``u_reorder_ram1``         violations up to one core period after
release 1.3 at 7.5 ns       0.95 ns after the reset at the end of a     an assertion are listed as transients
                            part
resets part, fast           an unknown from a first stage of the Gray   data checks of the 24 first stages
                            count held by ``run_mature`` and then by    taken off the top's SDF
                            the read side, decisions lost at rx edge
                            3021
faults, slow, at 6.5 ns     0 of 6 failing BIST tests counted: the      the monitor samples at the rising edge
                            pins settle about 3.6 ns after the edge,
                            after the falling edge at which the
                            monitor sampled
==========================  ==========================================  =========================================

The resets part passed without the data checks of the first stages, with no
other violation.

7.3 Release 2.0
---------------

The clean run of release 2.0 (Froe-TCD Release 2.0: Records, section 6)
made the timed runs at both corners with ``core_clk`` at 6.5 ns, and both
passed under the judge of that release. In each corner the top's SDF lost
96 data checks on its 24 synchronizer first stages. The runs and their
timing-check violations are listed below, with the violations under the first reset and after a reset
assertion in brackets. No violation fell on a synchronizer's first stage
or outside the three classes as that judge drew them.

=======================  ==========================  ==========================
Run                      Slow                        Fast
=======================  ==========================  ==========================
workload                 pass, 66.6 s, 20 (20, 0)    pass, 62.7 s, 0
bist                     pass, 38.1 s, 12 (12, 0)    pass, 38.8 s, 0
faults                   pass, 77.9 s, 41 (41, 0)    pass, 74.8 s, 1 (1, 0)
both dividers            pass, 596.1 s, 74 (20, 54)  pass, 548.7 s, 1 (0, 1)
all four                 778.7 s, ``TIMED slow       725.0 s, ``TIMED fast
                         PASS``                      PASS``
=======================  ==========================  ==========================

At both corners the workload gives a throughput of 100%, a latency of 544
cycles and a spread of 0, the BIST run ends 2 tests with ``mbist_fail`` low
and the faults run ends 6 tests with ``mbist_fail`` high in 14 macro models.

At the slow corner 52 of the 54 violations after an assertion lie in the
engines, 3.8 to 7.0 ns after ``core_rst_n`` fell, and two in the top::

   after a reset assertion: 129764716 tcd_tb.dut.u_chip.u_window_unit.win_data[115]$_DFFE_PN0P_ $setup, 901 ps after core_rst_n fell
   after a reset assertion: 136225732 tcd_tb.dut.u_chip.u_core_reset.stage2$_DFF_PN0_ $setup, 816 ps after core_rst_n and rx_rst_n fell

The one at the fast corner is in the Gray count::

   after a reset assertion: 68764529 tcd_tb.dut.u_chip.u_rx_count.core_gray_held[1]$_DFF_PN0_ $setup, 691 ps after core_rst_n and rx_rst_n fell

Thirteen of the violations at the slow corner come 6.6 to 7.0 ns after an
assertion, later than the 6.5 ns period of the part in which they fall.
They are setup checks of engine 2's macros in the resets part at divider
13, and release 2.0's judge accepted them only because it took the 7.5 ns
period of the run's slowest part as the window. The macro models report
their checks and do not make their outputs unknown. Section 7.4 judges them
again.

The zero-delay runs of the same netlists pass all twelve runs at both
dividers (``CHIP PASS``), with the same workload figures.

7.4 Release 2.0 Judged Again
----------------------------

The logs of release 2.0's timed runs were judged again with each window
taken from the part in which the violation falls. The fast corner passes as
before, and the slow corner fails on the thirteen checks of section 7.3.
Every one of the other 41 after an assertion falls in a part at divider 13
and is excused with a window of 6,500 ps::

   divider=13,15,test=workload,windows,config,resets,gaps,revision=0x0300: 74 timing-check violations, 20 under the first reset, 0 on synchronizer first stages, 41 after a reset assertion, 13 others
   TIMED slow FAIL: divider=13,15,test=workload,windows,config,resets,gaps,revision=0x0300

The verdicts under both judges are compared below.

=======  ================================  ========================================
Corner   Slowest part's window (2.0)       Window of the part's own period
=======  ================================  ========================================
slow     PASS, 54 after an assertion       FAIL, 41 after an assertion, 13 others
fast     PASS, 1 after an assertion        PASS, 1 after an assertion
=======  ================================  ========================================

The thirteen fall 0.27 to 0.66 ns after the first macro clock edge after the
assertion, inside the hold window of that edge's access. ``A_MEN`` and
``A_WEN`` of the survivor macros and ``A_ADDR`` of the sample buffer moved
there because the registers that drive them were cleared by the
asynchronous reset. A write cut short in this way leaves its word
undefined, which the kit's macro model does not show. In release 2.1 those
registers (the survivor store's select, write, read and address, and the
sample buffer's strobes and addresses) have no reset, and they fall through
``run`` at the first edge after the reset (the Design Plan, section 4.5,
and the interface specification, section 9.3).

``check-transient-fault`` keeps this case in ``make checks-faults``. It
judges the bench lines of the slow run at both dividers with five of its
violations, one of them the sample buffer check 6,821 ps after an
assertion in a 6.5 ns part, and passes only when the judge fails on that
check. Of the three excused, the line kept below shows the window that each
now carries::

   divider=13,15,test=resets: 5 timing-check violations, 1 under the first reset, 0 on synchronizer first stages, 3 after a reset assertion, 1 others
     after a reset assertion: 110642031 tcd_tb.dut.u_chip.u_engine0.u_survivor_store.u_survivor0.u_macro $setup, 6416 ps after core_rst_n fell, window 6500 ps
   TIMED FAULT FAIL: divider=13,15,test=resets

7.5 Release 2.2
---------------

The runs on release 2.2's layouts were made by the clean ``make signoff``
cloned at commit e3efdb2. The run at both dividers now holds the
``startloss`` case at each divider (47,634 and 48,437 receive cycles), so
it runs to about 160,000 receive cycles, and each run has 2,400 s. The
zero-delay runs of the same netlists pass all twelve runs (``CHIP PASS``,
57.8 s), the workload gives a throughput of 100%, a latency of 544 cycles
and a spread of 0, and the scan shift finds 0 of 5,827 bits wrong in the
21 chains. The four-state reset check finds all 17 control outputs known in
its 2,551 samples.

For the timed runs the wrapper delays the inputs by 1.773 ns at the slow
corner and 0.766 ns at the fast one, and the top's SDF loses 96 data checks
on its 24 synchronizer first stages at each corner. Both corners pass. The
runs are listed below, with the violations under the first reset and after
a reset assertion in brackets.

=======================  ==============================  ==========================
Run                      Slow                            Fast
=======================  ==============================  ==========================
workload                 pass, 39.7 s, 15 (15, 0)        pass, 36.4 s, 0
bist                     pass, 20.4 s, 30 (30, 0)        pass, 18.6 s, 0
faults                   pass, 46.9 s, 31 (31, 0)        pass, 41.5 s, 4 (4, 0)
both dividers            pass, 832.1 s, 66 (15, 51)      pass, 783.1 s, 0
all four                 939.1 s, ``TIMED slow PASS``    879.6 s, ``TIMED fast
                                                         PASS``
=======================  ==============================  ==========================

At both corners the workload gives a throughput of 100%, a latency of 544
cycles and a spread of 0, the BIST run ends 2 tests with ``mbist_fail`` low
and the faults run ends 6 tests with ``mbist_fail`` high in 14 macro
models. In the run at both dividers the bench passes at both corners. Its
``startloss`` parts check 3,672 decisions at divider 13 and 4,208 at
divider 15, every one at 544 cycles.

The first judge of these runs, with one core period after the assertion
for every violation, failed the slow run at both dividers on three setup
checks of registers that the core reset already held cleared, all in the
``resets`` parts. The judge now gives a register with an asynchronous reset
one period after the latest arrival of the clear (section 3), and the slow
run passes with the 51 violations after an assertion listed.

=========================================================  =======  ========================  ===============
Register                                                   Divider  After the assertion       Window now
=========================================================  =======  ========================  ===============
``u_engine0.u_traceback.state[0]``                         13       7,367 ps                  14.1 ns
``u_input_stage.mature_seen``                              15       7,843 ps, twice           15.1 ns
=========================================================  =======  ========================  ===============

The core reset's clear reaches the last engine register 7.59 ns after the
pin at the slow corner and 3.74 ns at the fast one (flat timing with the
clear arcs, ``u_engine0``'s survivor BIST address), through the core
synchronizer beside its pin, 15 buffers of the top's reset tree, the
engine's reset stage and 11 buffers of the engine's tree. The other
violations after an assertion fall 3.1 to 6.5 ns after it, in the engines'
clock gates and control registers, the reorder write side and, after an
``rx_rst_n`` assertion, two registers of the output stage.

8. Open Points
==============

- The judge's longer window at registers with an asynchronous reset rests on
  the clear delay measured on release 2.2's layouts (``CHIP_CLEAR_DELAY`` in
  ``checks/checks.mk``), a constant that each new layout must measure again.
- Timed runs cover four of the twelve runs, at the slow and the fast corner.
  The typical corner is no longer simulated with delays.
- Timing checks on the macros only report, as the bench's macro models have
  no timing.
- Any flop named ``stage1`` may violate its checks and loses its data checks
  in the top's SDF. All the flops of that name are in ``tcd_sync`` and
  ``tcd_reset_sync``, but neither the rule nor the count of
  ``checks/sdf_sync_checks.py``, which is taken from the netlist by the
  same name, checks that.
- The transient class goes by time alone. It excuses any check within one
  core period of its own part after a reset assertion, also one on state
  that the reset does not clear, such as a macro. Judged again, release
  2.0's slow run still has six macro setup checks inside the 6.5 ns window,
  on the survivor0 macros of engines 0 and 3 and the sample buffer of
  engine 2, 6.04 to 6.42 ns after the assertion (section 7.4).
- The cell functions of the zero-delay runs come from the Liberty file,
  whose flops have no unknown state of their own. The timed runs use the
  kit's models and agree with them.
- The planted clock fault of the timed check is caught by its timing checks
  and not by a wrong decision, so that part of the check rests on the list
  of accepted violations. It is planted at the slow corner only.
