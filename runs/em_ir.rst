..
   ===========================================================================
   em_ir.rst -- supply drop, current density and clock trunk of both levels
   ===========================================================================

=================================================
Froe-TCD Layout: IR Drop, Current Density, Trunk
=================================================

1. Result
=========

The figures are those of the final layouts, both from the flow of commit
ec985ac, as the clean ``make signoff`` at commit 64a0833 gave them
(Froe-TCD: Closure of Both Levels, section 4). That run signed off both
levels with whole runs (``build/signoff/tcd_engine`` and
``build/signoff/froe_tcd``, both SIGNOFF PASS), equal to those recorded in
``runs/signoff.csv`` (engine at commit 2578588, top at commit 64a0833), and
then ran ``check-ir-engine``, ``check-ir-top``, ``check-trunk-engine`` and
``check-trunk-top`` on them. All four pass. The top's run times its cells on
the kit's Liberty at every corner, so its power and clock slew, and with
them its currents and drops, differ slightly from the top run first
recorded at commit 2578588. The engine's figures are unchanged.

Every figure of the top, and so every sum of both levels, rests on the
engine's abstract and is an estimate (section 2). Shares are of the
technology LEF's DC current density limit, against the limits of
section 3.

1.1 Drop
--------

The drops of each rail are listed below against the split of the budget.
Each is the worst terminal of its level against that level's own supply.

===========  =================  =================  ============  ==========
Rail         Workload           1.25 x peak        Budget        Basis
===========  =================  =================  ============  ==========
engine VDD   0.812 mV, 0.068%   1.015 mV, 0.085%   0.6%, 0.75%   layout
engine VSS   1.091 mV, 0.091%   1.364 mV, 0.114%   0.6%, 0.75%   layout
top VDD      5.271 mV, 0.439%   6.589 mV, 0.549%   1.0%, 1.25%   estimate
top VSS      5.693 mV, 0.474%   7.116 mV, 0.593%   1.0%, 1.25%   estimate
both VDD     0.507%             0.634%             1.6%, 2.0%    estimate
both VSS     0.565%             0.707%             1.6%, 2.0%    estimate
===========  =================  =================  ============  ==========

The engine's worst terminals lie among the input buffers at its east edge
(``input4681`` at (1293.57, 106.01) for VDD, ``input4631`` at
(1315.16, 102.27) for VSS). The top's lie at its east edge half-way up the
die, east of the last taps and midway between their rows
(``FILLER_224_6274`` at (3038.64, 880.74) for VDD, ``output2039`` at
(3037.89, 884.31) for VSS).

1.2 Current Density
-------------------

The worst wire, via and tap of each rail are listed below. Currents are at
the workload, and the shares at 1.25 x peak are the workload's times 1.25.
The limits are 48% at the workload and 60% at 1.25 x peak.

======  ====  ====  =========  ===================  =======  =========  ========  ===========  ========
Level   Rail  Item  Layer      Place (um)           Size     Current    Workload  1.25 x peak  Basis
======  ====  ====  =========  ===================  =======  =========  ========  ===========  ========
engine  VDD   wire  Metal1     (1271.34, 105.84)    0.44 um  0.0704 mA  16.0%     20.0%        layout
engine  VDD   via   Via4       (1308.00, 105.84)    7 cuts   0.0589 mA  2.1%      2.6%         layout
engine  VDD   tap   TopMetal1  (768.00, 413.91)     3.00 um  0.678 mA   1.5%      1.9%         layout
engine  VSS   wire  Metal1     (1294.01, 94.34)     0.25 um  0.0688 mA  27.5%     34.4%        layout
engine  VSS   via   Via4       (1290.00, 102.06)    7 cuts   0.0524 mA  1.9%      2.3%         layout
engine  VSS   tap   TopMetal1  (390.00, 413.91)     3.00 um  0.686 mA   1.5%      1.9%         layout
top     VDD   wire  Metal1     (1398.41, 880.99)    0.26 um  0.0561 mA  21.6%     27.0%        estimate
top     VDD   via   TopVia2    (2738.88, 12.24)     3 cuts   4.539 mA   15.1%     18.9%        estimate
top     VDD   tap   TopMetal2  (2738.88, 2.00)      3.00 um  8.027 mA   16.7%     20.9%        estimate
top     VSS   wire  Metal1     (1495.50, 226.64)    0.26 um  0.0646 mA  24.9%     31.1%        estimate
top     VSS   via   TopVia2    (308.88, 21.24)      3 cuts   4.461 mA   14.9%     18.6%        estimate
top     VSS   tap   TopMetal2  (308.88, 2.00)       3.00 um  8.005 mA   16.7%     20.8%        estimate
======  ====  ====  =========  ===================  =======  =========  ========  ===========  ========

