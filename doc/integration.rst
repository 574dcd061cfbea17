..
   ===========================================================================
   integration.rst -- placing froe_tcd in a chip
   ===========================================================================

===========================================
Froe-TCD Trellis Decoder: Integration Notes
===========================================

1. Block
========

``froe_tcd`` is delivered as a hard block for the IHP SG13G2 kit. It holds
the top-level logic, two reorder macros and four placed copies of the engine
``tcd_engine``. It uses every layer from Metal1 to TopMetal2, the kit's top
metal, and TopMetal2 carries only the supply grid. The chip sees a
rectangle with signal pins on three edges, ten supply taps per rail on the
north and south edges, two clocks and three test inputs. The function, ports and registers are given in
the Froe-TCD Trellis Decoder: Design Plan and the Froe-TCD Trellis Decoder:
Interface, which are cited below as the Design Plan and the Interface.

Two layouts of the top exist. The first pass, on a 3132.00 x 1791.72 um die,
has been through sign-off and the checks beside it, and every measured
figure in this document comes from it. The second pass, on the
3065.76 x 1753.92 um die of the Design Plan, section 7.2, is routed but not
yet signed off, and the outline, pins and taps below are read from it. Every
figure marked first pass will be replaced from the final sign-off. The runs
that the figures come from are listed below.

=======================================  ===========  ==========================================================
Run                                      Layout       Record
=======================================  ===========  ==========================================================
top sign-off, run 5 (trunk fixed)        first pass   Froe-TCD Top Layout: Sign-Off Run, sections 1 and 3
flat timing of both levels               first pass   Froe-TCD Top Layout: Checks Beside Sign-Off, section 4
IR drop and current density              first pass   Froe-TCD Layout: IR Drop, Current Density, Trunk
trial with taps as wide as their straps  first pass   Froe-TCD Layout: IR Drop, Current Density, Trunk, section 5.2
hand-off views and their checks          first pass   Froe-TCD Hand-Off Views and Checks
routed top                               second pass  not yet recorded; outline, pins and taps only
=======================================  ===========  ==========================================================

2. Outline and Pins
===================

2.1 Outline
-----------

The die is 3065.76 x 1753.92 um (5,377,093 um2), with its origin at the
south-west corner. The block's own supply ring and collectors lie inside
margins of 26.88 um on the east and west edges and 30.24 um on the north and
south edges, so the chip needs no ring of its own around it. Every
coordinate in this document is in the block's R0 frame.

2.2 Signal pins
---------------

The 133 signal pins are rectangles of 0.20 x 0.72 um that touch the
outline, on Metal2 to Metal5. The pins are placed by the layout flow inside
fixed windows. The ``ffe_`` and ``pcs_`` pins lie at the ends of the channel
between the north and south engines (858.06 to 895.86 um up), and the south
pins lie across the spine (1346.88 to 1718.88 um across). The windows hold
while the die holds, but each pin may move within its window on the final
layout. The groups on the second-pass layout are listed below.

====================================================  =====  ====  =================  ============================
Pins                                                  Dir    Side  Layers             Position (um)
====================================================  =====  ====  =================  ============================
``ffe_valid``, ``ffe_data[31:0]``                     in     W     Metal3, Metal5     y 858.48 to 895.02
``pcs_valid``, ``pcs_data[11:0]``                     out    E     Metal3, Metal5     y 858.48 to 895.02
``rx_clk``                                            in     E     Metal3             y 886.20
``rx_rst_n``                                          in     E     Metal3             y 876.12
``core_clk``                                          in     S     Metal4             x 1533.12
``core_rst_n``                                        in     S     Metal2             x 1640.64
``cfg_in_valid``, ``cfg_in_data[15:0]``               in     S     Metal2, Metal4     x 1412.16 to 1429.44
``cfg_in_ready``, ``cfg_out_ready``                   mixed  S     Metal2             x 1431.36, 1432.32
``cfg_out_valid``, ``cfg_out_data[15:0]``             out    S     Metal2, Metal4     x 1443.84 to 1474.56
``mbist_en``, ``mbist_done``, ``mbist_fail``          mixed  S     Metal2             x 1490.88 to 1512.96
``scan_en``, ``test_mode``                            in     S     Metal2             x 1533.12, 1577.28
``scan_in``, bits 0 to 3, 8 to 11, 16, 17             in     S     Metal2, Metal4     x 1346.88 to 1350.72
``scan_in``, bits 4 to 7, 12 to 15, 18 to 20          in     S     Metal2, Metal4     x 1712.64 to 1718.40
``scan_out[20:0]``                                    out    S     Metal2, Metal4     x 1598.40 to 1609.92
====================================================  =====  ====  =================  ============================

