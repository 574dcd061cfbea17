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
so a new synthesis moves the outline with it. The figures below are those
of the netlist with 19,542 cells and 1,613 flip-flops.

=====================================================  ==============
Item                                                   Value
=====================================================  ==============
standard cells of the netlist                          248,965 um2
scan twins, 1,613 flops at 14.5 um2 more each          23,413 um2
clock tree and repair, 18% on the scan netlist         x 1.18
standard cells on the final layout                     321,406 um2
macros (two 256x64, one 256x32)                        282,628 um2
core at 54%                                            1,118,581 um2
core height, sqrt(area / 1.6), up to whole rows        839.16 um
core width, 1.6 x height, to whole sites               1342.56 um
die, one row and eight sites of margin each side       1350.24 x 846.72 um
=====================================================  ==============

The growth of 18% is the middle of the 15 to 20% that the clock tree and
timing repair add on this kit. The placed engine already holds 287,647 um2
of cells (15.5% over the netlist, of which 9.4% is scan), so the final
figure leaves about 12% for the tree and the repairs after placement. The
aspect ratio of the die is 1.595, within 0.3% of 1.6.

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

The die is derived from the engine outline as follows.

=====================================================  ==============
Item                                                   Value
=====================================================  ==============
engine                                                 1350.24 x 846.72 um
spine, 360 um rounded to a whole strap pitch           377.76 um
channel between north and south engines, 10 rows       37.80 um
east and west margins, for the supply ring             26.88 um
north and south margins, for the collectors            30.24 um
die                                                    3132.00 x 1791.72 um
=====================================================  ==============

The spine is rounded so that the east engines sit 48 strap pitches east of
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
engine   4       core_clk    403 to 404   ``scan_in[3:0]`` to ``scan_out[3:0]``
top      4       core_clk    217 to 218   ``scan_in[19:16]`` to ``scan_out[19:16]``
top      1       rx_clk      126          ``scan_in[20]`` to ``scan_out[20]``
=======  ======  ==========  ===========  ==========================================

At the top the engines' ``scan_out`` pins are joined to ``scan_out[15:0]``,
whose tie cells are removed. ``scan_en`` is buffered by repair into a tree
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
