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

Both were made on the first-pass layouts (``build/layout_pass1/eco.def`` and
``build/layout_top_pass1/eco.def``), whose sign-off runs are those in
``build/signoff``. The engine in ``build/layout`` was being rebuilt at the
time without its ``sts_busy`` port, and the top had not been laid out again
against it. The bench and checks are those of commit f0c23bc. Every run
passes, with the figures below.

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
scan shift, 21 chains                   0 of 6,431 bits      (not run)            0
                                        wrong
unknown reset samples, 17 outputs       0 of 2,551           (not run)            0
timing-check violations outside         (no checks)          0                    0
synchronizer first stages
run time, 4 threads                     31 s                 80 s
======================================  ===================  ===================  ==========

The faults run passes when ``mbist_fail`` is high at the end of every test
that the case gives a stuck cell, which is all six completed tests here, and
the bench fails it when fewer than 14 macro models take the faults.

The make target is ``check-chip-netlist``, part of ``make checks``. It runs
``check-chip-bench``, ``check-chip-scan``, ``check-chip-reset`` and
``check-chip-sdf``. The runs above were made with the command below, which
points the first three at the first-pass layouts and passes over the
readiness test of the engine's sign-off run, whose layout file had been
replaced by the rebuild.

::

   make check-chip-netlist THREADS=4 check_ready=: \
     CHIP_ENGINE_LAYOUT=build/layout_pass1 CHIP_TOP_LAYOUT=build/layout_top_pass1

2. Netlists
===========

Each level's netlist is written by the router from its final layout
(``eco.def``), with fill and decap cells left out, into ``build/checks/chip``.
The engine's holds 22,781 cell and macro instances and the top's 7,012, four
of them engines. The top's netlist equals the sign-off run's
``layout/final.v`` but for the order of the engine's pins.

The top is simulated only with the engine that it was laid out against. The
target fails when the top's final layout stamp (``top-eco.sum``) does not
hold the checksum of the engine's ``tcd_engine.lef``, which is the case now
for ``build/layout`` and ``build/layout_top``::

   CHIP ERROR: build/layout_top was laid out against another build/layout/tcd_engine.lef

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
workload    pass     2.0         4,225 decisions in one stretch
resets      pass     1.4
config      pass     1.4
restarts    pass     2.8
gaps        pass     2.9
bist        pass     1.8         2 tests ended, ``mbist_fail`` low
count       pass     6.5
overrun     pass     1.1
stress      pass     2.9
faults      pass     5.1         6 tests ended, ``mbist_fail`` high
quiet       pass     0.9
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
matched. The 92 entries left over are the engines' own arcs in the top's
file, which the engine's file replaces. The max value of each triple is
annotated, because the router leaves the typical one empty, and with it
nothing was annotated at all.

4.2 Input Timing
----------------

The port budgets of the top are counted from the mean clock arrival inside
the chip, not from the clock port (``constraints/froe_tcd/froe_tcd.sdc``
sets them against a register near that mean). The bench changes its inputs at the
``core_clk`` port edge, so with real clock trees the input registers took
each sample one cycle early. The first timed workload run failed so::

   BENCH FAIL: the stretch from rx edge 625 has a latency of 543 cycles, expected 544

The timed runs therefore place the netlist behind a wrapper
(``checks/chip_wrapper.py``) that delays every input but the clocks and
resets by the sign-off figure of the mean ``core_clk`` arrival at this
corner, 1.158 ns. Outputs need no such shift, since their budgets leave the
bench's sampling edge after the output settles.

4.3 Results
-----------

A violated timing check makes its flop unknown. Only two kinds of violation
are accepted, each in a flop that is cleared or resolves within a cycle:

- at a synchronizer's first stage (``stage1``), whose input is asynchronous;
- before both resets are first released, while every register is held clear.

==========  =======  =======  ==========  =========  ============  ======
Run         Result   Seconds  Violations  In reset   Synchronizer  Other
==========  =======  =======  ==========  =========  ============  ======
workload    pass     29.5     34          0          34            0
bist        pass     15.1     214         0          214           0
faults      pass     34.9     106         7          99            0
==========  =======  =======  ==========  =========  ============  ======

Every synchronizer violation is in the Gray-coded count of ``u_rx_count``.
The seven in the faults run fall between 1.7 and 2.1 ns, at the first
``rx_clk`` edge of that case (1.39 ns at the port), while both resets are
held and the nets are still settling from their unknown start. They are in
the clock gate of ``u_reorder_ram0``, two ``u_reorder_read.index`` registers,
one count register and the reorder macros, whose models have no timing and
only report.

5. Scan Shift and Reset
=======================

The scan bench of ``checks/scan_shift.py`` shifted 660 cycles through all 21
chains of the two netlists, with the engines' chain lists at bits 0 to 15
and the top's at 16 to 20::

   SCAN chain 19: 218 flops, 442 bits out, 0 wrong
   SCAN chain 20: 108 flops, 552 bits out, 0 wrong
   SCAN PASS: 21 chains

The four-state reset bench ``checks/reset_top_tb.sv`` found all 17 control
outputs known in each of its 2,551 samples::

   RESET PASS: 17 control outputs known in 2551 samples

6. Checks Seen to Fail
======================

Each part was seen to fail on a bad input. The first two are kept in
``make checks-faults``.

=================================================  ==========================================
Input                                              Result
=================================================  ==========================================
top netlist with ``u_engine3.win_valid`` tied low  workload fails: no decision at rx edge
                                                   913 for sample 369
``clknet_leaf_8_clk_rx_tap1955`` 100 times         timed workload fails: no decision at rx
heavier in the top's parasitics                    edge 914 for sample 370
inputs not delayed to the clock arrival            timed workload fails with latency 543
every run stopped after 1 s                        ten runs listed as time-outs, check fails
a file list naming a broken netlist                run listed with its first error, fails
top and engine of different layout passes          netlists are not written, check fails
=================================================  ==========================================

7. Open Points
==============

- The runs are of the first-pass layouts. The check must be run again once
  the top is laid out against the rebuilt engine, and it will fail until
  then.
- Timed runs cover only the typical corner and three of the eleven runs.
  The slow and fast corners were not simulated.
- Timing checks on the macros only report, as the bench's macro models have
  no timing, and no violation was reported on them after reset.
- Any flop named ``stage1`` may violate its checks. All the flops of that
  name are in ``tcd_sync`` and ``tcd_reset_sync``, but the rule does not
  check that.
- The cell functions of the zero-delay runs come from the Liberty file,
  whose flops have no unknown state of their own. The timed runs use the
  kit's models and agree with them.
