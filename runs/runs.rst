..
   ===========================================================================
   runs.rst -- table of the layout and sign-off runs
   ===========================================================================

==========================
Froe-TCD Runs: Summary
==========================

1. Run Table
============

Each row is one run that decided something, with the stage it reached. Setup
slack (WNS, TNS) is at the slow corner in func mode, hold at the worst corner
and mode that the run timed. Placement and clock tree rows are the flow's
estimates; rows marked sign-off are the sign-off command's readings with
extracted parasitics. Area is the core (engine) or die (top).

=============  ========  ======================  =========  =======  ========  ========  ===========  ====================
Run            Level     Stage                   WNS (ns)   TNS      Hold      Overflow  DRC          Area (um2)
=============  ========  ======================  =========  =======  ========  ========  ===========  ====================
placement      engine    global placement        +1.06      0        (ideal)   0                      1,142,938 (die)
placement      top       global placement        +1.12      0        (ideal)   0                      5,611,667 (die)
clock tree     engine    clock tree, repair      +0.86      0        +0.10                            1,142,938
route          engine    detailed route          +0.954     0        +0.011    0         0 (router)   1,142,938
eco            engine    routed hold ECO         +0.955     0        +0.123    0         0 (router)   1,142,938
sign-off       engine    whole run, OPEN         +0.955     0        +0.123    0         0            1,142,938
route          top       detailed route, ECO     +0.32      0        +0.14     0         0 (router)   5,611,667
sign-off       top       first whole run, FAIL   +0.856     0        +0.134    0         8,192        5,611,667
sign-off       top       last whole run, OPEN    +0.462     0        +0.143    0         0            5,611,667
sign-off       top       trunk fixed, OPEN       +0.532     0        +0.139    0         0            5,611,667
flat           both      first pass layouts      +0.284     0        +0.070                           5,611,667
placement      engine    second pass, 54%        +1.10      0        (ideal)   0                      1,092,722 (die)
eco            engine    second pass, ECO        +0.65      0        +0.13     0         0 (router)   1,092,722
sign-off       engine    second pass, PASS       +0.587     0        +0.112    0         0            1,092,722
eco            top       second pass, ECO        +0.01      0        +0.14     0         0 (router)   5,377,098
sign-off       top       second pass, PASS       +0.732     0        +0.128    0         0            5,377,098
eco            engine    final, root at the pin  +0.65      0        +0.13     0         0 (router)   1,092,722
sign-off       engine    final, PASS             +0.582     0        +0.114    0         0            1,092,722
eco            top       final, ECO              -0.09      0        +0.14     0         0 (router)   5,377,098
sign-off       top       final, platform cells   +0.516     0        +0.144    0         0            5,377,098
sign-off       top       final, kit cells, PASS  +0.281     0        +0.130    0         0            5,377,098
flat           both      1.0 clean run, 64a0833  +0.281     0        +0.115                           5,377,098
eco            engine    1.1, spares             +0.89      0        +0.13     0         0 (router)   1,092,722
sign-off       engine    1.1, first, FAIL        +0.822     0        +0.123    0         0            1,092,722
sign-off       top       1.1, first, FAIL        +1.031     0        +0.098    0         0            5,377,098
eco            engine    1.1, input diodes       +1.05      0        +0.14     0         0 (router)   1,092,722
eco            top       1.1, 1.0 pins, diodes   +0.88      0        +0.14     0         0 (router)   5,377,098
sign-off       engine    1.1, release            +1.034     0        +0.114    0         0            1,092,722
sign-off       top       1.1, bridges reserved   +0.835     0        +0.108    0         0            5,377,098
sign-off       top       1.1, release            +0.835     0        +0.108    0         0            5,377,098
flat           both      1.1 clean run, fdf899c  +0.099     0        +0.108                           5,377,098
eco            top       1.2, metal ECO          +0.83      0        +0.14     0         0 (router)   5,377,098
sign-off       top       1.2, ECO, PASS          +0.690     0        +0.108    0         0            5,377,098
flat           both      1.2 clean run, 734d840  +0.060     0        +0.108                           5,377,098
eco            engine    1.3, working build      +1.06      0        +0.14     0         0 (router)   1,092,722
sign-off       engine    1.3, working, PASS      +0.995     0        +0.123    0         0            1,092,722
eco            top       1.3, first, open route  -          -        -         0         2 (router)   5,377,098
eco            top       1.3, knot closed        +0.69      0        +0.14     0         0 (router)   5,377,098
sign-off       top       1.3, first, FAIL        +0.677     0        +0.116    0         0            5,377,098
sign-off       top       1.3, working, PASS      +0.677     0        +0.116    0         0            5,377,098
flat           both      1.3 working build       +0.677     0        +0.116                           5,377,098
eco            engine    1.3, pins, shared ties  +1.10      0        +0.07     0         0 (router)   1,092,722
sign-off       engine    1.3, first, FAIL        +1.052     0        +0.069    0         0            1,092,722
eco            top       1.3, laid out again     +0.57      0        +0.14     0         0 (router)   5,377,098
sign-off       engine    1.3, clean, PASS        +1.052     0        +0.069    0         0            1,092,722
sign-off       top       1.3, clean, PASS        +0.533     0        +0.124    0         0            5,377,098
flat           both      1.3 clean run, e4edf20  +0.532     0        +0.076                           5,377,098
eco            engine    2.0, 6.5 ns             +0.18      0        +0.10     0         0 (router)   1,092,722
sign-off       engine    2.0, first, FAIL        +0.125     0        +0.081    0         0            1,092,722
eco            top       2.0, survey fixes       +0.31      0        +0.14     0         0 (router)   5,377,098
flat           both      2.0 survey fixes        +0.124     0        +0.283                           5,377,098
eco            top       2.0, engine copies      +0.16      0        +0.14     0         0 (router)   5,377,098
sign-off       top       2.0, copies, FAIL       +0.107     0        +0.111    0         0            5,377,098
flat           both      2.0 engine copies       +0.106     0        +0.079                           5,377,098
eco            top       2.0, fail flags held    +0.28      0        +0.14     0         0 (router)   5,377,098
sign-off       engine    2.0, working, PASS      +0.125     0        +0.081    0         0            1,092,722
sign-off       top       2.0, working, PASS      +0.097     0        +0.116    0         0            5,377,098
flat           both      2.0 working build       +0.096     0        +0.081                           5,377,098
sign-off       engine    2.0, clean, PASS        +0.125     0        +0.081    0         0            1,092,722
sign-off       top       2.0, clean, PASS        +0.097     0        +0.116    0         0            5,377,098
flat           both      2.0 clean run, 512bb83  +0.096     0        +0.081                           5,377,098
sign-off       engine    2.1, first RTL, slack   +0.259     0        +0.080    0         0            1,092,722
sign-off       engine    2.1, memories early     +0.352     0        +0.078    0         0            1,092,722
route          top       2.1, engine row taller  -          -        -         0         9,032        5,377,098
sign-off       engine    2.1, working, PASS      +0.378     0        +0.086    0         0            1,092,722
sign-off       top       2.1, tree trial, FAIL   +0.096     0        +0.124    0         0            5,377,098
flat           both      2.1 tree trial          +0.095     0        +0.081                           5,377,098
sign-off       engine    2.1, clean, PASS        +0.378     0        +0.086    0         0            1,092,722
sign-off       top       2.1, clean, PASS        +0.004     0        +0.113    0         0            5,377,098
flat           both      2.1 clean run, a0f1e7d  +0.004     0        +0.086                           5,377,098
sign-off       engine    2.2, working, PASS      +0.352     0        +0.123    0         0            1,092,722
sign-off       top       2.2, working, PASS      +0.247     0        +0.112    0         0            5,377,098
flat           both      2.2 working build       +0.247     0        +0.121                           5,377,098
sign-off       engine    2.2, clean, PASS        +0.352     0        +0.123    0         0            1,092,722
sign-off       top       2.2, clean, PASS        +0.247     0        +0.112    0         0            5,377,098
flat           both      2.2 clean run, e3efdb2  +0.247     0        +0.121                           5,377,098
=============  ========  ======================  =========  =======  ========  ========  ===========  ====================

