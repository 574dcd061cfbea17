..
   ===========================================================================
   closure.rst -- final layout pass and its sign-off
   ===========================================================================

=====================================
Froe-TCD: Closure of Both Levels
=====================================

1. Verdicts
===========

The final layouts come from the flow of commit ec985ac, on the outlines of
the second pass. The engine's clock root buffer now stands at its clock pin,
its timing views are written from sign-off's per-corner parasitics, and the
top was placed and routed against those views. Both levels were signed off
with whole runs, each written to ``runs/signoff.csv`` with ``--record``
(engine at commit 2578588, top at commit 64a0833). The verdicts are listed
below.

==========  ==============  ===============================================
Level       Verdict         Notes
==========  ==============  ===============================================
tcd_engine  SIGNOFF PASS    29 checks passed; its own bench is the bench
froe_tcd    SIGNOFF PASS    30 checks passed, ``levels`` on the engine's PASS
==========  ==============  ===============================================

The worst slack of each mode and corner, in ns, is given below (setup at
register inputs and ports, hold likewise). Both levels read the kit's
Liberty at every corner.

=====================  ===============  ===============  ===============  ===============
Mode, corner           Engine setup     Engine hold      Top setup        Top hold
=====================  ===============  ===============  ===============  ===============
func, slow             +0.582           +0.398           +0.281           +0.381
func, typical          +1.928           +0.236           +2.167           +0.232
func, fast             +2.239           +0.114           +2.774           +0.130
shift, slow            +4.599           +0.398           +0.281           +0.381
shift, typical         +5.727           +0.236           +3.041           +0.232
shift, fast            +6.365           +0.114           +4.598           +0.130
bist, slow             +0.582           +0.358           +0.281           +0.381
bist, typical          +1.928           +0.239           +2.167           +0.232
bist, fast             +2.234           +0.117           +2.774           +0.130
=====================  ===============  ===============  ===============  ===============

The top's worst setup path is the bounded crossing from
``u_input_stage.output_start[2]`` (``core_clk``) to ``u_reorder_read.block[1]``
(``rx_clk``), 6.87 ns of logic under its 7.5 ns ``set_max_delay``. The
engine's worst in shift mode is its ``core_rst_n`` bound of 7.5 ns, which
the 40 ns shift period does not relax.

The other figures of the two runs follow.

=====================================  ==========================  ==========================
Figure                                 tcd_engine                  froe_tcd
=====================================  ==========================  ==========================
die                                    1320.00 x 827.82 um         3065.76 x 1753.92 um
die area (goal)                        1,092,722 (1,094,000) um2   5,377,098 (5,420,000) um2
routed utilization                     53.90% of the core          90.2% (engines as macros)
cells, synthesis                       19,373                      4,170 own, 79,545 placed
power at the workload, typical         21.17 mW                    94.44 mW, engines included
IR drop, worst rail                    0.091% (0.6%)               0.474% (1.0%)
core_clk mean arrival, slow            1.237 ns                    1.873 ns
DRC, LVS, antennas, router             0                           0
coverage, lines and branches           100%, 100%                  100%, 100%
mutants, all and control               93.3%, 85%                  86.7%, 100%
=====================================  ==========================  ==========================

2. Changes of the Final Pass
============================

The second pass left two project checks failing and one configuration
error that no check had caught. Each was fixed at its cause.

==============================  ===============================================  ======================  ======================
Item                            Cause and fix                                    Before                  After
==============================  ===============================================  ======================  ======================
engine clock trunk              the router draws the wire leaving a pin at the   15.54 um of Metal4 at   0.84 um pin access,
                                default width, and the root buffer stood 15 um   0.20 um, check fails    check passes
                                from the pin; ``flow/tcd_engine/clock.tcl`` now
                                moves the root buffer to the pin's row at the
                                core's east edge
engine timing views             written from the flow's extraction, nominal at   up to 239 ps off flat   within 4.9 ps of flat
                                every corner; now one session per corner on the  timing (slow)           at every corner
                                parasitics of a parasitics-only sign-off run
top view check                  the top's SDC drops hold ``-to`` the engines'    ``test_mode`` hold 151  within 9.1 ps at every
                                reset and BIST enable pins, which bind only      ps apart (slow)         port and corner
                                where the engines are views; the check's flat
                                side drops the same paths through them
top Liberty                     the top's sign-off configuration named only the  setup +0.516 ns, 0.235  setup +0.281 ns, equal
                                SRAM files, so its cells were timed on the       ns from the flat check  to the flat check
                                platform's copy; ``[[corner]]`` entries added
==============================  ===============================================  ======================  ======================

Two checks were added. ``check-antenna-top`` runs the kit's antenna deck,
made to count no diode on a net whose ratio it judges, on the top's GDS,
because the engine abstract carries no diffusion and sign-off's antenna
check cannot see the nets that cross the engines' edges. It finds no marker
in 31 rules; the same GDS without its 707 antenna diodes gives 468 markers
and fails. ``make signoff`` now runs every project check with ``-k``, so
that one failing check no longer hides the others.

The top's flow reports a setup miss of -0.09 ns on ``u_engine*/core_rst_n``
after its ECO. It comes from ``test_mode`` through the reset bypass, whose
input delay the flow, with two scenes loaded, counts from the reference
register's propagated arrival (1.97 ns); a session with one corner gives
+2.09 ns on the same path. Sign-off holds ``test_mode`` constant in every
mode. Two ``sg13g2_buf_16`` that repair put on ``test_mode``
(``rebuffer240``, ``rebuffer246``) stand on this path.

