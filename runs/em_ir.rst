..
   ===========================================================================
   em_ir.rst -- supply drop, current density and clock trunk of both levels
   ===========================================================================

==============================
Froe-TCD: EM and IR Report
==============================

1. Result
=========

The figures are those of release 2.2's final layouts of both levels, from
the clean run cloned at commit e3efdb2 (Froe-TCD Release 2.2: Records,
section 1). Sign-off's whole runs of the engine and the top
(``build/signoff/tcd_engine`` and ``build/signoff/froe_tcd``) made the
static analysis of each rail, and the project's checks read it:
``peak-engine`` and ``peak-top`` measure the peak power, ``check-ir-engine``
and ``check-ir-top`` judge the drop and the current density at the workload
and at 1.25 times that peak, and ``check-trunk-engine`` and
``check-trunk-top`` judge the ``core_clk`` trunk. Both peak measurements,
both IR checks and both trunk checks pass.

Every figure of the top, and so every sum of both levels, rests on the
engine's own run and is an estimate (section 3). Shares are of the
technology LEF's DC current density limit, against the limits of section 4.

1.1 Drop
--------

The drops of each rail are listed below against their budgets. Each is the
worst terminal of its level against that level's own supply, and the drops
of both levels are added for the chip.

===========  =================  =================  ============  ==========
Rail         Workload           1.25 x peak        Budget        Basis
===========  =================  =================  ============  ==========
engine VDD   0.606 mV, 0.050%   0.818 mV, 0.068%   0.6%, 0.75%   layout
engine VSS   0.799 mV, 0.067%   1.078 mV, 0.090%   0.6%, 0.75%   layout
top VDD      5.818 mV, 0.485%   7.787 mV, 0.649%   1.0%, 1.25%   estimate
top VSS      6.104 mV, 0.509%   8.170 mV, 0.681%   1.0%, 1.25%   estimate
both VDD     0.535%             0.716%             1.6%, 2.0%    estimate
both VSS     0.576%             0.770%             1.6%, 2.0%    estimate
===========  =================  =================  ============  ==========

The engine's worst terminals lie among the input buffers at its east edge,
below the sample buffer (``input3610`` at (1291.17, 105.67) for VDD,
``input3632`` at (1302.20, 86.73) for VSS). The top's lie at its east edge
half-way up the die, east of the last taps and midway between their rows,
beside the output stage's registers (``FILLER_222_6199`` at (3004.32,
873.18) for VDD, ``FILLER_221_6226`` at (3017.28, 869.40) for VSS).
Sign-off's own ``ir`` check gives the same drops at the workload (5.82 and
6.10 mV) and names the last ``rx_clk`` trunk buffer beside them,
``clk_rx3042``, as the place. The largest, 0.770% on VSS at 1.25 times
peak, leaves 1.230% of the 2% budget.

1.2 Current Density
-------------------

The worst wire, via and tap of each rail are listed below, with the current
and its share of the DC limit at the workload and at 1.25 times peak. The
check holds every item to 60% at 1.25 times peak, which is 44.5% at the
engine's workload and 44.8% at the top's (section 4).

======  ====  ====  =========  ===================  =======  ==========  ======  ===========  ======  ========
Level   Rail  Item  Layer      Place (um)           Size     Workload    Share   1.25 x peak  Share   Basis
======  ====  ====  =========  ===================  =======  ==========  ======  ===========  ======  ========
engine  VDD   wire  Metal1     (1272.90, 105.84)    0.44 um  0.0582 mA   13.2%   0.0785 mA    17.8%   layout
engine  VDD   via   Via4       (1308.00, 105.84)    7 cuts   0.0380 mA   1.4%    0.0512 mA    1.8%    layout
engine  VDD   tap   TopMetal1  (480.00, 413.91)     3.00 um  0.684 mA    1.5%    0.923 mA     2.1%    layout
engine  VSS   wire  Metal1     (1292.93, 86.99)     0.25 um  0.0343 mA   13.7%   0.0463 mA    18.5%   layout
engine  VSS   via   Via4       (1290.00, 94.50)     7 cuts   0.0394 mA   1.4%    0.0532 mA    1.9%    layout
engine  VSS   tap   TopMetal1  (462.00, 413.91)     3.00 um  0.684 mA    1.5%    0.923 mA     2.1%    layout
top     VDD   wire  TopMetal2  (1514.88, 7.12)      3.00 um  8.816 mA    18.4%   11.800 mA    24.6%   estimate
top     VDD   via   TopVia2    (2738.88, 1741.68)   3 cuts   4.757 mA    15.9%   6.367 mA     21.2%   estimate
top     VDD   tap   TopMetal2  (1514.88, 2.00)      3.00 um  8.816 mA    18.4%   11.800 mA    24.6%   estimate
top     VSS   wire  TopMetal2  (1532.88, 8.50)      3.00 um  8.777 mA    18.3%   11.748 mA    24.5%   estimate
top     VSS   via   TopVia2    (2756.88, 1732.68)   3 cuts   4.664 mA    15.6%   6.243 mA     20.8%   estimate
top     VSS   tap   TopMetal2  (1532.88, 2.00)      3.00 um  8.777 mA    18.3%   11.748 mA    24.5%   estimate
======  ====  ====  =========  ===================  =======  ==========  ======  ===========  ======  ========