The engine's VDD wire is the Metal1 rail itself, beside the input buffers
where the drop is worst. Its VSS wire and both of the top's wires are links
by which the analysis joins a cell's terminal to its rail. They are measured
across the cell's pin finger, so they overstate the rail.

1.3 Taps
--------

The top's ten taps of each rail are TopMetal2 sources of
``signoff/froe_tcd.toml``, 3 um wide, five on the south edge (y = 2.00 um)
and five on the north edge (y = 1751.92 um). The VDD taps lie at
x = 290.88 + 612 k um, the VSS taps 18 um east of them. Their currents at the
workload are listed below, from west to east, and are estimates.

==========  =======  =======  =======  =======  =======
Taps        1        2        3        4        5
==========  =======  =======  =======  =======  =======
VDD south   7.95 mA  7.94 mA  7.76 mA  8.00 mA  8.03 mA
VDD north   7.88 mA  7.87 mA  7.40 mA  7.93 mA  7.96 mA
VSS south   8.01 mA  7.98 mA  7.74 mA  7.96 mA  7.98 mA
VSS north   7.94 mA  7.91 mA  7.38 mA  7.89 mA  7.92 mA
==========  =======  =======  =======  =======  =======

The mean is 7.87 mA on each rail, and the least tap carries 94.0% of it on
VDD and 93.7% on VSS, against the 25% rule. At 1.25 x peak the taps carry
9.22 to 10.03 mA. The middle north tap, over the spine, carries the least.

The engine's taps are its 37 TopMetal1 pins of each rail. The report gives
only the worst of them, and the others were summed in the same way from the
same run. They carry 0.477 mA on average, VDD 0.235 to 0.678 mA and VSS
0.257 to 0.686 mA, the least near the west and east ends. The exception is
the 1.64 um VSS strap at the east edge (x = 1313.64 um, from y = 116.55 um
up), which carries 0.0001 mA. Of its 94 TopVia1 stacks, the analysis gives
current only to the lowest (0.05 uA), although the DEF stacks every one down
to Metal1. The strap feeds only rails that hold no cell (section 1.5). The
engine's check now holds every pin to a share of its rail's mean (section 3),
so this layout fails it.

1.4 Clock Trunk
---------------

The trunk runs from the top's ``core_clk`` pin through its seven nets to the
engine pins, and in the engine through the port net and the root buffer's
net. The currents are listed below, with the shares at 1.25 x peak. Only the
average is judged, and RMS and peak are shown against the same limit at the
trunk width, and RMS also at the pin accesses. The segments are counted as
those at the trunk rule plus the pin accesses at the default width, and the
last column gives the longest access.