The flat rows are the project's flat timing of both levels
(``check-flat-top``), on the sign-off runs' netlists and parasitics of the
layouts below. Like the other rows they give setup in func mode at the slow
corner; the worst setup over every mode is given beside it.

=======================  ==========================================  ======================  ============
Row                      Layouts and run                             Worst setup, any mode   Func setup
=======================  ==========================================  ======================  ============
first pass layouts       first layout pass, top with the first       +0.284 (func)           +0.284
                         trunk buffer over the port, main tree
1.0 clean run, 64a0833   release 1.0, clean ``make signoff`` of      +0.280 (shift)          +0.281
                         commit 64a0833
1.1 clean run, fdf899c   release 1.1, clean ``make signoff`` of      +0.064 (bist)           +0.099
                         commit fdf899c
1.2 clean run, 734d840   release 1.2's ECO layout, clean             +0.025 (bist)           +0.060
                         ``make signoff`` of commit 734d840
1.3 working build        release 1.3's layouts, working build of     +0.677 (every mode)     +0.677
                         commits a1b41f3 to a8ba29c, no clean run
1.3 clean run, e4edf20   release 1.3's final layouts, clean          +0.532 (func, bist)     +0.532
                         ``make signoff`` of commit e4edf20
2.0 survey fixes         release 2.0's first layouts at 6.5 ns,      not run                 +0.124
                         func at the slow corner only (hold at the
                         slow corner)