The engine's VDD wire is the Metal1 rail itself, beside the input buffers
where the drop is worst. Its VSS wire is the link by which the analysis
joins a cell's terminal to its rail, measured across the cell's pin, so it
overstates the rail. The top's worst wire on each rail is the TopMetal2
strap just inside the middle south tap, which carries that tap's whole
current. In release 2.1 the top's worst VSS wire was such a link among the
spine's cells (22.2% at the workload), and no link of release 2.2 comes
above the strap. The top's worst vias are TopVia2 arrays under the
easternmost taps of the north edge. The highest share of all, 24.6% at
1.25 times peak, is under half of the 60% limit.

1.3 Taps
--------

The top's ten taps of each rail are TopMetal2 sources of
``signoff/froe_tcd.toml``, 3 um wide, five on the south edge (y = 2.00 um)
and five on the north edge (y = 1751.92 um). The VDD taps lie at
x = 290.88 + 612 k um, the VSS taps 18 um east of them. Their currents at the
workload are listed below from west to east, and are estimates.

==========  =======  =======  =======  =======  =======
Taps        1        2        3        4        5
==========  =======  =======  =======  =======  =======
VDD south   8.24 mA  8.24 mA  8.82 mA  8.39 mA  8.41 mA
VDD north   8.18 mA  8.18 mA  8.74 mA  8.33 mA  8.35 mA
VSS south   8.31 mA  8.30 mA  8.78 mA  8.35 mA  8.36 mA
VSS north   8.25 mA  8.24 mA  8.68 mA  8.29 mA  8.31 mA
==========  =======  =======  =======  =======  =======

The mean is 8.39 mA on both rails (83.9 mA per rail), and the least tap
carries 97.5% of it on VDD and 98.2% on VSS, against the 25% rule. The
middle taps, over the spine, carry the most. At 1.25 times peak the taps
carry 10.95 to 11.80 mA, 112.3 mA per rail.

The engine's taps are its TopMetal1 pins, 37 on VDD and 36 on VSS. The
VDD pins carry 0.201 to 0.684 mA (mean 0.482 mA, 41.7% to 141.8% of it) and
the VSS pins 0.230 to 0.684 mA (mean 0.496 mA, 46.3% to 138.1%), the least
at the west end. Every pin lies within the band of 25% to 200% of its
rail's mean. The report lists every pin with its current and share.

1.4 Clock Trunk
---------------

The trunk runs from the top's ``core_clk`` pin through its seven nets to the
engine pins, and in the engine through the port net and the root buffer's
net. The currents are listed below, at 153.85 MHz (each run's own 6.5 ns
period) and the clock slew of each run (75 ps in the engine, 58 ps at the
top). Only the average is judged. RMS and peak are shown against the same
limit at the trunk width, and RMS also at the pin accesses. The segments are
counted as those at the trunk rule plus the pin accesses at the default
width, and the last column gives the longest access.

=====================  ========  ======  ======  ======  =====  =====  =========  =========  =========  ========
Net                    Segments  C pF    Iavg    Irms    Ipk    Avg    Avg at     RMS at     Pin RMS    Pin run
                                         mA      mA      mA     %      1.25x, %   1.25x, %   1.25x, %
