..
   ===========================================================================
   bench_simulator.rst -- the chip bench on the RTL in the simulator
   ===========================================================================

==============================================
Froe-TCD Bench: Runs in the Simulator
==============================================

1. Result
=========

Sign-off builds the chip bench in Verilator. ``make bench-sim`` runs the same
eleven runs of ``design.json`` on the RTL in the team's simulator, in four
states from an unknown start, and compares each with a Verilator run of
``tb/run_bench.sh`` built beside it. A run counts as a pass when the bench
ends with ``BENCH PASS`` and its ``checked`` line and figures equal
Verilator's. On commit f0c23bc all eleven pass, and no run was found in
which the two simulators differ.

==========  =======  ==============  ===========================  ==========
Run         Result   Seconds         Decisions (stretches)        Verilator
==========  =======  ==============  ===========================  ==========
workload    pass     0.3             4,225 (1)                    same
resets      pass     0.3             885 (7)                      same
config      pass     0.3             2,413 (3)                    same
restarts    pass     0.2             1,007 (9)                    same
gaps        pass     0.3             1,059 (9)                    same
bist        pass     0.2             187 (2)                      same
count       pass     0.5             1,146 (5)                    same
overrun     pass     0.2             0 (0)                        same
stress      pass     0.3             8,813 (8)                    same
faults      pass     0.3             643 (2)                      same
quiet       pass     0.1             138 (1)                      same
==========  =======  ==============  ===========================  ==========

Each run compiles and runs at once, so its time includes the compile. The
whole target took 17 s on 4 threads, most of it the Verilator build. The
workload figures are 100%, 544 cycles and 0 in both. The only message of the
simulator is a warning in every run that ``tcd_pkg`` has no time unit.

2. Clock-Gate Model
===================

The bench and the checks had one behavioural model each of
``sg13g2_slgcp_1``. The model of ``tb/cells`` is kept, and every check that
read ``checks/sg13g2_slgcp_1.v`` now reads it. The two differed only in the
latch's assignment, blocking in the kept one, and the scan, reset and chip
checks pass with it.

3. Failures Seen
================

The runs were seen to fail once. During the work the tree held an edit
that added the engines' busy bits to ``STATUS``. Five runs (config, bist,
faults, count and overrun) then failed in the simulator, and the config run,
built in Verilator as well, failed there with the same message. These are
misses of the design, not simulator differences::

   BENCH FAIL: response 7 word 1: expected 0x0001, seen 0x0021 at core edge 184 (request 0x2003 0x0000)

These runs were made by hand with the target's commands, before its
comparison with Verilator was written. A run that ends without a verdict (a
compile error or a crash), a time-out or a missing reference log is listed
as a miss, and the target fails. So is a run whose ``checked`` line differs
from Verilator's, which was tried on an altered reference log.