2.0 engine copies        second layouts, per-engine registers;       +0.106 (func, bist)     +0.106
                         boundary table failed on the BIST outputs
2.0 working build        final layouts, working build of commit      +0.096 (func, bist)     +0.096
                         d7bcc20
2.0 clean run, 512bb83   release 2.0's final layouts, clean          +0.096 (func, bist)     +0.096
                         ``make signoff`` of commit 512bb83
2.1 tree trial           2.1 layouts with the top's tree built       +0.095 (func, bist)     +0.095
                         without drive-16 cells, taken back
2.1 clean run, a0f1e7d   release 2.1's final layouts, clean          +0.004 (func, bist)     +0.004
                         ``make signoff`` cloned at 8f663e2
2.2 working build        release 2.2's final layouts, working        +0.247 (func, bist)     +0.247
                         build of commit d1eb235
2.2 clean run, e3efdb2   release 2.2's final layouts, clean          +0.247 (func, bist)     +0.247
                         ``make signoff`` of commit e3efdb2
=======================  ==========================================  ======================  ============

2. Records
==========

The records behind the rows are listed below. The engine's sign-off rows
from the second pass on read the kit's Liberty, and the top's only its last
row; the others read the flow platform's copy (``liberty.rst``, section 5).
The second pass's top ECO row reads setup with the test inputs at 0, where a
flow-only path through the reset bypass stays negative (``top_route.rst``).
The final top ECO row is that path, as the flow's two-scene session reads it
(``closure.rst``, section 2). The rows from "1.1" on are release 1.1's
layouts (``release_1_1.rst``); its first sign-off runs failed on the record
file, a crossing entry and the levels check, which followed from them. The
row "1.1, bridges reserved" is the top's run with the Metal2 blockages over
the unused revision bridges left in its final layout: it failed the routing
check only (12 shorts with an obstruction), and the figures of the row are
those of that run, equal to the release's. Once the blockages were taken out
after the last route, the release rows are of commit fdf899c. The rows from
"1.2" on are release 1.2's ECO on that layout (``release_1_2.rst``); its
ECO row is the flow's own timing after the ECO stage. The rows from "1.3" on are
release 1.3's new layouts on the working build (``release_1_3.rst``). Its
first top route left two router faults at the pin edge of a reorder macro,
which the ECO stage's timing then could not extract, so that row has no
slack; the next route, with further rounds, closed in the ECO stage. Its
first top sign-off failed only on a stale crossing entry. The engine and the top were then laid out again,
with the engine's pins from release 1.0's record and shared tie cells; the
engine's first sign-off of that layout failed only on the record file (wire
length 2.2% over), and the rows "1.3, clean" are the clean ``make signoff``
of commit e4edf20. The rows from "2.0" on are release 2.0's layouts at 6.5 ns
(``release_2_0.rst``): the engine laid out again against its 6.5 ns budgets,
and the top first with the speed survey's fixes, then with the per-engine
registers at the engine boundary, then with the BIST fail flags held beside
the engines. The engine's first sign-off failed on its configuration's
``REVISION`` and on the record file, the top's on ``levels`` and the record
file; the working rows are the runs with ``--record``, and the rows "2.0,
clean" are the clean ``make signoff`` of commit 512bb83. The rows from "2.1" on are
release 2.1's layouts (``release_2_1.rst``): the engine with its power
changes, first with the memory clocks one tree stage early (not adopted),
the top first on an engine one row taller (router faults at the engine's
pins), then with its tree built without drive-16 cells (taken back after the
slow timed run failed), and the rows "2.1, clean" are the clean
``make signoff`` that was cloned at 8f663e2 for release 2.1 (a0f1e7d).
The rows from "2.2" on are release 2.2's layouts (``release_2_2.rst``),
with the mended gap rule, the 0.1 ns hold margin and the synchronizers
and output stage beside their pins. The working rows are the runs with
``--record`` on commit d1eb235. The rows "2.2, clean" are the clean
``make signoff`` cloned at commit e3efdb2 (release 2.2 is 658d882), whose
sign-off figures and flat check equal those of the working build.