=====================  ========  ======  ======  ======  =====  =====  =========  =========  =========  ========
top ``core_clk``       4 + 2     0.0205  0.0042  0.0622  0.464  1.04   1.30       9.72       19.44      0.96 um
``clk_spine2995``      2 + 1     0.0319  0.0065  0.0965  0.720  1.62   2.02       15.08      30.16      1.26 um
``clk_spine2994``      6 + 1     0.0876  0.0162  0.2411  1.797  4.04   5.05       37.67      75.33      1.26 um
``clk_spine2993``      5 + 3     0.0383  0.0078  0.1160  0.865  1.94   2.43       18.12      36.24      0.73 um
``clk_centre2992``     14 + 5    0.0838  0.0170  0.2539  1.893  4.26   5.32       39.67      79.34      0.84 um
``clk_west2988``       10 + 2    0.0663  0.0135  0.2007  1.496  3.36   4.21       31.35      62.70      1.06 um
``clk_east2989``       11 + 6    0.0702  0.0143  0.2127  1.586  8.91   11.14      83.07      166.14     1.69 um
engine ``core_clk``    2 + 1     0.0175  0.0036  0.0469  0.310  0.89   1.11       7.34       14.67      0.84 um
``clknet_0_core_clk``  8 + 0     0.1036  0.0191  0.2521  1.663  2.39   2.99       39.40      none       none
=====================  ========  ======  ======  ======  =====  =====  =========  =========  =========  ========

Of the 83 segments, 62 are at the trunk rule (twice the minimum width,
0.40 um on Metal2 to Metal5 and 0.32 um on Metal1), and 21 are pin
accesses at the default width (0.20 um, 0.16 um on Metal1). The longest
access is 1.69 um, on the Metal3 of ``clk_east2989`` at (1699.91 to
1701.60, 874.86), within the script's 2 um. The same net reaches a buffer
pin through a Metal1 access of 0.84 um at 0.16 um, which is its narrowest
segment and gives it the highest average share, 11.14% at 1.25 times peak.
The engine's root net runs at the trunk rule from end to end. Its port net
keeps the 0.84 um access to the pin on Metal5, then 3.48 um of Metal5 and
a step down to Metal4, both at the trunk rule. The peak current reaches
619% of the average limit on ``clk_east2989`` at 1.25 times peak, a figure
that the kit gives no limit for.

The check judges each access segment alone. On ``clk_east2989`` the
1.69 um access joins a 0.73 um Metal3 segment and a 0.42 um Metal2
segment, both at the default width, so 2.42 um of Metal3 runs at 0.20 um
without a step to the trunk rule, and the check does not see it as one
run.

The trunk check keeps a fixed margin of 1.25 and does not take the IR
check's scale of section 2. A clock trunk toggles every cycle whatever the
data do, so the workload's peak over its average does not raise its
current.

2. Peak Basis
=============

The static analysis draws each level's power of sign-off's ``power`` check,
the average over the whole workload run. Gating of idle units lowers that
average but not the current of a forward pass, so 1.25 times the average
would understate the drop during a pass (Froe-TCD Trellis Decoder: Design
Review, row N5). The check therefore scales the run to 1.25 times the peak,
which is measured apart.

The peak is the highest power over a window of one block period. Each
level's workload run is played again on its final netlist with the value
changes of every net written out, cut into windows of 3,072 ns stepped by
768 ns, and the power of each window is computed from its own value changes
on the typical parasitics. The measurement fails if the windows' average
misses sign-off's figure by more than 3%. The top's engines are blocks in
its netlist, so the top's peak is its own cells' highest window plus four
times the engine's peak. That sum is pessimistic, because the four engines'
peaks and the top's need not coincide. The figures are listed below.

=================================  ===============  ===============
Figure                             ``tcd_engine``   ``froe_tcd``
=================================  ===============  ===============
windows                            82               48
sign-off power, workload           21.41 mW         100.65 mW
average of windows                 21.63 mW         101.89 mW
agreement with sign-off            +1.03%           +2.41% (own)
peak                               23.34 mW         109.10 mW
peak over average                  1.0792           1.0708
scale, 1.25 x peak over average    1.3490           1.3384
run's power at 1.25 x peak         28.88 mW         134.71 mW
=================================  ===============  ===============

The engine's highest window starts at 43,008 ns. Its windows lie between
20.58 and 23.34 mW, apart from the first and the last (19.15 and
19.85 mW), which take in the start and the end of the run. The top's own
cells rise from 12.10 mW in the first window to 15.60 mW by the eighth and
then stay within 15.63 to 15.73 mW until the last, which takes in the end
of the run (15.06 mW). Their highest window starts at 24,576 ns. The top's
average of windows counts the engines at the average of their windows,
21.63 mW.

