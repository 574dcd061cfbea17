..
   ===========================================================================
   layout.rst -- floorplan, grid, scan and placement of both levels
   ===========================================================================

========================================
Froe-TCD Layout: Floorplan and Placement
========================================

1. Engine Outline
=================

The engine outline is sized for 54% utilization on the final layout, with
standard cells and macros counted over the core, in a 1.6:1 rectangle. The
floorplan script derives it from the synthesized netlist each time it runs,
so a new synthesis moves the outline with it.

The first pass took a growth of 18% from the scan netlist to the routed
layout, the middle of the 15 to 20% usually met on this kit. The routed
first-pass engine held 299,080 um2 of cells against 272,378 um2 of cells and
scan twins in its scan netlist, a growth of 1.098, and sat at 51.6%. The
second pass applies the measured factor and rounds the core to the nearest
row instead of up. The figures below are those of the second pass (19,373
cells, 1,611 flip-flops, synthesized at 8 threads).

=====================================================  ==================================
Item                                                   First pass         Second pass
=====================================================  ==================================
standard cells of the netlist                          248,965 um2        248,063 um2
scan twins at 14.5 um2 more each                       23,413 um2         23,384 um2
growth to the routed layout                            x 1.18             x 1.098 (measured)
standard cells on the final layout, estimated          321,406 um2        298,058 um2
macros (two 256x64, one 256x32)                        282,628 um2        282,628 um2
core height, to whole rows                             839.16 um (up)     820.26 um (nearest)
core width, 1.6 x height, to whole sites               1342.56 um         1312.32 um
die, one row and eight sites of margin each side       1350.24 x 846.72   1320.00 x 827.82
die area (goal at most 1,094,000 um2)                  1,143,275 um2      1,092,722 um2
utilization of the routed layout                       51.6%              53.9%
=====================================================  ==================================

The routed figure is measured by ``make check-floorplan-final`` on the
routed engine (cells without fill and antenna diodes, and macros, over the
core), which requires 54% within 0.5 points. It failed the first-pass layout
at 51.63% and passes the second at 53.90%. The aspect ratio of the die is
1.595, within 0.3% of 1.6.

2. Engine Floorplan
===================

The macros and ports are placed as follows.

====================  ================================================================
Object                Place
====================  ================================================================
survivor macro 0      north-west core corner, R0, pins facing south
survivor macro 1      south-west core corner, MX, pins facing north
sample buffer         R270, pins facing west, flush with the core top, 20.47 um from
                      the east edge (20 um rounded up to the site grid)
halos                 10 um on each macro side that faces the core, and the whole strip
                      east of the sample buffer
ports                 all 177 on Metal3 and Metal5 within the south 170 um of the east
                      edge, ``win_``, ``dec_`` and ``core_clk`` in the lowest 70 um
====================  ================================================================

No fences are used. The placer put the units where the data flow leads,
as the centroids of their cells show.

================  =========  =========
Unit              x (um)     y (um)
================  =========  =========
u_acs_unit        505        391
u_traceback       536        428
u_branch_unit     797        413
u_control         1119       269
u_sample_ram      1147       448
================  =========  =========

The ACS unit and the traceback therefore sit in the band between the
survivor macros, and the branch unit and control between that band and the
sample buffer.

3. Engine Grid
==============

The grid is built of the layers below. Both nets pass check_power_grid, and
every supply pin shape of the three macros carries vias.

==============  ============================  ===============================================
Layer           Shape                         Purpose
==============  ============================  ===============================================
Metal1          0.44 um rails                 cell rows
Metal5          2 um straps, 12 um pitch      across the survivor macros' Metal4 supply pins
TopMetal1       3 um straps, 36 um pitch      over everything, engine power pins for the top
==============  ============================  ===============================================

The TopMetal1 VDD straps stand on the vertical centre line and every 36 um
from it, with VSS half a pitch off. The pattern is symmetric, so the pins of
a mirrored engine fall where those of an unmirrored one are, and one strap
pattern at the top serves all four engines. A pitch of 36 um puts at least
one strap of each net across every supply pin group of the rotated sample
buffer (the narrowest, VDD!, is 47 um wide), which the straps reach through
stacked vias. pdngen adds one short VDD strap in the strip east of the
sample buffer to serve the rails there. It is connected inside the engine
and is not on the pattern.

4. Top Floorplan
================

The die is derived from the engine outline as follows (second pass; the
first pass, with its 1350.24 x 846.72 um engine, gave 3132.00 x 1791.72 um).

=====================================================  ==============
Item                                                   Value
=====================================================  ==============
engine                                                 1320.00 x 827.82 um
spine, 360 um rounded to a whole strap pitch           372.00 um
channel between north and south engines, 10 rows       37.80 um
east and west margins, for the supply ring             26.88 um
north and south margins, for the collectors            30.24 um
die                                                    3065.76 x 1753.92 um
die area (goal at most 5,420,000 um2)                  5,377,098 um2
=====================================================  ==============

