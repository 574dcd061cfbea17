..
   ===========================================================================
   closure.rst -- second layout pass and its sign-off
   ===========================================================================

=====================================
Froe-TCD: Closure of Both Levels
=====================================

1. Verdicts
===========

The second layout pass resized the engine for 54% and rebuilt both levels
from synthesis to GDS with the flow of commit 91c883a. Whole sign-off runs
of both levels, each written to ``runs/signoff.csv`` with ``--record``, gave
the verdicts below.

==========  ==============  ===============================================
Level       Verdict         Notes
==========  ==============  ===============================================
tcd_engine  SIGNOFF PASS    29 checks passed; its own bench is the bench
froe_tcd    SIGNOFF PASS    30 checks passed, ``levels`` on the engine's PASS
==========  ==============  ===============================================

The worst slack of each mode and corner, in ns, is given below (setup at
register inputs and ports, hold likewise).

=====================  ===============  ===============  ===============  ===============
Mode, corner           Engine setup     Engine hold      Top setup        Top hold
=====================  ===============  ===============  ===============  ===============
func, slow             +0.587           +0.403           +0.732           +0.393
func, typical          +1.937           +0.228           +2.105           +0.254
func, fast             +2.249           +0.112           +2.756           +0.128
shift, slow            +13.400          +0.403           +0.732           +0.393
shift, typical         +13.962          +0.228           +3.438           +0.254
shift, fast            +14.274          +0.112           +4.868           +0.128
bist, slow             +0.587           +0.359           +0.732           +0.393
bist, typical          +1.934           +0.228           +2.105           +0.254
bist, fast             +2.243           +0.112           +2.756           +0.128
=====================  ===============  ===============  ===============  ===============

Both runs read the kit's Liberty files at every corner. The first pass was
signed off on the flow platform's older copy, which read the engine's
setup about 150 ps better (``runs/liberty.rst``), so the engine's +0.955 ns
of the first pass and its +0.587 ns here are not on the same basis.

The other figures of the two runs follow.

=====================================  ==========================  ==========================
Figure                                 tcd_engine                  froe_tcd
=====================================  ==========================  ==========================
die                                    1320.00 x 827.82 um         3065.76 x 1753.92 um
die area (goal)                        1,092,722 (1,094,000) um2   5,377,098 (5,420,000) um2
routed utilization                     53.90% of the core          90.2% (engines as macros)
cells, synthesis                       19,373                      4,170 own, 79,545 placed
power at the workload, typical         21.16 mW                    94.03 mW, engines included
IR drop, VDD / VSS                     0.067% / 0.092% (0.6%)      0.438% / 0.473% (1.0%)
core_clk mean arrival, slow                                        1.797 ns
DRC, LVS, antennas, router             0                           0
coverage, lines and branches           100%, 100%                  100%, 100%
mutants, all and control               93.3%, 85%                  86.7%, 100%
=====================================  ==========================  ==========================

The engine's power now comes from its own bench's workload run, which keeps
all four pairs busy at the full block rate; the first pass took it from the
chip bench (17.6 mW).

2. Findings F1 to F9
====================

Each finding is a row of the design review. The figures before come from
the first pass, those after from the runs of section 1.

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
F5      10 um taps over 3 um straps: the IR solver       VDD 0.486%, VSS 0.825%; south    VDD 0.438%, VSS 0.473%
        joined the south VSS taps to nothing; taps as    VSS taps 0 mA, north up to
        wide as their straps                             14.06 mA
F6      flat timing on the kit's Liberty, sign-off on    150 ps apart on the worst path   one set, the kit's
        the platform's copy; the kit's for both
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
nets between ports and their buffers are now kept out of repair; the next
run passed.

3. Project Checks on the Second Pass
====================================

``make checks check-floorplan-final`` ran on the same layouts and sign-off
runs (build of the main work tree, commit eabed59 with the netlist check of
0491a9f). All checks pass except the engine's clock trunk.

====================================  ==================================================  ========
Check                                 Result                                              Verdict
====================================  ==================================================  ========
flat timing, every mode, slow, fast   setup +0.587 ns (func, slow), hold +0.083 ns        pass
                                      (shift, fast, at ``cfg_out_data[6]``)
flat ``core_clk`` tree, slow          insertion 2.069 ns (5.1), skew 0.215 ns (0.8)       pass
IR, both levels added, workload       VDD 0.505%, VSS 0.565% (1.6%)                       pass
IR, both levels, 1.25 x peak          VDD 0.632%, VSS 0.706% (2.0%)                       pass
top taps, each rail                   7.29 to 8.01 mA, mean 7.84 mA                       pass
worst current density, workload       VSS Metal1 wire 21.4%, TopVia2 14.8%, tap 16.6% of  pass
                                      the DC limit (48%)
top clock trunk                       double width, worst 6.84% of the limit              pass
engine clock trunk                    ``core_clk`` port net 15.54 um of Metal4 at 0.20    fail
                                      um, tapered by the router from the pin
scan shift                            4 engine chains, 21 top chains                      pass
four-state reset                      RTL, engine netlist, top netlist, whole chip        pass
netlist function                      engine bench and chip bench on the final netlists   pass
whole chip, zero delay                all 11 bench runs; throughput 100%, latency 544,    pass
                                      spread 0; BIST and fault runs as expected
whole chip, SDF (typical)             workload, BIST and faults pass                      pass
engine outline                        53.90%, 1,092,722 um2                               pass
====================================  ==================================================  ========

The engine trunk failed because the router draws the first 15.54 um from
the ``core_clk`` port pin at minimum width, its taper near a pin, while the
tree's root buffer sits that far from the pin. On the first pass the root
buffer stood beside the pin. The fix, a buffer placed at the pin ahead of
the tree as at the top, needs a new engine layout and was not made in this
pass; the check stays in ``signoff/pending`` as ``engine_trunk``.

The Liberty-against-flat-timing check of the hand-off views fails as well
(``runs/views.rst``), because the engine's views come from the flow's
nominal extraction; it stays in ``signoff/pending`` as ``views_liberty``.

4. Clean Run of make signoff
============================

``make signoff`` ran in a fresh clone of commit 0491a9f on an empty build
folder, in one go: synthesis of both levels, both layouts to GDS, the whole
sign-off of each level, the project's checks, then the views and their
checks. It took 1,602 s (26.7 minutes) and ended with exit status 2.

==========================  ================================================
Step                        Outcome
==========================  ================================================
tcd_engine sign-off         SIGNOFF PASS, 29 checks (record included)
froe_tcd sign-off           SIGNOFF PASS, 30 checks (levels, record)
engine scan, reset, flat    pass
engine IR and current       pass
engine clock trunk          FAIL, ``core_clk`` 15.54 um at default width
other project checks        not reached: make stops at the first failing
                            check; section 3 gives them on the same layouts
view LEF checks             pass at both levels
view Liberty checks         FAIL, largest differences: engine -0.239 ns
                            (slow), -0.078 (typical), +0.116 (fast); top
                            -0.158, -0.063, -0.060
==========================  ================================================

Both sign-off verdicts therefore come from one clean run. Its layouts equal
those of sections 1 and 3, since the record check found every figure of the
recorded runs again.