The check multiplies every current and drop of the run by the ratio in the
table, 1.25 times the peak over the windows' average. That ratio is applied
to sign-off's figure, so 1.25 times peak in this report means 28.88 mW for
the engine, not 1.25 times 23.34 mW. The analysis is linear, so a scaled
current is exact for a grid drawing that power in the same places. The IR
check reads the peak from the measurement's summary and stops unless it was
taken on the same run. A check given no peak stops too, unless a figure is
stated with ``--peak-basis-mw``, which its report then names as a stated
basis.

3. Activity, Power and Estimates
================================

Currents and drops are taken from sign-off's own ``ir`` output,
``ir/NET.current.csv`` and ``ir/NET.voltage.csv`` in each run folder. That
analysis draws the power of sign-off's power check, on the final netlist at
the typical corner (1.20 V, 25 C) in mode ``func`` with ``core_clk`` at
6.5 ns. The engine's activity comes from the workload run of its own bench,
and the top's from the workload run of the chip bench (random PAM5 on all
pairs at full rate, ``TAPS`` taps per pair at their largest magnitude,
maximum noise, 44 blocks). Each check reads the run and mode from the run's
``report.json`` and fails unless the run is the workload.

The power of each level is listed below.

===========  ==========  ==========  ===========  ======================================================
Level        Workload    Peak        1.25 x peak  Parts that rest on models
===========  ==========  ==========  ===========  ======================================================
engine       21.41 mW    23.34 mW    28.88 mW     SRAM macros 6.08 mW (28.4%)
top          100.65 mW   109.10 mW   134.71 mW    4 x ``tcd_engine`` 85.64 mW (85.1%), SRAMs 1.54 mW (1.5%)
===========  ==========  ==========  ===========  ======================================================

The SRAM Liberty gives a single power figure per pin and event, not a
table, and the macros draw it at their LEF supply pins. At the top, each
engine counts with the power of its own run (21.41 mW), drawn at its
TopMetal1 pins as the abstract gives them. Every figure at the top
therefore rests on the abstract and is marked as an estimate. At the
engine, a figure is marked when its place lies within an SRAM outline. None
of the engine's worst items does.

4. Limits
=========

The Design Plan, section 8, sets the drop at 2% per rail at 1.25 times peak
power and 1.6% at the workload, and current density at 60% of the DC limit
at 1.25 times peak. It splits the drop into 0.6% for the engine and 1.0% for
the top at the workload. Each drop is judged twice, at the workload against
its budget and at 1.25 times peak against 1.25 times that budget. Current
density is judged at 1.25 times peak alone, so its share at the workload
may reach 60% divided by the scale of section 2. The plan's 48% at the
workload is 60% divided by 1.25, which held while the peak was taken equal
to the workload.

The checks apply the following limits.

======================================  =================  ===========
Limit                                   Workload           1.25 x peak
======================================  =================  ===========
top, from its taps                      1.0%               1.25%
engine, from its pins                   0.6%               0.75%
both levels added                       1.6%               2.0%
every wire, via and tap, engine         44.5%              60%
every wire, via and tap, top            44.8%              60%
least source tap, share of the mean     25%                25%
engine pin, share of the mean           25% to 200%        25% to 200%
trunk, average current                  48%                60%
pin access at the default width         2 um               2 um
======================================  =================  ===========

The check's report rounds the workload limits to 44% and 45%. The trunk
keeps 48% and 60%, as section 1.4 explains.

A wire segment is measured at its narrowest cross-section. A via resistor
is charged to the nearest via array of its cut layer, and the array's
current is divided by its cuts. An engine tap is a TopMetal1 pin, and its
current is the sum over the segments that cross the pin's edge. A top tap is
a ``[power]`` source of ``signoff/froe_tcd.toml``. Its current is the sum
over the segments that leave the analysis nodes within 5 um of the point,
because the solver merges a source's node into any node up to half its
10 um node pitch away.

Each engine pin is a strap that feeds the column of one strap pitch (36 um)
around it. No column draws under a quarter or over twice the rail's mean,
so a pin outside that band feeds nothing or also carries a neighbour's
column.

The trunk current is ``C * V * f`` at the run's own clock rate, at the
corner where it is largest. Every segment is taken to carry the whole net's
charge, which errs on the safe side. RMS and peak follow from the clock slew
of each run. The kit gives only a DC average limit.

5. Reports
==========

5.1 Engine
----------