The south pins sit at a pitch of 0.96 um and alternate between Metal2 and
Metal4, so the chip reaches them on both layers. ``core_clk`` and
``scan_en`` share one position on different layers.

3. Supply
=========

3.1 Taps
--------

Each rail enters at ten taps on TopMetal2, five on the south edge and five
on the north, and nowhere else. A tap is 3 x 4 um, as wide as the strap
under it, and touches the outline. The centres lie 2.00 um inside the
edge, at y = 2.00 um on the south edge and y = 1751.92 um on the north. The
x positions, the same on both edges, are listed below.

=====  ===============================================
Rail   Tap centres, x (um)
=====  ===============================================
VDD    290.88, 902.88, 1514.88, 2126.88, 2738.88
VSS    308.88, 920.88, 1532.88, 2144.88, 2756.88
=====  ===============================================

The taps repeat every 612 um, with each VSS tap 18 um east of its VDD tap.
They follow the die, so a new die moves them.

3.2 Currents
------------

The block draws 79.92 mW at the workload and 99.90 mW at 1.25 times peak
power, at the typical corner (1.20 V, 25 C). The workload is the most
active functional case, and the Design Plan sets the peak equal to it. The
currents below come from the IR analysis of the first-pass layout (Froe-TCD
Layout: IR Drop, Current Density, Trunk, sections 2 and 5), and the share
is of the TopMetal2 DC current density limit at the tap.

=======================================  ===============  ================  =========
Figure                                   Workload         1.25 x peak       Tap share
=======================================  ===============  ================  =========
current per rail                         66.6 mA          83.3 mA
mean current per tap                     6.66 mA          8.33 mA
VDD taps, first pass                     4.71 to 8.36 mA  5.89 to 10.45 mA  21.8%
VSS taps, first pass                     0 to 14.06 mA    0 to 17.58 mA     36.6%
every tap, taps as wide as their straps  6.41 to 6.83 mA  8.01 to 8.54 mA   17.8%
=======================================  ===============  ================  =========

The first pass drew each tap 10 um wide over a 3 um strap. The IR solver
then left the five south VSS taps unjoined, and the north taps carried the
whole VSS current. The second pass draws the taps as wide as their straps,
which the trial of section 5.2 of that record measured to share the current
within 0.96 to 1.03 times the mean. Until the final sign-off confirms this,
each tap connection should be sized for 17.6 mA at 1.25 times peak. The
power of the engines and the SRAMs rests on models, and no power run covers
BIST mode, which exercises all 14 macros at once, so these currents are
estimates.

3.3 Grid of the chip
--------------------

The block's grid ends in the taps. Because TopMetal2 is the top metal, no
chip grid can run over the block, and the chip must bring both rails to
every tap on TopMetal2 from outside the outline, along the north and south
edges. The IR analysis holds all twenty taps at the supply voltage, so every
tap must be connected, and the chip's grid should hold them close to one
potential.

The Design Plan, section 8, allows 2% per rail at 1.25 times peak power from
the taps to the cells, split into 1.25% for the top and 0.75% for the
engines. It reserves nothing for the chip, whose drop from its pads to the
taps adds to the block's. A chip that holds 2% from pad to cell can give its
grid what the block leaves unused. The table below gives that share at
1.25 times peak, at 1.20 V.

======================================  ===========  ===========  ====================
Case                                    VDD drop     VSS drop     Left to the chip
======================================  ===========  ===========  ====================
budget of the block                     2.0%         2.0%
first pass, both levels                 0.639%       1.065%       0.935% (11.2 mV)
taps as wide as their straps (trial)    0.510%       0.510%       1.490% (17.9 mV)
======================================  ===========  ===========  ====================

