..
   ===========================================================================
   em_ir.rst -- supply drop, current density and clock trunk of both levels
   ===========================================================================

=================================================
Froe-TCD Layout: IR Drop, Current Density, Trunk
=================================================

1. Result
=========

``check-ir-engine``, ``check-ir-top``, ``check-trunk-engine`` and
``check-trunk-top`` ran on the first-pass sign-off runs of both levels
(``build/signoff/tcd_engine`` and ``build/signoff/froe_tcd``). The engine
passes both of its checks and the top passes the trunk check. The top's IR
check fails because its five south VSS taps carry no current in the
analysis (section 5). With the taps drawn as wide as their straps, the top
passes too. Every figure of the top, and so every sum of both levels, rests
on the engine's abstract and is an estimate (section 2).

The main figures are listed below. Shares are of the technology LEF's DC
current density limit.

====================================  ======================  ======================  ===========
Figure                                Workload                1.25 x peak             Limit
====================================  ======================  ======================  ===========
engine drop, VDD and VSS              0.025%, 0.027%          0.032%, 0.033%          0.6%, 0.75%
top drop, VDD and VSS, first pass     0.486%, 0.825%          0.608%, 1.031%          1.0%, 1.25%
both levels, VSS, first pass          0.852%                  1.065%                  1.6%, 2.0%
top drop, taps 3 um                   0.383%, 0.381%          0.478%, 0.477%          1.0%, 1.25%
both levels, taps 3 um                0.408%                  0.510%                  1.6%, 2.0%
engine worst wire, via, tap           9.0%, 0.85%, 1.3%       11.2%, 1.1%, 1.7%       48%, 60%
top worst wire, via, tap, first pass  29.3%, 25.0%, 29.3%     36.6%, 31.2%, 36.6%     48%, 60%
top worst wire, via, tap, taps 3 um   22.1%, 12.9%, 14.2%     27.7%, 16.1%, 17.8%     48%, 60%
least top tap over the mean           0% (VSS south)                                  25%
trunk segments under twice minimum    0 of 87 away from pins                          0
trunk worst average current           8.55% at 1.25 x peak                            60%
====================================  ======================  ======================  ===========

1.1 Second Pass
---------------

The same checks on the second-pass sign-off runs (``runs/closure.rst``) gave
the figures below. The engine's power now comes from its own bench's
workload run (21.16 mW against 17.63 mW from the chip bench), and the top's
taps are as wide as their straps. ``check-ir-*`` and ``check-trunk-top``
pass; ``check-trunk-engine`` fails on the engine's ``core_clk`` port net
(``runs/closure.rst``, section 3).

====================================  ======================  ======================  ===========
Figure                                Workload                1.25 x peak             Limit
====================================  ======================  ======================  ===========
engine drop, VDD and VSS              0.067%, 0.092%          0.084%, 0.115%          0.6%, 0.75%
top drop, VDD and VSS                 0.438%, 0.473%          0.548%, 0.591%          1.0%, 1.25%
both levels, VDD and VSS              0.505%, 0.565%          0.632%, 0.706%          1.6%, 2.0%
engine worst wire (VSS Metal1)        26.4%                   33.0%                   48%, 60%
top worst wire, via, tap (VSS)        21.4%, 14.8%, 16.6%     26.7%, 18.6%, 20.8%     48%, 60%
top taps, each rail                   7.29 to 8.01 mA         9.1 to 10.0 mA
====================================  ======================  ======================  ===========

2. Activity, Power and Estimates
================================

Currents and drops are taken from sign-off's own ir output,
``ir/NET.current.csv`` and ``ir/NET.voltage.csv`` in each run folder. That
analysis draws the power of sign-off's power check. The activity comes from
the workload run of the bench (random PAM5 on all pairs at full rate,
``TAPS`` taps per pair at their largest magnitude, maximum noise, 44 blocks),
on the final netlist at the typical corner (1.20 V, 25 C) in mode ``func``.
Each check reads the run and mode from the run's ``report.json`` and fails
unless the run is the workload.

The power of each level is listed below.

===========  ==========  ===========  ======================================================
Level        Workload    1.25 x peak  Parts that rest on models
===========  ==========  ===========  ======================================================
engine       17.63 mW    22.03 mW     SRAM macros 5.77 mW (32.7%)
top          79.92 mW    99.90 mW     4 x ``tcd_engine`` 70.5 mW (88.2%), SRAMs 1.6 mW
===========  ==========  ===========  ======================================================

The SRAM Liberty gives a single power figure per pin and event, not a
table, and the macros draw it at their LEF supply pins. At the top, each
engine counts with the power of its own run, drawn at its TopMetal1 pins as
the abstract gives them. Every figure at the top therefore rests on the
abstract and is marked as an estimate. At the engine, a figure is marked
when its place lies within an SRAM outline. None of the engine's worst
items does.

3. Limits
=========

