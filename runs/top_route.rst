..
   ===========================================================================
   top_route.rst -- froe_tcd clock trunk, routing and routed repair
   ===========================================================================

=============================================
Froe-TCD Top Layout: Clock Trunk and Routing
=============================================

1. Result
=========

The top was synthesized again from the current RTL (4,211 cells, 977
flip-flops) and placed on the routed engine's views, then taken through the
clock trunks and trees, global and detailed routing, fill and one routed
repair, with 8 threads and router seed 1. The figures of each stage are
listed below. Setup slack is at the slow corner in the functional mode, hold
slack at the worse of slow and fast with the flow constraints.

=======================================  ===========  ===========  ============  ===========
Figure                                   Placement    Clock tree   Global route  Routed ECO
=======================================  ===========  ===========  ============  ===========
worst setup slack, functional            +0.96 ns     +0.62 ns     +0.35 ns      +0.36 ns
worst hold slack                                      +0.10 ns     +0.10 ns      +0.14 ns
global route overflow                    0                         0             0
router violations                                                                0
antenna violations                                                               0
cells and macros, of the core            89.9%        90.0%        90.1%         90.2%
=======================================  ===========  ===========  ============  ===========

The placement and clock tree columns use estimated wires, the global route
column the routes, and the ECO column the flow's extraction of the routed
layout (``build/layout_top/eco.log``). The engines count as macros in the
utilization. Sign-off's readings of the routed layouts are in
``runs/top_signoff.rst``.

The flow constraints time ``test_mode`` as a ``core_clk`` input, 3.0 ns after
the mean register arrival. Through the reset bypass of ``u_core_reset`` it
reaches the engines' ``core_rst_n``, which the constraints bound to 7.5 ns
with clock latency ignored, and whose recovery arc in the engine view is
2.75 ns. Once the tree sets the mean arrival near 1.9 ns this path cannot be
met, and it stays at -0.9 to -1.2 ns in every stage after the tree. No
sign-off mode times it, since ``test_mode`` is held constant in each. The
functional column and the detailed route gate in ``route.tcl`` therefore read
setup with the test inputs at 0.

2. Clock Trunk
==============

``core_clk`` is built by script as a trunk from the pin up the spine to the
die centre, where one buffer feeds a branch buffer for each column of
engines and two taps for the top's own sinks. The buffers are listed below.

=====================  =============  ====================  =================================
Buffer                 Cell           Place (um)            Drives
=====================  =============  ====================  =================================
spine, at the pin      sg13g2_buf_16  1555.20, 37.80        spine, south of the reorder macro
spine, south           sg13g2_buf_16  1568.16, 238.14       spine, over the reorder macro
spine, north           sg13g2_buf_16  1562.88, 703.08       centre
centre                 sg13g2_buf_16  1566.24, 895.86       both branches, both top taps
west branch            sg13g2_buf_16  1396.80, 895.86       ``u_engine0``, ``u_engine2``
east branch            sg13g2_buf_16  1735.20, 892.08       ``u_engine1``, ``u_engine3``
register tap           sg13g2_buf_8   1566.24, 884.52       tree of 540 registers and macro pins
gate tap               sg13g2_buf_8   1566.24, 910.98       tree of the 9 ``core_clk`` clock gates
=====================  =============  ====================  =================================

The engine clock pins lie symmetric about the centre (at 1377.12 and
1754.88 um across, 807.24 and 984.48 um up), so the four trunk delays agree
within 3 ps. The trunk nets carry a rule of twice the minimum width and
spacing. The tree builder works only below the taps and the clock gates.

The first spine buffer is placed 11.04 um west of the port, so that its
input pin lies over the port pin (1566.24 um across, on ``Metal4``). When
it stood at the port's own x, its input lay 10.56 um east of the port, and
the router made that jog on ``Metal5`` next to the port pin. A wire that
leaves a pin is written as taper, so the whole jog stayed at minimum width
and the trunk check failed.

::

   core_clk                           clock_double    0.20 um Metal5   10.56 um
   TRUNK FAIL: core_clk: 10.56 um at the default width

With the buffer moved, the pin net runs straight up ``Metal4`` and takes the
double rule 0.96 um above the port. The figures below are read from the
routed layout (``build/layout_top/eco.def``).