The VDD figure of the first pass is the workload's 0.511% scaled by 1.25, as
the static analysis is linear. The chip should plan on 0.935% until the
final sign-off gives the figure for the second-pass layout. Every wire, via
and tap inside the block stays under 60% of its DC limit at 1.25 times peak
(36.6% at worst on the first pass). The dynamic drop has not been analysed.

4. Clocks
=========

4.1 Pins and trees
------------------

``core_clk`` enters at the middle of the south edge, on Metal4 at x =
1533.12 um. A trunk of buffers runs up the spine to the die centre and
branches to the four engine clock pins and the top's own trees. ``rx_clk``
enters on the east edge, on Metal3 at y = 886.20 um, and has its own trunk
along the east channel to the read side at the spine.

The Design Plan, section 9, caps the ``core_clk`` insertion delay at 5.1 ns
and the skew at 0.8 ns at the slow corner, so that the chip can balance the
decoder against the FFE and the echo canceller on the same clock. The flat
analysis of both first-pass levels, from the pin to every register and macro
clock pin (7,359 sinks), measured the figures below at the slow corner.

=========================================  ===================  ===========  ========
Figure                                     Measured             Budget       Limit
=========================================  ===================  ===========  ========
``core_clk`` insertion delay, largest      2.036 ns             4.0 ns       5.1 ns
``core_clk`` skew, macros included         0.306 ns             0.8 ns       0.8 ns
trunk, pin to the engine pins              0.677 to 0.679 ns    1.5 ns
engine tree, in the engine's own run       1.335 ns             2.5 ns
=========================================  ===================  ===========  ========

The insertion and skew are from Froe-TCD Top Layout: Checks Beside Sign-Off,
section 4, and form the flat row of Froe-TCD Runs: Summary, section 1. The
trunk delay is the flow's own extraction of the same layout (Froe-TCD Top Layout: Clock
Trunk and Routing, section 2), and the engine tree is from Froe-TCD Engine
Layout: Checks Beside Sign-Off, section 1. All four rows are of the first
pass. The flat figures include the engines' BIST clock pins in every mode.
No flat figure was taken for ``rx_clk``.

4.2 Matching the neighbours
---------------------------

The port budgets of section 5 count from the mean clock arrival at the
block's registers, not from the clock pin. The chip's tree should therefore
deliver ``core_clk`` to the registers of the FFE, the echo canceller and the
configuration controller at the arrival below, and ``rx_clk`` to the PCS
registers at its own. Any difference is taken from the port budget. The means
are those of the top's registers in sign-off run 5 of the first pass
(Froe-TCD Top Layout: Sign-Off Run, section 1).

======  =========================  =======================
Corner  ``core_clk`` mean arrival  ``rx_clk`` mean arrival
======  =========================  =======================
slow    1.842 ns                   1.276 ns
typ     1.158 ns                   0.809 ns
fast    0.780 ns                   0.554 ns
======  =========================  =======================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). The registers on port paths lie within 50 ps of the mean, and the
top's register skew is 0.159 ns. The figures will move with the second-pass
layout.

5. Port Timing
==============

Every port budget is the delay that the chip may spend outside the block,
counted from the clock edge at the mean arrival of section 4.2. Inputs must
settle within the maximum and hold to the minimum, and outputs leave the
given time for the chip's path to its capture register. The minimum is
0 ns for every port. The budgets of each mode are listed below.

=====================================================  ====  ========  =============  =======
Ports                                                  Dir   Clock     func and bist  shift
=====================================================  ====  ========  =============  =======
``ffe_valid``, ``ffe_data``                            in    core_clk  3.2 ns         3.2 ns
``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``   in    core_clk  3.4 ns         3.4 ns
``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``  out   core_clk  3.4 ns         3.4 ns
``mbist_done``, ``mbist_fail``                         out   core_clk  3.4 ns         3.4 ns
``pcs_valid``, ``pcs_data``                            out   rx_clk    4.0 ns         4.0 ns
``scan_in[19:0]``, ``scan_out[19:0]``                  both  core_clk  3.0 ns         16.0 ns
``scan_in[20]``, ``scan_out[20]``                      both  rx_clk    3.2 ns         16.0 ns
=====================================================  ====  ========  =============  =======