The engine's report (``build/checks/ir_engine.txt``) is excerpted below.

::

   peak: 23.34 mW, highest window of 3072 ns from 43008 ns, over an average of 21.63 mW (82 windows, sign-off 21.41 mW), from build/checks/peak_engine.json
   power: 21.41 mW at workload; peak/average 1.0792, so 28.88 mW at 1.25 x peak (x1.3490)
   power: SRAM macros 6.08 mW (28.4%), estimate: single-figure Liberty power, drawn at the macros' supply pins
   limits: 44% of the DC limit at workload, 60% at 1.25 x peak; drop at this level 0.60% at workload and 0.75% at 1.25 x peak
   VDD: drop 0.606 mV (0.050%) at input3610/VDD (1291.17, 105.67)
   VDD: 1.25 x peak drop 0.818 mV (0.068%), level budget 0.60% and 0.75%
   VDD: 37 pins, mean 0.4822 mA, band 25% to 200% of the mean
   VSS: drop 0.799 mV (0.067%) at input3632/VSS (1302.20, 86.73)
   VSS: 1.25 x peak drop 1.078 mV (0.090%), level budget 0.60% and 0.75%
   VSS: 36 pins, mean 0.4956 mA, band 25% to 200% of the mean
   rail item  layer      place                 size                 workload           1.25 x peak
   VDD  wire  Metal1     ( 1272.90,   105.84)  0.44 um     0.0582 mA  13.22%     0.0785 mA  17.84%
   VDD  via   Via4       ( 1308.00,   105.84)  7 cuts      0.0380 mA   1.36%     0.0512 mA   1.83%
   VDD  tap   TopMetal1  (  480.00,   413.91)  3.00 um     0.6838 mA   1.52%     0.9225 mA   2.05%
   VSS  wire  Metal1     ( 1292.93,    86.99)  0.25 um     0.0343 mA  13.72%     0.0463 mA  18.51%
   VSS  via   Via4       ( 1290.00,    94.50)  7 cuts      0.0394 mA   1.41%     0.0532 mA   1.90%
   VSS  tap   TopMetal1  (  462.00,   413.91)  3.00 um     0.6844 mA   1.52%     0.9233 mA   2.05%
   IR-EM PASS

5.2 Top
-------

The top's report (``build/checks/ir_top.txt``) is excerpted below.

::

   peak: 109.10 mW, highest window of 3072 ns from 24576 ns, over an average of 101.89 mW (48 windows, sign-off 100.65 mW), from build/checks/peak_top.json
   power: 100.65 mW at workload; peak/average 1.0708, so 134.71 mW at 1.25 x peak (x1.3384)
   power: 4 x tcd_engine at 21.41 mW = 85.64 mW (85.1%), estimate: its own run, drawn at its supply pins
   VDD: drop 5.818 mV (0.485%) at FILLER_222_6199/VDD (3004.32, 873.18) estimate
   VDD: drop of both levels 0.485% + 0.050% = 0.535% (budget 1.6%), 0.716% at 1.25 x peak (budget 2.0%)
   VDD: taps 8.24 8.24 8.82 8.39 8.41 8.18 8.18 8.74 8.33 8.35 mA, mean 8.39 mA
   VSS: drop 6.104 mV (0.509%) at FILLER_221_6226/VSS (3017.28, 869.40) estimate
   VSS: drop of both levels 0.509% + 0.067% = 0.576% (budget 1.6%), 0.770% at 1.25 x peak (budget 2.0%)
   VSS: taps 8.31 8.30 8.78 8.35 8.36 8.25 8.24 8.68 8.29 8.31 mA, mean 8.39 mA
   IR-EM PASS

5.3 Peak
--------

The peak reports (``build/checks/peak_engine.txt`` and
``build/checks/peak_top.txt``) end as follows.

::

   all cells: average of windows 21.631 mW, sign-off 21.410 mW (+1.03%, limit 3%), highest window 23.344 mW from 43008.0 ns
   peak: 23.344 mW, average 21.631 mW, peak/average 1.0792
   PEAK PASS

   own cells: average of windows 15.371 mW, sign-off 15.009 mW (+2.41%, limit 3%), highest window 15.727 mW from 24576.0 ns
   block: 4 x tcd_engine, peak 23.344 mW and average of windows 21.631 mW of its own run (build/checks/peak_engine.json)
   peak: the own cells' highest window plus each block's peak, wherever each falls
   peak: 109.104 mW, average 101.894 mW, peak/average 1.0708
   PEAK PASS