The Design Plan, section 8, sets the drop at 2% per rail at 1.25 times peak
power (1.6% at the workload), and current density at 60% of the DC limit at
1.25 times peak (48% at the workload). It gives no peak figure of its own.
Both of its pairs differ by exactly the factor 1.25, so the peak is the
workload's power. The workload is also the most active functional case,
with all four engines busy. The static analysis is linear, so every current
and drop at 1.25 times peak is the workload's multiplied by 1.25.

The checks apply the following limits. A drop is the worst terminal of the
level against its own supply. The drops of both levels are added for the
chip.

======================================  ===========  ===========
Limit                                   Workload     1.25 x peak
======================================  ===========  ===========
top, from its taps                      1.0%         1.25%
engine, from its pins                   0.6%         0.75%
both levels added                       1.6%         2.0%
every wire, via and tap                 48%          60%
least source tap, share of the mean     25%          25%
======================================  ===========  ===========

A wire segment is measured at its narrowest cross-section. A via resistor
is charged to the nearest via array of its cut layer, and the array's
current is divided by its cuts. An engine tap is a TopMetal1 pin, and its
current is the sum over the segments that cross the pin's edge. A top tap is
a ``[power]`` source of ``signoff/froe_tcd.toml``. Its current is the sum
over the segments that leave the analysis nodes within 5 um of the point,
because the solver merges a source's node into any node up to half its
10 um node pitch away.

4. Engine
=========

The engine's report (``build/checks/ir_engine.txt``) is excerpted below.

::

   VDD: drop 0.306 mV (0.025%) at FILLER_84_1235/VDD (597.12, 325.08)
   VDD: 1.25 x peak drop 0.382 mV (0.032%), level budget 0.60% and 0.75%
   VSS: drop 0.319 mV (0.027%) at FILLER_83_1233/VSS (597.60, 321.30)
   VSS: 1.25 x peak drop 0.399 mV (0.033%), level budget 0.60% and 0.75%
   rail item  layer      place                 size                 workload           1.25 x peak
   VDD  wire  Metal1     (  848.61,   378.23)  0.26 um     0.0157 mA   6.05%     0.0197 mA   7.56%
   VDD  via   Via4       (  603.12,   325.08)  7 cuts      0.0239 mA   0.85%     0.0299 mA   1.07%
   VDD  tap   TopMetal1  (  495.12,   423.36)  3.00 um     0.5928 mA   1.32%     0.7410 mA   1.65%
   VSS  wire  Metal1     (  672.31,   404.21)  0.26 um     0.0233 mA   8.97%     0.0291 mA  11.21%
   VSS  via   Via4       (  801.12,   381.78)  7 cuts      0.0228 mA   0.82%     0.0285 mA   1.02%
   VSS  tap   TopMetal1  (  585.12,   423.36)  3.00 um     0.5939 mA   1.32%     0.7424 mA   1.65%
   IR-EM PASS

The worst wires are the slanted links by which the analysis joins a cell's
terminal to its rail. They are measured across the cell's 0.26 um pin
finger, so they overstate the rail itself.

5. Top
======

5.1 First pass
--------------

The rails are drawn alike, yet VSS dropped 0.825% against 0.486% for VDD.
The top's report shows where the current left:

::

   VDD: taps 5.21 5.19 4.71 5.16 5.18 8.23 8.20 8.36 8.17 8.20 mA, mean 6.66 mA
   VSS: taps 0.00 0.00 0.00 0.00 0.00 13.26 13.20 14.06 13.02 13.06 mA, mean 6.66 mA
   VSS  wire  TopMetal2  ( 1584.75,  1780.10)  3.00 um    14.0600 mA  29.29%    17.5750 mA  36.61%  estimate
   VSS  via   TopVia2    (  360.00,  1770.48)  3 cuts      7.4960 mA  24.99%     9.3700 mA  31.23%  estimate
   VSS  tap   TopMetal2  ( 1584.00,  1789.72)  3.00 um    14.0600 mA  29.29%    17.5750 mA  36.61%  estimate
   IR-EM FAIL: VSS tap at (360.0, 2.0) carries 0% of the mean, so it is not joined to the grid

The layout has no fault. Every TopMetal2 strap runs unbroken from edge to
edge, and no TopVia2 stack or ring joint is missing. The fault is in how
the IR solver (OpenROAD's PSM, which sign-off's ir check runs) models a
tap. A tap is 10 x 4 um, drawn over the end of a 3 um strap. The solver
splits the union into the strap and two wings, which leaves nodes on the
strap's two edges but none on its centre line. It then links each node to
its nearest node not yet linked. The two edge nodes take each other first,
so the tap joins the strap only when the strap's lowest node lies nearer to
the tap than to the next node up:

- At a south VDD tap, the lowest node is the TopVia2 of the outer ring, at
  y = 12.24 um. It lies 10.35 um from the tap and 12.76 um from the next
  node, so the tap is joined, but only through the ring.
