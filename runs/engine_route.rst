..
   ===========================================================================
   engine_route.rst -- tcd_engine clock tree and routing run
   ===========================================================================

==============================================
Froe-TCD Engine Layout: Clock Tree and Routing
==============================================

1. Result
=========

The engine was taken from the placed database of ``runs/layout.rst``
(19,542 cells of synthesis, 1,613 flip-flops) through the clock tree,
global and detailed routing, fill and the routed repair of
``runs/engine_eco.rst``. The flow constraints time ``scan_en``,
``test_mode`` and ``mbist_en`` as ``core_clk`` inputs, and every stage from
the floorplan on was run again with them, with 8 threads and router seed 1.
The figures of each stage are listed below, with setup slack at the slow
corner and hold slack at the worse of slow and fast.

=======================================  ============  ============  ==============
Figure                                   Clock tree    Global route  Detailed route
=======================================  ============  ============  ==============
worst setup slack                        +0.86 ns      +0.72 ns      +0.954 ns
total negative slack                     0.00 ns       0.00 ns       0.00 ns
worst hold slack                         +0.10 ns      +0.10 ns      +0.011 ns
global route overflow                                  0
router violations                                                    0
antenna violations                                                   0
cells and macros, of the core            51.4%         51.5%         51.5%
=======================================  ============  ============  ==============

The clock tree and global route columns are the flow's estimates from
placement and from the routes. The detailed route column is the sign-off
reading of ``route.def`` with extracted parasitics, in which hold into the
sample buffer's ``A_DIN[5]`` at the fast corner had fallen to 11 ps. The
routed repair restores the 0.1 ns margin (``runs/engine_eco.rst``).

2. Clock Tree
=============

``core_clk`` is built as one tree from the engine pin, through 14 clock
gates, to 1,613 flip-flops and the eight clock pins of the three macros,
with at most 8 loads a net, the fanout limit of the kit's Liberty. The tree
has 324 buffers in up to 8 levels. The port net and the root buffer's net
(``core_clk`` and ``clknet_0_core_clk``) are the first two levels from the
pin and carry a rule of twice the minimum width and spacing. At the slow
corner, with the 5% derates, the placed tree reads as follows.

::

   Clock core_clk
   rise -> rise
       min     max
      0.00    0.00 source latency
      0.94         network latency u_sample_ram.u_macro/B_CLK
              1.28 network latency u_branch_unit.branch_type[31]$_DFF_P_/CLK
   ---------------
      0.94    1.28 latency
              0.35 skew

The macros' clock pins are reached first, so most of that spread lies
between the macros and the registers. Sign-off reads the routed tree at the
slow corner as follows, against the engine's share of the clock budget.

=============================  ============  ============
Figure                         Routed        Budget
=============================  ============  ============
mean register arrival          1.21 ns       2.5 ns
skew between joined registers  0.083 ns      0.3 ns
clock slew at typical          66 ps         150 ps
=============================  ============  ============

The skew that ``report_clock_skew`` gives after the tree (about 1 ns) is
that of a clock gate's pin against a register, which is timed as a gating
check and not as skew.

Every port but ``core_clk`` got a buffer ahead of the tree (152 inputs and
23 outputs), since sign-off asks for a buffer at each switching port. Behind
the tree, repair added 57 buffers for slew and capacitance, resized 1,069
cells for setup and added 175 hold buffers, with 0.1 ns of hold margin into
the SRAMs and everywhere else.

3. Routing
==========

The first global route used the layer adjustments that are usual on this
kit (0.65 on Metal2, 0.5 on Metal3 and 0.15 above). It left 66 tracks of
overflow on 22 gcell edges, all within 30 um of the east edge south of
145 um, where the ports of ``ctl_``, ``mbist_`` and ``sts_`` run up to their
buffers. Lighter adjustments (0.1, 0.05) still overflowed there, and none at
all cleared it, so the route runs without adjustment. The final congestion
of the global route is given below.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   Metal2          202141         36239           17.93%             0 /  0 /  0
   Metal3          272494         39214           14.39%             0 /  0 /  0
   Metal4          201358         53204           26.42%             0 /  0 /  0
   Metal5          325069         49074           15.10%             0 /  0 /  0
   Total          1121645        180034           16.05%             0 /  0 /  0

The fullest gcell lies at the same port corner (1238 to 1267 um across, 144
to 173 um up), at 106% of what detailed routing is expected to fill, and no
other part of the die is over 100%. Repair on the global routes added 84
buffers for slew and capacitance and 79 for hold. Antenna repair put 11
diodes on the global routes, and the router mended the rest by jumpers and
one more diode. The detailed route ended clean after its second pass:

::

   [INFO DRT-0199]   Number of violations = 12098.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1328603 um.
   Total number of vias = 167148.

Routing stays on Metal1 to TopMetal1, with 1,650 um of signal wire on
TopMetal1. The gaps in the rows carry 44,098 plain fill cells and no decap
cells, which break rule M1.b on this kit.

4. Open Points
==============

- The clock trunk's current density was not checked.
- The views for the top are written from the flow's nominal extraction. The
  slow view's clock tree path (1.17 to 1.68 ns over the input slew) starts
  within 50 ps of sign-off's mean arrival, which uses the maximum RC.