3. Findings F1 to F9
====================

Each finding is a row of the design review. The figures before come from
the first pass, those after from the final runs.

======  ===============================================  ===============================  ===============================
Item    Cause and fix                                    Before                           After
======  ===============================================  ===============================  ===============================
F1      outline grown by 1.18, measured 1.098; the       51.6%, 1,143,275 um2 outline     53.90%, 1,092,722 um2 outline
        measured factor and the nearest row are used
F2      engine mutants judged at the chip's ports;       90% / 65% control                93.3% / 85% control
        the engine's own bench
F3      ``sts_busy`` drove nothing at the top; the       4 open ports at the top          port and 2 registers removed
        port and its logic removed
F4      tie buffers on scan outputs left unloaded by     37 open outputs (4 per engine,   0 at both levels
        stitching; stitching removes them                21 at the top)
F5      10 um taps over 3 um straps: the IR solver       VDD 0.486%, VSS 0.825%; south    VDD 0.439%, VSS 0.474%; taps
        joined the south VSS taps to nothing; taps as    VSS taps 0 mA, north up to       7.38 to 8.03 mA
        wide as their straps                             14.06 mA
F6      flat timing on the kit's Liberty, sign-off on    150 ps apart on the worst path   one set, the kit's, at both
        the platform's copy; the kit's for both                                           levels (top from the final
                                                                                          pass, section 2)
F7      exclusion reason said 3, the folded sum is at    one exclusion at the top         branch and exclusion removed
        most 5; never-taken branch removed
F8      ``rx_clk`` chain recorded as 126 and 108         two figures                      108, chain plan in the
                                                                                          specification
F9      two clock-gate models; the bench only in         two models                       one model; bench runs on the
        Verilator                                                                         team's simulator too
======  ===============================================  ===============================  ===============================

Repair also hung buffers and one register directly on the engine's
``core_rst_n`` port net beside its port buffer, which sign-off's electrical
check failed on a trial run of the second pass (``port_buffers``). The
nets between ports and their buffers are kept out of repair.

4. Clean Run of make signoff
============================

``make signoff`` ran in a fresh clone of commit 64a0833 on an empty build
folder, in one go: synthesis of both levels, both layouts to GDS, the
engine's parasitics-only run and its views, the whole sign-off of each
level, every project check, then the views and their checks. It took
2,312 s (38.5 minutes) and ended with exit status 0.

==========================  ================================================
Step                        Outcome
==========================  ================================================
tcd_engine sign-off         SIGNOFF PASS, 29 checks; ``record`` found every
                            recorded figure again
froe_tcd sign-off           SIGNOFF PASS, 30 checks; ``levels`` and
                            ``record`` pass
project checks              all pass (table below)
view LEF checks             pass at both levels
view Liberty checks         pass at every corner of both levels, within
                            4.9 ps (engine) and 9.1 ps (top)
==========================  ================================================

In the clone, ``lock`` found no locked limits beside the project and was
not applicable; it passes in the main work tree and in the release runs of
section 5.

The project checks of that run are listed below.

====================================  ==================================================  ========
Check                                 Result                                              Verdict
====================================  ==================================================  ========
flat timing, every mode, slow, fast   setup +0.281 ns (func, slow, the top's bounded      pass
                                      crossing), hold +0.115 ns (engine alone, fast),
                                      +0.116 ns both levels
flat ``core_clk`` tree, slow          insertion 2.070 ns (5.1), skew 0.285 ns (0.8)       pass
IR, both levels added, workload       VDD 0.507%, VSS 0.565% (1.6%)                       pass
IR, both levels, 1.25 x peak          VDD 0.634%, VSS 0.707% (2.0%)                       pass
top taps, each rail                   7.38 to 8.03 mA                                     pass
worst current density, workload       engine VSS Metal1 27.5%; top VSS Metal1 24.9%,      pass
                                      TopVia2 15.1%, tap 16.7% of the DC limit (48%)
engine and top clock trunks           every trunk segment at twice the minimum width      pass
                                      beyond its pin access
antennas across the engines' edges    0 markers in 31 rules                               pass
scan shift                            4 engine chains, 21 top chains                      pass
four-state reset                      RTL, engine netlist, top netlist, whole chip        pass
netlist function                      engine bench and chip bench on the final netlists   pass
whole chip, zero delay                all 11 bench runs; throughput 100%, latency 544,    pass
                                      spread 0; BIST and fault runs as expected
whole chip, SDF (typical)             workload, BIST and faults pass                      pass
engine outline                        53.90%, 1,092,722 um2                               pass
====================================  ==================================================  ========

The planted faults of every project check (``make checks-faults``) were
run in the main work tree on the same layouts, and each check failed on
its fault.

5. Release Runs
===============

``signoff run --release`` was then run on each level in the clean run's
build, engine first. Both apply the release bars, with nothing open and
``lock`` comparing the locked limits. Their last lines follow.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults

The engine's run notes that the kit's extra DRC rules were not run, since
a release of over 10,000 cells leaves them out, and both note that density
was not checked (``doc/integration.rst``). The engine's run took 285 s and the top's 555 s
on 14 cores.

6. Second Pass
==============

The second pass (flow of 91c883a) gave SIGNOFF PASS at both levels, with
engine setup +0.587 ns and hold +0.112 ns and top setup +0.732 ns and hold
+0.128 ns; the top's figures rested on the platform's cell Liberty. Its
clean ``make signoff`` (commit 0491a9f, 1,602 s) ended with exit status 2 on
the engine trunk and view Liberty checks of section 2.