=====================================  =================  =================
Pin net ``core_clk``                   Before             After
=====================================  =================  =================
first buffer                           1566.24, 37.80 um  1555.20, 37.80 um
longest stretch at the default width   10.56 um, Metal5   0.96 um, Metal4
longest taper, other trunk nets        1.38 um            1.38 um
trunk delay, pin to engine pins        0.678 to 0.681 ns  0.677 to 0.679 ns
=====================================  =================  =================

The engine view gives its internal insertion as a clock tree path from the
pin, 0.94 to 1.19 ns at the slow corner. The top's registers are balanced to
the engines' latest registers: each tap and each clock gate gets
``sg13g2_buf_4`` delay buffers in front of it until the mean arrival of its
sinks lies within half a buffer of the trunk delay plus that insertion. That
took 5 buffers at the register tap and up to 3 at each gate, 19 in all.
``rx_clk`` has its own trunk of four buffers along the east channel and two
taps at the spine, balanced the same way to the latest of its groups.

The insertion at the slow corner, from the routed layout with the flow's
extraction, is given below, with the engines' registers taken as pin arrival
plus the view's clock tree paths.

=========================================  =================  ===========
Part                                       Insertion          Budget
=========================================  =================  ===========
trunk, pin to each engine pin              0.677 to 0.679 ns  1.5 ns
engine registers and macros (view)         1.613 to 1.878 ns
top registers and macros, 875 pins         1.672 to 2.000 ns
all, estimate                              2.00 ns max        5.1 ns
skew, estimate                             0.386 ns           0.8 ns
=========================================  =================  ===========

The mean arrival of the top's registers (1.919 ns) lies 41 ps after the
engines' latest (1.878 ns). The flat figure across both levels is left to
the separate flat analysis.

3. Routing
==========

Before global routing a ``sg13g2_antennanp`` is put beside each engine input
and beside each gate that an engine output drives, 708 in all. The global
route ends with no overflow at 7.5% usage, the fullest gcell at 114% on the
east edge of ``u_engine2`` where its window pins meet the channel. Antenna
repair on the global routes added 131 jumpers, and the detailed route closed
with no violation. No signal runs on TopMetal2, which carries only the grid.

The first run of the flow left 22 router violations and 123 antenna
violations. The antenna faults were on the long wires from the south ports
to their buffers, about 240 um each, and on the west ports' wires. The
inclusive region that keeps the packet decoder and the BIST controller at
the south end also kept every other cell out of it, so legalization pushed
the port buffers north of it. Twenty router markers stood on the supply
taps, which were pins wider than the straps under them with no metal drawn.
The fixes were these:

- ``place.tcl`` removes the region once global placement has put its units
  at the south end.
- ``grid.tcl`` draws each supply tap as supply metal as well as a pin.
- ``route.tcl`` repairs antennas again after the detailed route and routes
  once more while any remain, three rounds at most.

=======================================  ===============  ===============
Figure                                   First run        Final
=======================================  ===============  ===============
functional setup slack, global route     +0.483 ns        +0.662 ns
router violations                        22               0
antenna violations                       123              0
signal wire length                       732,745 um       729,080 um
=======================================  ===============  ===============

Both columns are of the netlist before the last RTL change. The rerun on
the new netlist gave the same picture: no router or antenna violation, and
717,770 um of signal wire after the trunk change of section 2.

4. Routed ECO
=============

Sign-off read the first routed layout with 33 ps of hold slack at the fast
corner, into the BIST address of ``u_reorder_ram1``, against the 0.1 ns that
hold into the SRAMs is given in the flow.

::

   hold/func/fast_1p32V_m40C 0.033441 ns (at least 0),
       u_bist_controller.bist_address[5]$_DFFE_PN0P_/Q to u_reorder_ram1.u_macro/B_BIST_ADDR[5]

``eco.tcl`` repairs the routed database as the engine's does: it extracts the
wires, removes the fill, repairs slew, setup and hold with the margins of
the earlier stages, and routes again every net on a new, resized or moved
cell. On the final netlist it added 240 hold buffers and resized 13 cells, and
435 nets were routed again with no violation left. The stage then fills the
gap between each pair of same-net pins side by side on a reorder macro's
edge (30 pairs), which closes a notch that only the GDS shows; the cause is
in ``runs/top_signoff.rst``, section 3.

5. Open Points
==============

- The ``test_mode`` path of section 1 fails the flow constraints by 0.9 ns
  and is not timed in any sign-off mode.
- The rx_clk register tap ended 49 ps past its target (1.43 ns against
  1.38 ns at placement), since the balance loop adds a buffer while the gap
  exceeds half of the last step, which it starts from a guess of 0.1 ns.