=====================  ========  ========  ========  =======  =======  ======  =======  =========  ========
Net                    Segments  Iavg mA   Irms mA   Ipk mA   Avg %    RMS %   Peak %   RMS pin %  Pin run
=====================  ========  ========  ========  =======  =======  ======  =======  =========  ========
top ``core_clk``       4 + 2     0.0036    0.0568    0.451    1.12     8.87    70.4     17.75      0.96 um
``clk_spine2040``      2 + 1     0.0057    0.0907    0.720    1.78     14.17   112.5    28.34      1.26 um
``clk_spine2039``      9 + 2     0.0130    0.2072    1.644    4.08     32.37   256.9    64.74      1.26 um
``clk_spine2038``      3 + 2     0.0067    0.1066    0.846    2.10     16.65   132.2    33.31      0.72 um
``clk_centre2037``     14 + 5    0.0142    0.2250    1.786    4.43     35.15   279.0    70.31      0.96 um
``clk_east2034``       13 + 6    0.0101    0.1599    1.269    3.15     24.98   198.3    49.96      1.69 um
``clk_west2033``       13 + 8    0.0099    0.1565    1.242    3.08     24.45   194.1    48.91      1.38 um
engine ``core_clk``    2 + 1     0.0017    0.0250    0.188    0.52     3.91    29.3     7.82       0.84 um
``clknet_0_core_clk``  8 + 2     0.0161    0.2408    1.806    5.02     37.63   282.3    75.26      0.84 um
=====================  ========  ========  ========  =======  =======  ======  =======  =========  ========

Of the 97 segments, 68 are at the trunk rule (0.40 um, twice the minimum
width of Metal2 to Metal5), and 29 are pin accesses at the default 0.20 um.
The longest access is 1.69 um, on ``clk_east2034``'s Metal3 at
(1699.91 to 1701.60, 879.48), within the script's 2 um. Each report lists
every segment with its width and twice the layer's minimum. The clock slew is
67 ps in the engine and 60 ps at the top, and the currents are taken at
133.33 MHz.

The engine's ``core_clk`` port net, which failed on the second pass with
15.54 um of Metal4 at 0.20 um, now passes. Its segments are listed below.

============  =======  ====================================  =======  =======
Net           Layer    Run (um)                              Length   Width
============  =======  ====================================  =======  =======
``core_clk``  Metal5   (1319.52, 69.72) to (1318.68, 69.72)  0.84 um  0.20 um
``core_clk``  Metal5   (1318.68, 69.72) to (1310.88, 69.72)  7.80 um  0.40 um
``core_clk``  Metal4   (1310.88, 69.72) to (1310.88, 70.14)  0.42 um  0.40 um
============  =======  ====================================  =======  =======

The first is the access to the pin, at the default width. The root buffer
now stands in the pin's row at the core's east edge, so the rest is a
7.80 um run on Metal5 and a step down to Metal4, both at the trunk rule.

1.5 Idle East VSS Strap of the Engine
-------------------------------------

The engine's 37th VSS pin is a TopMetal1 strap of the minimum width
(1.64 um) at x = 1313.64 um, from y = 116.55 um to the north edge, in the
strip between the sample buffer (east edge at x = 1299.53 um) and the east
core edge (x = 1316.16 um). It was traced on the release 1.0 build of commit
64a0833, in the final DEF, the GDS and sign-off's ir tables.

The strap holds 94 stacks, at y = 117.18 um and every 7.56 um up to
820.26 um. Each is a single-cut TopVia1 over four-cut Via4 to Via1 arrays,
and lands on a VSS Metal1 rail. No Metal5 strap and no macro pin lie under
it. In the GDS every one of the 94 TopVia1 cuts reaches Metal1 through
overlapping Metal5, Via4, Metal4, Via3, Metal3, Via2, Metal2 and Via1
shapes, and the grid stage's connectivity check finds every VSS shape
connected. The layout therefore has no open.

The analysis is also right. It gives 0.0545 uA to the TopVia1 of the lowest
stack and exactly nothing to the other 93, whose rails run only across the
strip (x = 1301.76 to 1316.16 um). Above y = 121.21 um the strip holds no
instance, so none of the VSS terminals lies there (the 171 east of
x = 1301.7 um are input buffers below the sample buffer). The lowest stack's
rail, at y = 117.18 um, runs west to x = 790.56 um, but its cells stand west
of x = 1152 um, beside other straps.