In func and bist the clocks run at 7.5 ns (``core_clk``) and 8.0 ns
(``rx_clk``), and in shift both run at 40 ns. The scan budgets are 40% of
the period of their clock. The sign-off limits hold every budget to at least
3.2 ns for ``ffe_*``, 3.4 ns for ``cfg_*``, 4.0 ns for ``pcs_*`` and 3.0 ns
for the rest. Setup uncertainty is 3% of the period and hold uncertainty
50 ps, with a derate of 5% early and late on cells and nets. Inputs are
timed with a ``sg13g2_buf_4`` driver and outputs into 10 fF. A chip net that
loads an output more heavily needs a buffer next to the pin, or the port
must be timed again with the real load.

The other inputs carry no clocked budget. ``core_rst_n`` and ``rx_rst_n``
are asynchronous and are bounded inside the block to one core period
(7.5 ns) from the pin. ``test_mode``, ``scan_en`` and ``mbist_en`` are held
constant in each mode by case analysis, with the values of section 6.2.
``mbist_en`` passes a two-stage synchronizer on ``core_clk``, so it may
change at any time. ``test_mode`` and ``scan_en`` were timed only in the
layout flow, as ``core_clk`` inputs at 3.0 ns, and should change only
between modes.

6. Reset, Modes and Test
========================

6.1 Reset and start-up
----------------------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must stay low for at least
4 ``rx_clk`` periods (32 ns), and they may overlap in any way. The start-up
sequence is as follows:

1. Hold ``test_mode``, ``scan_en`` and ``mbist_en`` low and start both
   clocks.
2. Assert ``core_rst_n`` and ``rx_rst_n`` for at least 32 ns, then release
   them.
3. Offer the first configuration word at or after ``core_clk`` edge
   ``r + 3``, where ``r`` is the first edge with ``core_rst_n`` high.
   ``cfg_in_ready`` rises after edge ``r + 2``.
4. Write ``WINDOW`` and the tap registers, and commit the taps through
   ``CONTROL`` bit 1. A new ``W`` or ``T`` needs a restart (``CONTROL``
   bit 0) to take effect.
5. Send samples. The first run starts with the first sample at or after edge
   ``r + 64``, and its decisions appear on ``pcs_data`` 544 ``rx_clk`` cycles
   after the FFE took each sample.

An ``rx_rst_n`` alone clears only the read side and the output stage. The
read side then rejoins the run at a block start with the latency that it had
before. The Interface, sections 4 and 6, gives the exact edges.

6.2 Modes
---------

The static inputs select one of three modes, as listed below.

=======  =============  ===========  ============  =========================
Mode     ``test_mode``  ``scan_en``  ``mbist_en``  Clocks
=======  =============  ===========  ============  =========================
func     0              0            0             7.5 ns and 8.0 ns
shift    1              1            0             40 ns on both
bist     0              0            1             7.5 ns and 8.0 ns
=======  =============  ===========  ============  =========================

Decisions are defined only in func. ``test_mode`` opens every clock gate and
lets both resets bypass their synchronizers, which changes the function.
After a scan test the registers hold pattern data, so both resets must be
applied before the block returns to func.

6.3 Scan
--------

The block has full scan in 21 chains, which never mix clock domains. All
chains shift together while ``test_mode`` and ``scan_en`` are high. The
scan checks shifted with both resets held high, because in test mode they
reach the registers directly. The chains are listed below, with the lengths
of the Design Plan, section 9.

=============================  ===========  ===================  ===========
Bits of ``scan_in``/``out``    Clock        Owner                Flip-flops
=============================  ===========  ===================  ===========
``4e`` to ``4e + 3``           core_clk     engine ``e`` (0-3)   402 or 403
16 to 19                       core_clk     top                  217 or 218
20                             rx_clk       top                  108
=============================  ===========  ===================  ===========

A load takes 403 shift cycles, 16.1 us at the 25 MHz shift clock. On the
first-pass layout the engine chains held 403 and 404 flip-flops, and the
shift check found 0 of 6,431 bits wrong on the netlists of both levels.
Only the shift mode is constrained. A capture cycle, with ``test_mode`` high
and ``scan_en`` low, is not timed by any mode.

6.4 BIST
--------