- At a south VSS tap, the lowest node is at y = 15 um. The inner ring's
  TopVia2 (y = 21.24 um) is nearer to it than the tap, so the tap's only
  link is one of 1,788 um to the north tap, which carries 1e-18 A.
- A north tap always takes the strap's last node.

All 66.6 mA of VSS therefore left by the north taps. The middle one, over
the spine, took the most.

5.2 Taps as wide as their straps
--------------------------------

The first-pass DEF was copied with only the 20 tap and pin boxes narrowed
from 10 um to 3 um. It was then run through sign-off's power and ir checks
alone, with the first-pass engine views and the RTL of the first pass. The
power was unchanged, at 79.92 mW. The copy is not kept. The result is
compared below.

==========  ==========================  ==========================
Figure      10 um taps                  3 um taps
==========  ==========================  ==========================
VDD drop    5.833 mV, 0.486%            4.593 mV, 0.383%
VSS drop    9.896 mV, 0.825%            4.575 mV, 0.381%
VDD taps    4.71 to 8.36 mA             6.41 to 6.73 mA
VSS taps    0.00 to 14.06 mA            6.50 to 6.83 mA
worst tap   14.06 mA, 29.3%             6.83 mA, 14.2%
==========  ==========================  ==========================

Every tap then carries between 0.96 and 1.03 times the mean, and both rails
drop alike. The change belongs in ``add_supply_taps`` of
``flow/froe_tcd/grid.tcl``, where the tap width becomes ``$strap_width``.
The top's next layout is to be checked with it.

6. Clock Trunk
==============

The trunk runs from the ``core_clk`` pin through the top's seven nets to the
engine pins. In the engine it continues through the port net and the root
buffer's net, which are the same in all four copies. The current is
``C * V * f`` at 133.3 MHz, at the corner where it is largest. Every segment
is taken to carry the whole net's charge, which errs on the safe side. RMS
and peak current follow from the clock slew of each run (66 ps in the
engine, 59 ps at the top). The kit gives only a DC average limit, so only
the average is judged. RMS and peak are listed against the same limit for
reference. Shares are at 1.25 times peak.

=====================  ========  ========  =======  ========  =========  =========  ========
Net                    Iavg mA   Irms mA   Ipk mA   Avg %     RMS %      Peak %     Taper
=====================  ========  ========  =======  ========  =========  =========  ========
top ``core_clk``       0.0036    0.057     0.450    1.12      8.9        70         0.96 um
``clk_spine1954``      0.0059    0.094     0.745    0.92      14.7       116        0
``clk_spine1953``      0.0133    0.211     1.674    4.15      32.9       262        1.38 um
``clk_spine1952``      0.0064    0.102     0.807    2.00      15.9       126        0.25 um
``clk_centre1951``     0.0147    0.234     1.857    4.60      36.5       290        1.21 um
``clk_west1947``       0.0109    0.174     1.381    8.55      27.2       216        1.10 um
``clk_east1948``       0.0103    0.164     1.300    3.22      25.6       203        1.10 um
engine ``core_clk``    0.0021    0.031     0.236    0.65      4.9        37         0.84 um
``clknet_0_core_clk``  0.0190    0.285     2.144    5.94      44.6       335        1.26 um
=====================  ========  ========  =======  ========  =========  =========  ========

The RMS and peak shares are taken at the trunk width. At the pin tapers,
RMS reaches 136% of the derated limit on ``clk_west1947``'s 0.16 um Metal1
access, over 0.48 um. Every net carries ``clock_double``. Of the 87
segments, 22 are pin accesses at the default width, the longest 1.38 um
(the script allows 2 um). The other 65 are at twice the minimum width or
more. Each report lists every segment with its width and twice the
layer's minimum.

7. Planted Faults
=================

Each check was seen to fail on a copy with one fault, through
``make checks-faults``. The results are listed below.

==============  ==================================================  ==========================================================
Check           Fault                                               Result
==============  ==================================================  ==========================================================
IR and EM       every engine VDD current 20 times                   VDD wire at 151.3% of the DC limit at 1.25 x peak
supply taps     top's middle north VSS tap carrying nothing         VSS tap at (1584.0, 1789.72) carries 0% of the mean
trunk           ``clock_double`` at 0.20 um on Metal5                both engine trunk nets under twice the minimum width
==============  ==================================================  ==========================================================

The tap fault was also run on the copy with 3 um taps, on which the check
otherwise passes. It failed there on that tap alone.

8. Open Points
==============

- The figures are of the first-pass layouts. The final routed layouts of
  both levels are to be reported by ``make signoff`` once they exist.
- The top's drop and every current at the top rest on the engine's
  abstract and its run's total power, spread over its pins.
- BIST runs March C- on all 14 macros at once, and no power run covers that
  mode. The peak is taken from the functional workload.
- The tap currents depend on how the solver merges its nodes (5 um reach).
  A tap that the solver leaves unjoined is caught by the 25% rule.
- Electromigration of signal nets other than the trunk is not checked.