The cause is the floorplan's rows. The strip is the sample buffer's 20 um
east halo, a placement blockage, but ``cut_rows`` cuts the rows only at the
macro itself and leaves 187 rows in the strip. The VSS straps stand at
x = 30 + 36k um, and the last (x = 1290 um) ends west of the strip, so no
VSS strap crosses their rails. pdngen then feeds them with a strap of its own
on the last TopMetal1 track inside the core, over those rails and the first
shared one, and makes it a pin like the others. The VDD strap at
x = 1308 um crosses the strip and carried 93 idle stacks into it as well.

The engine grid script now removes every row whose west end lies at or east
of the sample buffer's east edge before pdngen runs. The floorplan and grid
stages were run with it in a scratch clone of the flow. The floorplan DEF is
equal to release 1.0's, and the grid compares as listed below.

==================================  ===================  ===================
Figure                              Release 1.0          Fixed grid
==================================  ===================  ===================
rows                                404                  217
VSS TopMetal1 pins                  37                   36
TopVia1 stacks, x = 1313.64 um      94                   0
TopVia1 stacks, VDD x = 1308 um     109                  15
VDD pin at x = 1308 um, north end   824.67 um            824.26 um
connectivity (VDD, VSS)             connected            connected
==================================  ===================  ===================

The VDD strap at x = 1308 um ends 0.41 um lower because its northmost stack
went with the strip's last row. At the top, no TopMetal2 strap and no
TopVia2 lies over the removed strap in any of the four engine places, and
the VDD strap keeps its 418-cut TopVia2 array. Both changes of the engine's
abstract are reported by the comparison with the release 1.0 abstract.

The release 1.0 layout with the fixed grid put in (its rows, vias, supply
wires and supply pins) was run through sign-off's grid, power and ir checks
alone, and then through the engine's IR check. The results are compared below.

=================================  ===================  ===================
Figure                             Release 1.0          Fixed grid
=================================  ===================  ===================
power                              21.17 mW             21.17 mW
VDD drop                           0.812 mV             0.812 mV
VSS drop                           1.091 mV             1.090 mV
VSS pins, mean current             37, 0.4767 mA        36, 0.4900 mA
least pin share, VDD and VSS       49.3%, 0.0%          49.3%, 52.3%
largest pin share, VDD and VSS     142.3%, 144.0%       142.3%, 140.1%
pin share rule                     fails                passes
=================================  ===================  ===================

On release 1.0 the engine's check ends as follows.

::

   VSS: 37 pins, mean 0.4767 mA, band 25% to 200% of the mean
   VSS: pin TopMetal1 ( 1290.00,   413.70)  3.00 um   0.3970 mA   83.3%
   VSS: pin TopMetal1 ( 1313.64,   470.40)  1.64 um   0.0001 mA    0.0%  outside
   IR-EM FAIL: VSS pin at (1313.64, 470.40) carries 0.0% of the mean, outside 25% to 200%

The upper bound was seen to fail on a copy of the fixed grid's run in which
the segments at the VSS pin at x = 390 um carry three times their current
(389.9% of the mean).

2. Activity, Power and Estimates
================================

Currents and drops are taken from sign-off's own ir output,
``ir/NET.current.csv`` and ``ir/NET.voltage.csv`` in each run folder. That
analysis draws the power of sign-off's power check, on the final netlist at
the typical corner (1.20 V, 25 C) in mode ``func``. The engine's activity
comes from the workload run of its own bench (Test Plan, section 5.4), and
the top's from the workload run of the chip bench (Test Plan, section 4:
random PAM5 on all pairs at full rate, ``TAPS`` taps per pair at their
largest magnitude, maximum noise, 44 blocks). Each check reads the run and
mode from the run's ``report.json`` and fails unless the run is the
workload.

The power of each level is listed below.