=========================  =================================================
Record                     Content
=========================  =================================================
``synthesis.rst``          first synthesis, cell counts, choice of ``TAPS``
``layout.rst``             floorplans, grids, scan chains, placement
``engine_route.rst``       engine clock tree and routing
``engine_eco.rst``         engine hold repair on the routed database
``engine_signoff.rst``     engine sign-off run
``top_route.rst``          top clock trunk and routing
``top_signoff.rst``        top sign-off runs
``checks_engine.rst``      the project's own checks on the engine
``checks_top.rst``         the project's own checks on the top
``rtl_freeze.rst``         RTL freeze and outlines
``closure.rst``            final layout pass, its sign-off, F1 to F9, clean run
``liberty.rst``            the kit's Liberty against the platform's copy
``em_ir.rst``              current density and IR reports
``chip_netlist.rst``       whole-chip netlist simulation
``bench_simulator.rst``    the bench on the team's simulator
``views.rst``              hand-off views and their checks
``release_1_1.rst``        release 1.1: spare cells, revision trial, capture,
                           faults G1 to G6, clean run and release runs
``release_1_2.rst``        release 1.2: the metal ECO, its sign-off and checks,
                           faults H1 and H2, clean run and release run
``release_1_3.rst``        release 1.3: new base layers, the speed survey,
                           clean run and release runs
``release_2_0.rst``        release 2.0: the 153.8 MHz grade, clean run and
                           release runs
``release_2_1.rst``        release 2.1: power recovery, the breakdown, clean
                           run and release runs
``release_2_2.rst``        release 2.2: lost samples at a run's start, hold
                           into the SRAMs, reset clear at the outputs, clean
                           run and release runs
=========================  =================================================