6. Before and After
===================

Release 2.1's figures are those of its clean run of commit a0f1e7d
(Froe-TCD Release 2.1: Records), which this report gave until release 2.2.
The main figures of both releases are compared below.

==================================  =====================  ==========================
Figure                              Release 2.1            Release 2.2
==================================  =====================  ==========================
engine power, workload              21.34 mW               21.41 mW
top power, workload                 100.74 mW              100.65 mW
engine peak, top peak               23.27 mW, 109.16 mW    23.34 mW, 109.10 mW
1.25 x peak over the workload       1.3492 engine,         1.3490 engine,
                                    1.3381 top             1.3384 top
engine drop, VDD and VSS            0.050%, 0.070%         0.050%, 0.067%
top drop, VDD and VSS               0.457%, 0.494%         0.485%, 0.509%
both levels, VDD and VSS            0.507%, 0.564%         0.535%, 0.576%
same at 1.25 x peak                 0.679%, 0.754%         0.716%, 0.770%
engine worst wire, workload         13.5% (VSS Metal1)     13.7% (VSS Metal1)
top worst wire, workload            22.2% (VSS Metal1)     18.4% (VDD TopMetal2)
top worst via, tap, workload        15.8%, 18.7%           15.9%, 18.4%
top taps, each rail                 8.18 to 8.98 mA        8.18 to 8.82 mA
worst trunk average, 1.25 x peak    5.83% (top spine)      11.14% (top east, Metal1)
==================================  =====================  ==========================

The power is within 0.1 mW of release 2.1 at both levels. The top's drop
rose by 0.028% on VDD and 0.015% on VSS, with its worst terminals now
beside the output stage's registers on the east edge, and still leaves
1.230% of the 2% budget to the chip. The top's worst link on Metal1 is
gone from the table, so the worst share is now a TopMetal2 strap. The
worst trunk share doubled because an east branch of the new tree reaches
a buffer through a Metal1 access at 0.16 um, which is still under a fifth
of the limit.

7. Planted Faults
=================

Each check is seen to fail on a copy with one fault through
``make checks-faults``, because ``make signoff`` plants no faults. The IR
and trunk cases were run with the check scripts on copies of release 2.1's
engine run, and the results are listed below. They are release 2.1's
results. ``make checks-faults`` was not run on release 2.2's layouts for
this report.

==============  ==================================  ==============================================================
Check           Fault                               Result
==============  ==================================  ==============================================================
IR and EM       every engine VDD current 20 times   VDD wire at 355.1% of the DC limit at 1.25 x peak
IR and EM       no peak given                       stops: give the peak power once, measured or stated
trunk           ``clock_double`` at 0.20 um on      both engine trunk nets under twice the minimum width
                Metal5
==============  ==================================  ==============================================================

The trunk case was judged with the fixed margin of 1.25 that the check
keeps (section 1.4). The top's tap case (its middle north VSS tap cut off) and the peak
measurement's case (sign-off's figure doubled) were not run on release
2.1's layouts for this report.

The pin share rule was seen to fail on release 1.0's engine, whose 37th
VSS pin, an idle strap at the east edge, fed only rows that take no cell.
The engine's grid script has removed those rows since release 1.1, and the
engine has had 36 VSS pins since. Release 1.0's check ended as follows.

::

   VSS: 37 pins, mean 0.4767 mA, band 25% to 200% of the mean
   VSS: pin TopMetal1 ( 1313.64,   470.40)  1.64 um   0.0001 mA    0.0%  outside
   IR-EM FAIL: VSS pin at (1313.64, 470.40) carries 0.0% of the mean, outside 25% to 200%

8. Open Points
==============

- The top's drop and every current at the top rest on the engine's
  abstract and its run's total power, spread over its pins. The macros'
  power is the Liberty's single figure.
- The top's peak adds four engine peaks and its own cells' peak, which need
  not fall in the same window. No whole-chip window was measured.
- BIST runs March C- on all 14 macros at once, and no power run covers that
  mode. The peak is taken from the functional workload.
- The tap currents depend on how the solver merges its nodes (5 um reach).
  A tap that the solver leaves unjoined is caught by the 25% rule.
- RMS and peak currents of the trunk are not judged, because the kit gives
  no limit for them.
- The dynamic drop and electromigration of signal nets other than the trunk
  are not checked.