===========  ==========  ===========  ======================================================
Level        Workload    1.25 x peak  Parts that rest on models
===========  ==========  ===========  ======================================================
engine       21.17 mW    26.46 mW     SRAM macros 7.65 mW (36.1%)
top          94.44 mW    118.05 mW    4 x ``tcd_engine`` 84.68 mW (89.7%), SRAMs 1.64 mW (1.7%)
===========  ==========  ===========  ======================================================

The SRAM Liberty gives a single power figure per pin and event, not a
table, and the macros draw it at their LEF supply pins. At the top, each
engine counts with the power of its own run (21.17 mW), drawn at its
TopMetal1 pins as the abstract gives them. Every figure at the top therefore
rests on the abstract and is marked as an estimate. At the engine, a figure
is marked when its place lies within an SRAM outline. None of the engine's
worst items does.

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
engine pin, share of the mean           25% to 200%  25% to 200%
trunk, average current                  48%          60%
pin access at the default width         2 um         2 um
======================================  ===========  ===========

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
column. The engine's report lists every pin with its current and share.

The trunk current is ``C * V * f`` at 133.3 MHz, at the corner where it is
largest. Every segment is taken to carry the whole net's charge, which errs
on the safe side. RMS and peak follow from the clock slew of each run. The
kit gives only a DC average limit.

4. Engine Report
================

The engine's report (``build/checks/ir_engine.txt``) is excerpted below.

::

   VDD: drop 0.812 mV (0.068%) at input4681/VDD (1293.57, 106.01)
   VDD: 1.25 x peak drop 1.015 mV (0.085%), level budget 0.60% and 0.75%
   VSS: drop 1.091 mV (0.091%) at input4631/VSS (1315.16, 102.27)
   VSS: 1.25 x peak drop 1.364 mV (0.114%), level budget 0.60% and 0.75%
   rail item  layer      place                 size                 workload           1.25 x peak
   VDD  wire  Metal1     ( 1271.34,   105.84)  0.44 um     0.0704 mA  16.01%     0.0881 mA  20.01%
   VDD  via   Via4       ( 1308.00,   105.84)  7 cuts      0.0589 mA   2.10%     0.0737 mA   2.63%
   VDD  tap   TopMetal1  (  768.00,   413.91)  3.00 um     0.6783 mA   1.51%     0.8479 mA   1.88%
   VSS  wire  Metal1     ( 1294.01,    94.34)  0.25 um     0.0688 mA  27.50%     0.0859 mA  34.38%
   VSS  via   Via4       ( 1290.00,   102.06)  7 cuts      0.0524 mA   1.87%     0.0655 mA   2.34%
   VSS  tap   TopMetal1  (  390.00,   413.91)  3.00 um     0.6863 mA   1.53%     0.8579 mA   1.91%
   IR-EM PASS

5. Top Report
=============

The top's report (``build/checks/ir_top.txt``) is excerpted below.

::

   VDD: drop 5.271 mV (0.439%) at FILLER_224_6274/VDD (3038.64, 880.74) estimate
   VDD: drop of both levels 0.439% + 0.068% = 0.507% (budget 1.6%), 0.634% at 1.25 x peak (budget 2.0%)
   VDD: taps 7.95 7.94 7.76 8.00 8.03 7.88 7.87 7.40 7.93 7.96 mA, mean 7.87 mA
   VSS: drop 5.693 mV (0.474%) at output2039/VSS (3037.89, 884.31) estimate
   VSS: drop of both levels 0.474% + 0.091% = 0.565% (budget 1.6%), 0.707% at 1.25 x peak (budget 2.0%)
   VSS: taps 8.01 7.98 7.74 7.96 7.98 7.94 7.91 7.38 7.89 7.92 mA, mean 7.87 mA
   IR-EM PASS

The trunk reports (``build/checks/trunk_engine.txt`` and
``build/checks/trunk_top.txt``) both end in ``TRUNK PASS``.

6. Earlier Passes
=================

The same checks ran on the sign-off runs of the first and second layout
passes (Froe-TCD: Closure of Both Levels, section 6). The main figures of
the three are compared below, at the workload. The final column is the clean
run's.