A rise of ``mbist_en`` ends any run and starts one March C- test of all 14
macros at once, on ``core_clk``. The test ends within 3,000 cycles
(22.5 us). ``mbist_done`` then rises and stays high, with ``mbist_fail``,
until ``mbist_en`` falls, and both are low by the second edge after
``mbist_en`` is seen low. The next run starts 16 edges after ``mbist_en``
falls. The configuration links stay in service during a test, and the
``BIST`` register (0x005) keeps the result until the next test or a core
reset. Its bits are listed below.

=======  ====================================================
Bits     Macro that failed
=======  ====================================================
0 to 2   engine 0: sample buffer, survivor 0, survivor 1
3 to 5   engine 1, in the same order
6 to 8   engine 2, in the same order
9 to 11  engine 3, in the same order
12, 13   reorder macros 0 and 1
15       test finished
=======  ====================================================

If ``mbist_en`` falls before the test ends, ``mbist_done`` never rises for
that test. The Interface, sections 8.4 and 9.4, gives the cycle rules.

7. Physical Rules Left to the Chip
==================================

7.1 Keep-outs
-------------

The abstract blocks every routing layer from Metal1 to TopMetal2 over the
whole outline, so the chip routes no signal or supply across the block. It
reaches each pin and tap from outside the outline, on the pin's own layer,
and keeps its other wiring at the layer's spacing from the outline. No metal
of the block lies outside the outline (the abstract check looked within a
10 um frame). The block holds its own antenna diodes, and sign-off found no
antenna violation inside it on the first pass. Every signal pin in the
abstract carries antenna areas for the chip's own check of the nets that
reach it.

7.2 Fill and density
--------------------

The block contains no metal fill. Its rows carry plain filler cells and no
decap cells. The density rules of the kit were not run on the block, and
the block's DRC was run without them. The chip must therefore add fill
inside the outline as well as around it, and must run the density rules
with the block in place. The fill inside the outline is placed on the
merged GDS, since the abstract shows that area as fully blocked. A local
density failure inside the outline cannot be ruled out from the block's own
runs.

8. Hand-Off Views
=================

Each level has a GDS, a LEF abstract, a Liberty view and parasitics per
corner, a netlist and an SDC per mode. The netlist and parasitics are those
of the sign-off run. The checks of the views on the first-pass layout
(Froe-TCD Hand-Off Views and Checks, sections 3 and 4) found the following.

===================================  ===========================================  ========
View                                 Result on the first pass                     Verdict
===================================  ===========================================  ========
LEF against GDS, ``froe_tcd``        3132.00 x 1791.72 um, 135 pins, Metal1 to    pass
                                     TopMetal2 blocked
timing view against flat timing,     own ports within 7.8 ps; ports into the      fail
``froe_tcd``                         engines up to 139 ps (slow), 52 ps (typ)
                                     and 81 ps (fast) off
timing view against flat timing,     up to 238 ps off at slow, 84 ps at typ,      fail
``tcd_engine``                       79 ps at fast
===================================  ===========================================  ========

The engine's timing views were built from the flow's nominal extraction,
which differs from the sign-off parasitics. At the slow corner the engine's
outputs leave up to 238 ps later than its view says, and the top's view
carries that error on ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
and ``core_rst_n``, where it promises up to 139 ps more slack than the
layout has. Written from the sign-off parasitics, both levels agreed within
7.9 ps in a trial. Until the views are rebuilt that way, the chip should
time those ports with the hand-off netlist and parasitics, or allow 140 ps
on them. Paths of the ``ffe_``, ``pcs_`` and ``cfg_`` ports stay in the
top's logic and are not affected.

The views have further limits:

- They hold no clock crossings and none of the ports' ``set_max_delay``
  bounds.
- They are written without derates, which the reader must apply (5%).
- The netlists leave out fill, tap and decap cells and keep the antenna
  diodes.
- The mode SDC files read a helper script of the sign-off environment for
  the mean arrival, which the chip's timer needs too.
- The views shown here are of the first-pass die and will be rebuilt from
  the final layout.

9. Open Points
==============

- The second-pass layout, whose outline, pins and taps this document gives,
  has not been through sign-off, IR analysis, flat timing or the view
  checks. Every measured figure above is of the first pass and will be
  replaced from the final sign-off.
- The tap currents with taps as wide as their straps come from a trial on
  the first-pass layout.
- No power run covers BIST mode, and the dynamic drop is not analysed.
- No flat insertion figure exists for ``rx_clk``.
- The density rules have not been run on the block.