The spine is rounded so that the east engines sit 47 strap pitches east of
the west ones. Engine k (found from its ``scan_in`` bits) is placed as R0,
MY, MX and R180 for k = 0 to 3, in the north-west, north-east, south-west
and south-east. The reorder macros stand upright (R90, pins east) in the
middle of the spine, 20 um north and south of the centre band that holds
the engine ports. The ``ffe_`` ports enter at the west end of the west
channel, ``pcs_``, ``rx_clk`` and ``rx_rst_n`` leave at the east end of the
east channel, and the rest are on the south edge across the spine, with
``core_clk`` in the middle. The channels carry a soft blockage, so only
repair buffers land there. An inclusive region keeps the packet decoder and
the BIST controller at the south end of the spine.

5. Top Grid
===========

The top grid joins the engines and the spine as follows.

==============  ==================================  ================================================
Layer           Shape                               Purpose
==============  ==================================  ================================================
Metal1          0.44 um rails                       spine and channel rows
TopMetal1       3 um straps, engine pattern         spine and channels, under the TopMetal2 straps
TopMetal1       ring, 6 um sides, 3 um apart        collectors along the north and south edges
TopMetal2       3 um straps, 36 um pitch, upright   north to south over engines and spine, TopVia2
                                                    along each engine power pin and spine strap
TopMetal2       10 x 4 um pins                      five taps per net on each of north and south
==============  ==================================  ================================================

pdngen draws straps only in their layer's preferred direction, so
TopMetal2 is turned upright while the grid is built. A collector on
TopMetal2 would short against the straps of the other net, so the
collectors are the north and south sides of a TopMetal1 ring, which the
straps cross. Both nets pass check_power_grid with the 20 taps as their
only pins.

6. Scan Chains
==============

Every flip-flop is swapped for its scan twin after the floorplan, because
synthesis maps plain ones. The chains are stitched by location after a
first global placement, in a serpentine order over 30 um bands, and cut
into equal parts. Where a chain would end on a synchronizer's first stage,
its last other flop is moved to the end. The chain lists are in ``build/layout/scan_chains.txt`` and
``build/layout_top/scan_chains.txt``.

=======  ======  ==========  ===========  ==========================================
Level    Chains  Clock       Flops        Ports
=======  ======  ==========  ===========  ==========================================
engine   4       core_clk    402 to 403   ``scan_in[3:0]`` to ``scan_out[3:0]``
top      4       core_clk    217 to 218   ``scan_in[19:16]`` to ``scan_out[19:16]``
top      1       rx_clk      108          ``scan_in[20]`` to ``scan_out[20]``
=======  ======  ==========  ===========  ==========================================

The lengths are those of the second-pass layouts. The first record gave the
``rx_clk`` chain 126 flip-flops, which no layout had: the first-pass chain
list holds 108, as the scan shift check counted. At the top the engines'
``scan_out`` pins are joined to ``scan_out[15:0]``. Synthesis drives each
scan output that the RTL ties low through a buffer from a tie cell;
stitching now removes that buffer and the tie once they are unloaded. The
first pass removed only the tie and left 37 buffers with open outputs (4 in
each engine, 21 at the top); the second pass leaves none, counted on both
routed layouts. ``scan_en`` is buffered by repair into a tree
of 375 nets in each engine.

7. Placement Results
====================

Slack is taken at the slow corner with the flow constraints (5% derate,
3% setup uncertainty) and the functional mode's static inputs held at 0,
with ideal clocks and parasitics estimated from placement. The congestion
figures are from a global route of the placed design.

=======================================  ===============  ================
Figure                                   tcd_engine       froe_tcd
=======================================  ===============  ================
worst setup slack                        +1.06 ns         +1.12 ns
total negative slack                     0.00 ns          0.00 ns
utilization (cells and macros / core)    50.6%            90.0%
global route usage, all layers           15.6%            7.3%
global route overflow                    0                0
tightest gcell                           89%              118%
=======================================  ===============  ================

The top's utilization counts the engines as macros. Its own cells and the
reorder macros fill 29% of the spine and channels, the cells alone 17% of
what the macros leave. The tightest gcell of the top lies on
the east edge of the south-west engine, where its window and decision pins
meet the channel, and only 0.1% of the die is above 100%.

8. Floorplan Check
==================

``flow/check_floorplan.tcl`` holds the placed engine to the items of the
sections above and exits with 1 on any miss. Run on a copy of
``place.def`` in which ``win_valid`` was moved from 42.00 um to 400.68 um
up the east edge (``build/layout/check/bad_pin.def``), it reported the
following and exited with 1.

::

   FAIL   ports east south       177 ports, 1 off the south 170 um of the east edge win_valid
   FAIL   ports order            win_, dec_, core_clk up to 400.68 um, the rest from 70.56 um
   2 item(s) failed

The same script passes on ``place.odb`` and on the unchanged ``place.def``.
A DEF does not record the routing layers, so on a DEF only the flow's
setting is checked.

9. Open Items
=============

- The clock tree, routing and their repairs come next. The utilization of
  54% holds only if they add the 12% left for them.
- The engine views for the top come from the placed engine with ideal
  clocks, and need rewriting once the engine is routed.
- The output ports have no slew limit in the constraints, so repair leaves
  them (21 ports at up to 1.3 ns in the engine).
- The picture of a layout is drawn by OpenROAD's viewer without a window,
  since ``save_image`` under ``-gui`` wrote no file here.