==============================  =====================  =====================  =====================
Figure                          First pass             Second pass            Final
==============================  =====================  =====================  =====================
engine power                    17.63 mW (chip bench)  21.16 mW               21.17 mW
top power                       79.92 mW               94.03 mW               94.44 mW
engine drop, VDD and VSS        0.025%, 0.027%         0.067%, 0.092%         0.068%, 0.091%
top drop, VDD and VSS           0.486%, 0.825%         0.438%, 0.473%         0.439%, 0.474%
both levels, VDD and VSS        0.511%, 0.852%         0.505%, 0.565%         0.507%, 0.565%
engine worst wire               9.0%                   26.4% (VSS Metal1)     27.5% (VSS Metal1)
top worst wire, via, tap        29.3%, 25.0%, 29.3%    21.4%, 14.8%, 16.6%    24.9%, 15.1%, 16.7%
top taps, each rail             0.00 to 14.06 mA       7.29 to 8.01 mA        7.38 to 8.03 mA
IR checks                       top fails              pass                   pass
trunk checks                    pass                   engine fails           pass
==============================  =====================  =====================  =====================

On the first pass the top's five south VSS taps carried no current, and all
66.6 mA of VSS left by the north taps. The layout had no fault. The taps
were 10 x 4 um over the ends of 3 um straps, and the IR solver (OpenROAD's
PSM, which sign-off's ir check runs) split each into the strap and two wings,
with nodes on the strap's edges and none on its centre line. At a south VSS
tap the inner ring's TopVia2 lay nearer to the strap's lowest node than the
tap did, so the tap's only link ran 1,788 um to the north tap. A copy of the
first-pass DEF with the taps narrowed to 3 um, run through sign-off's power
and ir checks alone, dropped 0.383% on VDD and 0.381% on VSS, with every tap
within 0.96 to 1.03 times the mean. ``add_supply_taps`` in
``flow/froe_tcd/grid.tcl`` has drawn each tap at ``$strap_width`` since the
second pass.

On the second pass the engine's power came from its own bench's workload
run instead of the chip bench, which raised it from 17.63 to 21.16 mW. The
engine's trunk check failed on the ``core_clk`` port net, which left the pin
on 15.54 um of Metal4 at 0.20 um because the root buffer stood 15 um above
the pin (Froe-TCD: Closure of Both Levels, section 2). The final layout
moves the root buffer into the pin's row (section 1.4).

7. Planted Faults
=================

Each check was seen to fail on a copy with one fault, through
``make checks-faults`` in the main work tree on the same layouts, because
``make signoff`` plants no faults. The results are listed below.

==============  ==================================================  ==========================================================
Check           Fault                                               Result
==============  ==================================================  ==========================================================
IR and EM       every engine VDD current 20 times                   VDD wire at 400.3% of the DC limit at 1.25 x peak
supply taps     top's middle north VSS tap carrying nothing         VSS tap at (1532.88, 1751.92) carries 0% of the mean
trunk           ``clock_double`` at 0.20 um on Metal5                both engine trunk nets under twice the minimum width
==============  ==================================================  ==========================================================

8. Open Points
==============

- The top's drop and every current at the top rest on the engine's
  abstract and its run's total power, spread over its pins.
- The engine's idle east VSS strap (section 1.5) is removed by the grid
  script, and the engine's pins lose one VSS rectangle. That grid has been
  built only through the grid stage and judged on the release 1.0 layout
  with the new grid put in, not yet through a whole engine run.
- BIST runs March C- on all 14 macros at once, and no power run covers that
  mode. The peak is taken from the functional workload.
- The tap currents depend on how the solver merges its nodes (5 um reach).
  A tap that the solver leaves unjoined is caught by the 25% rule.
- RMS and peak currents of the trunk are not judged, because the kit gives
  no limit for them.
- Electromigration of signal nets other than the trunk is not checked.
