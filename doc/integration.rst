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
north and south edges, two clocks and three test inputs. The function, ports
and registers are given in the Froe-TCD Trellis Decoder: Design Plan and the
Froe-TCD Trellis Decoder: Interface, which are cited below as the Design
Plan and the Interface.

Every figure in this document is of the release 1.1 layouts, as the clean
``make signoff`` of commit fdf899c gave them, unless it
is marked as a figure of release 1.0 or of release 1.3. Section 1.1 gives
what release 1.3 changes. That run started from a fresh clone on
an empty build folder. It synthesized and laid out the engine, placed and
routed the top against that engine's timing views, signed off both levels
with whole runs, which end SIGNOFF PASS, and ran the project's own checks
and the checks of the hand-off views, which all pass. The run ended with
exit status 0. Both levels are timed on the kit's cell Liberty at every
corner. The runs are listed below.

======================================  ==============  =================================================================
Run                                     Commit          Record
======================================  ==============  =================================================================
layouts of both levels                  fdf899c         Froe-TCD Release 1.1: Records
the clean make signoff of release 1.1   fdf899c         Froe-TCD Release 1.1: Records
engine sign-off, SIGNOFF PASS           fdf899c         Froe-TCD Release 1.1: Records
top sign-off, SIGNOFF PASS              fdf899c         Froe-TCD Release 1.1: Records
flat timing and clock tree              fdf899c         Froe-TCD Release 1.1: Records, section 7
antennas across the engines' edges      fdf899c         Froe-TCD Release 1.1: Records, section 7
IR drop, current density, clock trunk   fdf899c         Froe-TCD Release 1.1: Records, section 7, and Froe-TCD Layout:
                                                        IR Drop, Current Density, Trunk, section 1.5
spare cells and scan chains             fdf899c         Froe-TCD Release 1.1: Records, section 7
whole-chip netlist runs                 fdf899c         Froe-TCD Release 1.1: Records, section 7
hand-off views and their checks         fdf899c         Froe-TCD Release 1.1: Records, section 7, and Froe-TCD Hand-Off
                                                        Views and Checks
metal revision trial                    fdf899c         Froe-TCD Release 1.1: Records, section 3
======================================  ==============  =================================================================

The figures of release 1.0 that this document still quotes come from the
clean ``make signoff`` at commit 64a0833, recorded in Froe-TCD: Closure of
Both Levels, or from the runs on those layouts named where they are quoted.

The sign-off figures of both levels equal those recorded in
``runs/signoff.csv`` at commit fdf899c. The main ones of release 1.1 are
listed below.

==============================  ======================  ======================
Figure                          ``froe_tcd``            ``tcd_engine``
==============================  ======================  ======================
checks passed                   31                      30
worst setup slack               +0.835 ns               +1.034 ns
worst hold slack                +0.108 ns               +0.114 ns
die                             3065.76 x 1753.92 um    1320.00 x 827.82 um
power at the workload           94.95 mW                21.30 mW
throughput, latency, spread     100%, 544 cycles, 0
==============================  ======================  ======================

Sign-off runs 34 checks at each level, of which 3 at the top and 4 at the
engine do not apply to the level. The top's power counts each engine at the
21.30 mW of the engine's own run. The die of both levels is that of release
1.0.

1.1 Release 1.3
---------------

Release 1.3 is a new set of base layers for both levels, on the outlines,
pins and supply taps of release 1.0, so the chip takes every view of both
levels again: GDS, LEF, netlists, SPEF, Liberty and SDCs. The outline and
the pin places are those of section 2. Its figures are recorded in
Froe-TCD Release 1.3: Records, from the clean ``make signoff`` of commit
e4edf20 and the release runs of both levels on that build. The other
sections of this document still give the figures of release 1.1 unless a
figure is marked as one of release 1.3.

The changes that the chip sees are the following.

- **Engine pins.** Each engine registers ``mbist_en`` in one flip-flop, so
  its BIST port acts from the second ``core_clk`` edge after the pin
  changes (Interface, section 9.4). Both ``mbist_en`` and ``core_rst_n`` are
  timed at both levels with no exception: the engine's views carry setup and
  hold arcs on both pins, the latter from the recovery and removal checks of
  the registers behind the reset pin. Top sign-off of release 1.3 reads
  +1.465 ns and +0.859 ns on the reset release and +2.940 ns and +0.792 ns
  on ``mbist_en``.
- **Registers.** ``LATENCY`` (0x007) reads 544, ``REVISION`` reads 0x0200,
  and the new CLOCK register (0x008) holds the core clock divider.
- **Timing of the top's ports.** Every port budget of section 5 is
  unchanged.

The main sign-off figures of release 1.3 are listed below, from the clean
run of commit e4edf20.

==============================  ======================  ======================
Figure                          ``froe_tcd``            ``tcd_engine``
==============================  ======================  ======================
checks passed                   31                      30
worst setup slack               +0.533 ns               +1.052 ns
worst hold slack                +0.124 ns               +0.069 ns
power at the workload           94.99 mW                21.27 mW
static IR drop, VDD / VSS       0.442% / 0.477%         0.061% / 0.054%
==============================  ======================  ======================

The design runs at two core clock grades from the same 2 GHz synthesizer,
with ``rx_clk`` at 125 MHz in both. Software writes CLOCK to match the clock
that the chip feeds to ``core_clk``, after every core reset and before the
first run, as listed below. A run takes the value when it starts, so a write
during a run applies to the next run. Any other value is refused with code 3
and leaves the field as it was.

==========================  ==============  ====================================
Core clock                  CLOCK value     Status in this release
==========================  ==============  ====================================
2 GHz / 15, 7.5 ns          0x000F (reset)  signed off
2 GHz / 13, 6.5 ns          0x000D          function only; timing is left to the
                                            next release (section 5 of the
                                            record gives a survey)
==========================  ==============  ====================================

2. Outline and Pins
===================

2.1 Outline
-----------

The die is 3065.76 x 1753.92 um (5,377,098 um2), with its origin at the
south-west corner. The block's own supply ring and collectors lie inside
margins of 26.88 um on the east and west edges and 30.24 um on the north and
south edges, so the chip needs no ring of its own around it. Every
coordinate in this document is in the block's R0 frame.

2.2 Signal pins
---------------

The 133 signal pins are rectangles of 0.20 x 0.72 um that touch the
outline, on Metal2 to Metal5. The ``ffe_`` and ``pcs_`` pins lie at the ends
of the channel between the north and south engines (858.06 to 895.86 um
up), and the south pins lie across the spine (1346.88 to 1718.88 um across).
The groups are listed below with their positions in the final layout
(``eco.def`` and the sign-off ``final.def``) and in the abstract, which
agree.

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

The south pins sit on a 0.96 um pitch on Metal2 and Metal4, and several
positions carry one pin on each layer, so the chip reaches them on both
layers. ``core_clk`` (Metal4) and ``scan_en`` (Metal2) share x = 1533.12 um,
for example.

2.3 Changes from release 1.0
----------------------------

The outline, the signal pins and the TopMetal2 taps of the block are
unchanged from release 1.0, so a chip laid out around release 1.0 needs no
change at the block's edge. The top's floorplan places every signal pin
where the record of the release 1.0 abstract puts it, and the outline check
of the views (``check-views-outline``) compares the abstracts of both levels
with that record. The top's abstract agrees with it in its outline, all 133
signal pins and all 20 taps.

The engine's outline and signal pins are also those of release 1.0. Its
abstract differs from the record only in two supply pins, which lie inside
the block and which the compare accepts by reason (Froe-TCD Trellis Decoder:
Design Review, row G2):

- The engine's east VSS strap pin, from (1312.82, 116.55) to (1314.46,
  824.26) um in the engine's own frame, is gone. It fed only rows that take
  no cell, and no strap of the top lands on it.
- The engine's east VDD strap pin ends at y = 824.26 um instead of
  824.67 um, at the last row that takes cells. The top's via array on it is
  unchanged.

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

3.2 Currents
------------

The block draws 94.95 mW at the workload and 118.69 mW at 1.25 times peak
power, at the typical corner (1.20 V, 25 C). The workload is the most
active functional case, and the Design Plan sets the peak equal to it. The
four engines draw 85.20 mW of it (89.7%) and the reorder macros 1.67 mW.
The currents below come from the IR analysis of the final top (the project's
IR and current density check on the top's sign-off run), and the share is
of the TopMetal2 DC current density limit at the tap, at 1.25 times peak.

=======================================  ===============  ================  =========
Figure                                   Workload         1.25 x peak       Tap share
=======================================  ===============  ================  =========
current per rail                         79.1 mA          98.9 mA
mean current per tap                     7.91 mA          9.89 mA
VDD taps                                 7.45 to 8.07 mA  9.31 to 10.09 mA  21.0%
VSS taps                                 7.42 to 8.05 mA  9.28 to 10.07 mA  21.0%
=======================================  ===============  ================  =========

The taps share the current within 0.94 to 1.02 times the mean. Each tap
connection of the chip should carry at least the largest tap current,
10.09 mA at 1.25 times peak, under the chip's own current density rule. The
power of the engines and the SRAMs rests on models, and no power run covers
BIST mode, which exercises all 14 macros at once, so these currents are
estimates and the chip should keep a margin above them.

Release 1.0 drew 94.44 mW, with tap currents of 7.38 to 8.03 mA at the
workload. Release 1.1 draws 0.51 mW more. The engines add 0.55 mW, at
21.30 mW each against 21.17 mW, and the rest of the top draws 0.04 mW less.

3.3 Grid of the chip
--------------------

The block's grid ends in the taps. The abstract blocks TopMetal2 over the
whole outline, and TopMetal2 is the top metal of the kit, so no chip grid
can run over the block. The chip must bring both rails to every tap on
TopMetal2 from outside the outline, along the north and south edges. The IR
analysis holds all twenty taps at the supply voltage, so every tap must be
connected, and the chip's grid should hold them close to one potential.

The Design Plan, section 8, allows 2% per rail at 1.25 times peak power from
the taps to the cells, split into 1.25% for the top and 0.75% for the
engines. It reserves nothing for the chip, whose drop from its pads to the
taps adds to the block's. A chip that holds 2% from pad to cell can give its
grid what the block leaves unused. The table below gives the drops at
1.25 times peak and that share, at 1.20 V.

==================================================  ==================  ==================
Part                                                VDD                 VSS
==================================================  ==================  ==================
budget of the block                                 2.0%                2.0%
top, from its taps to the engines' pins and cells   0.553%              0.597%
engine, from its pins                               0.070%              0.094%
both levels                                         0.623%              0.690%
left to the chip                                    1.377% (16.5 mV)    1.310% (15.7 mV)
==================================================  ==================  ==================

The figures at 1.25 times peak are those of the workload scaled by 1.25, as
the static analysis is linear (0.498% and 0.552% for both levels at the
workload). The chip's own drop should stay within the smaller share,
1.310% (15.7 mV), on both rails. Every wire, via and tap inside the block
stays under 60% of its DC limit at 1.25 times peak (24.9% at worst, a VSS
rail on Metal1 in the top, and 20.7% in the engine). The dynamic drop has
not been analysed.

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
analysis of both levels, from the pin to every register and macro clock pin
(7,437 sinks), measured the figures below at the slow corner.

=========================================  ===================  ===========  ========
Figure                                     Measured             Budget       Limit
=========================================  ===================  ===========  ========
``core_clk`` insertion delay, largest      2.180 ns             4.0 ns       5.1 ns
``core_clk`` skew, macros included         0.459 ns             0.8 ns       0.8 ns
trunk, pin to the engine pins              0.742 ns             1.5 ns
engine tree, in the engine's own run       1.247 ns             2.5 ns
=========================================  ===================  ===========  ========

The insertion and skew come from the flat timing check of both levels on
their sign-off netlists and parasitics, and are the same in func, shift,
capture and bist. The engines' BIST clock pins are included in every mode.
The trunk delay is the layout flow's own estimate at the top's clock tree
synthesis, with the engines' slow timing views, and the engine tree is the
largest insertion of the engine's own flat check. The top's trees were
balanced to the engines' mean register arrival, 1.906 ns at the slow corner
with the views' insertion included. The tree behind the BIST clock gate of
reorder macro 1 was already later than that, at 2.109 ns in the flow's
estimate, and took no buffer. It holds both the largest insertion, at the
capture register ``u_reorder_ram1.a_capture[12]``, and the skew, between the
clock pin of that macro and the same register. No flat insertion figure was
taken for ``rx_clk``. In release 1.0 the largest insertion was 2.070 ns and
the skew 0.285 ns.

Every clock leaf of both levels drives at most 7 sinks, one below the
fanout of 8 that the kit's Liberty allows, so that a flip-flop added on
metal beside a spare group (section 6.6) finds a leaf with room.

4.2 Matching the neighbours
---------------------------

The port budgets of section 5 count from the mean clock arrival at the
block's registers, not from the clock pin. The chip's tree should therefore
deliver ``core_clk`` to the registers of the FFE, the echo canceller and the
configuration controller at the arrival below, and ``rx_clk`` to the PCS
registers at its own. Any difference is taken from the port budget. The
means are those of the top's registers in its sign-off run, and are the same
in every mode.

======  =========================  =======================
Corner  ``core_clk`` mean arrival  ``rx_clk`` mean arrival
======  =========================  =======================
slow    1.827 ns                   1.147 ns
typ     1.151 ns                   0.725 ns
fast    0.779 ns                   0.489 ns
======  =========================  =======================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). At the slow corner the 96 ``core_clk`` registers on port paths lie
within 48 ps of the mean and the 14 ``rx_clk`` ones within 30 ps, and the
skew of the top's own registers is 0.330 ns, set by the late tree of section
4.1. Against release 1.0, the ``core_clk`` means are earlier by 46 ps at the
slow corner and 16 ps at the fast one, and the ``rx_clk`` means are later by
31 ps and 4 ps. A chip that was balanced to release 1.0 should move its
arrivals at the neighbours' registers by the same amounts or take the
differences from the port budgets.

5. Port Timing
==============

5.1 Budgets
-----------

Every port budget is the delay that the chip may spend outside the block,
counted from the clock edge at the mean arrival of section 4.2. Inputs must
settle within the maximum and hold to the minimum, and outputs leave the
given time for the chip's path to its capture register. The minimum is
0 ns for every port. The budgets of each mode, as the mode constraints
(``func.sdc``, ``shift.sdc``, ``capture.sdc`` and ``bist.sdc``) set them,
are listed below.

=====================================================  ====  ========  =============  ==================
Ports                                                  Dir   Clock     func and bist  shift and capture
=====================================================  ====  ========  =============  ==================
``ffe_valid``, ``ffe_data``                            in    core_clk  3.2 ns         3.2 ns
``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``   in    core_clk  3.4 ns         3.4 ns
``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``  out   core_clk  3.4 ns         3.4 ns
``mbist_done``, ``mbist_fail``                         out   core_clk  3.4 ns         3.4 ns
``pcs_valid``, ``pcs_data``                            out   rx_clk    4.0 ns         4.0 ns
``scan_in[19:0]``, ``scan_out[19:0]``                  both  core_clk  3.0 ns         16.0 ns
``scan_in[20]``, ``scan_out[20]``                      both  rx_clk    3.2 ns         16.0 ns
=====================================================  ====  ========  =============  ==================

In func and bist the clocks run at 7.5 ns (``core_clk``) and 8.0 ns
(``rx_clk``), and in shift and capture both run at 40 ns. The scan budgets
are 40% of the period of their clock. The sign-off limits hold every budget
to at least 3.2 ns for ``ffe_*``, 3.4 ns for ``cfg_*``, 4.0 ns for ``pcs_*``
and 3.0 ns for the rest. Setup uncertainty is 3% of the period and hold
uncertainty 50 ps, with a derate of 5% early and late on cells and nets.
Inputs are timed with a ``sg13g2_buf_4`` driver and outputs into 10 fF. A
chip net that loads an output more heavily needs a buffer next to the pin,
or the port must be timed again with the real load. With every port at these
budgets, the top's sign-off run ends at +0.835 ns worst setup slack (slow,
every mode) and +0.108 ns worst hold slack (fast, every mode) over every
mode and corner. The worst setup path is the crossing from
``u_input_stage.output_start[1]`` on ``core_clk`` to
``u_reorder_read.index[0]`` on ``rx_clk``, which is bounded to 7.5 ns, and
the worst path within ``core_clk`` has +1.069 ns (from
``u_window_unit.ctl_warmup[3]`` to ``u_input_stage.output_start[9]``). The
worst hold path runs from ``u_reorder_write.write_data[15]`` to reorder
macro 0. None of them is a port path.

The other inputs carry no clocked budget. ``core_rst_n`` and ``rx_rst_n``
are asynchronous and are bounded inside the block to one core period
(7.5 ns) from the pin. ``test_mode``, ``scan_en`` and ``mbist_en`` are held
constant in each mode by case analysis, with the values of section 6.2.
``mbist_en`` passes a two-stage synchronizer on ``core_clk``, so it may
change at any time. ``scan_en`` was timed only in the layout flow, as a
``core_clk`` input 3.0 ns after the clock edge at the pin. The layout flow
does not time the paths that start at ``test_mode``, which every mode holds
constant, but the timing views time them (section 5.2). Both inputs should
change only between modes.

5.2 Timing views
----------------

Each corner has one timing view (``froe_tcd_slow.lib``, ``froe_tcd_typ.lib``
and ``froe_tcd_fast.lib``). The views are written from the layout
constraints, in which ``test_mode``, ``scan_en`` and ``mbist_en`` stay live,
so each view holds the port paths of every mode, and the chip selects the
mode with the mode constraints above. The false path from ``test_mode`` that
the layout flow applies is left out when the views are written, so the views
keep the arcs of ``test_mode`` as a ``core_clk`` input, as they keep those
of ``scan_en`` and ``mbist_en``. These arcs matter only where the chip times
a change of a static input. The tables below give what the slow and fast
views ask of the chip at the pins, counted from the clock edge at the clock
pin, as the view check times them (0.1 ns input transition, 10 fF load, the
derates of 5% applied, no uncertainty). The typical view lies between them.
The inputs are listed first. A negative setup time means that the input may
arrive after the edge.

=====================================================  ========  ==========  =========  ==========  =========
Inputs                                                 Clock     Setup,      Hold,      Setup,      Hold,
                                                                 slow        slow       fast        fast
=====================================================  ========  ==========  =========  ==========  =========
``ffe_valid``, ``ffe_data``                            core_clk  0.264 ns    1.187 ns   -0.046 ns   0.563 ns
``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``   core_clk  0.762 ns    1.118 ns   0.215 ns    0.517 ns
``scan_in[19:0]``                                      core_clk  0.313 ns    1.142 ns   -0.039 ns   0.539 ns
``scan_in[20]``                                        rx_clk    0.089 ns    0.309 ns   -0.035 ns   0.196 ns
=====================================================  ========  ==========  =========  ==========  =========

The outputs are given as the largest and smallest delay from the clock pin
to the output pin.

=====================================================  ========  ==========  =========  ==========  =========
Outputs                                                Clock     Largest,    Smallest,  Largest,    Smallest,
                                                                 slow        slow       fast        fast
=====================================================  ========  ==========  =========  ==========  =========
``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``  core_clk  3.644 ns    2.462 ns   1.445 ns    1.028 ns
``mbist_done``, ``mbist_fail``                         core_clk  4.152 ns    2.794 ns   1.633 ns    1.144 ns
``pcs_valid``, ``pcs_data``                            rx_clk    3.193 ns    2.061 ns   1.250 ns    0.847 ns
``scan_out[19:0]``                                     core_clk  4.384 ns    2.821 ns   1.803 ns    1.150 ns
``scan_out[20]``                                       rx_clk    2.706 ns    2.315 ns   1.070 ns    0.917 ns
=====================================================  ========  ==========  =========  ==========  =========

The views agree with flat timing of the layout within 8.9 ps at every port
(section 8).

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

Edge ``r`` is exact for a release that comes at least the block's clock
insertion (up to 2.2 ns at the slow corner) after a ``core_clk`` edge at the
pins; an earlier release may be taken one edge sooner (Interface, section
6.4). Software that counts edges from the release should allow for that
edge, or release the reset late in the clock's period.

An ``rx_rst_n`` alone clears only the read side and the output stage. The
read side then rejoins the run at a block start with the latency that it had
before. The Interface, sections 4 and 6, gives the exact edges.

6.2 Modes
---------

The static inputs select one of four modes, as listed below.

=======  =============  ===========  ============  =========================
Mode     ``test_mode``  ``scan_en``  ``mbist_en``  Clocks
=======  =============  ===========  ============  =========================
func     0              0            0             7.5 ns and 8.0 ns
shift    1              1            0             40 ns on both
capture  1              0            0             40 ns on both
bist     0              0            1             7.5 ns and 8.0 ns
=======  =============  ===========  ============  =========================

Decisions are defined only in func. ``test_mode`` opens every clock gate and
lets both resets bypass their synchronizers, which changes the function.
After a scan test the registers hold pattern data, so both resets must be
applied before the block returns to func.

6.3 Scan
--------

The block has full scan in 21 chains, which never mix clock domains. All
chains shift together while ``test_mode`` and ``scan_en`` are high, and
capture while ``test_mode`` is high and ``scan_en`` low. The scan checks
shifted with both resets held high, because in test mode they reach the
registers directly. The chains are listed below, with the lengths of the
Design Plan, section 9, which count the spare flip-flops of section 6.6.

=============================  ===========  ===================  ===========  ==============
Bits of ``scan_in``/``out``    Clock        Owner                Flip-flops   Spare flops
=============================  ===========  ===================  ===========  ==============
``4e``                         core_clk     engine ``e`` (0-3)   407          11
``4e + 1``                     core_clk     engine ``e``         408          9
``4e + 2``, ``4e + 3``         core_clk     engine ``e``         408          0
16                             core_clk     top                  218          1
17, 18, 19                     core_clk     top                  219          2, 1, 2
20                             rx_clk       top                  110          2
=============================  ===========  ===================  ===========  ==============

A load takes 408 shift cycles, 16.3 us at the 25 MHz shift clock. The shift
check of the whole chip found 0 of 6,435 bits wrong in 664 shift cycles on
the netlists of both levels. The chains that hold each spare flip-flop are
listed in section 6.6.

A capture cycle is timed as the capture mode of section 6.2, with both
clocks at 40 ns as in shift. The capture constraints rest on two rules that
the tester must keep:

- ``core_rst_n`` and ``rx_rst_n`` stay high through every capture cycle.
  With ``test_mode`` high the reset bypass drives the reset pins straight
  from these inputs, those of the ``core_clk`` registers of the top and of
  all four engines and of the ``rx_clk`` count (``u_rx_count``) from
  ``core_rst_n``, and those of the other ``rx_clk`` registers from
  ``rx_rst_n``. A reset edge during capture would reach the registers
  directly.
- ``core_clk`` and ``rx_clk`` pulse in separate capture cycles, with their
  edges at least one core period (40 ns) apart. ``test_mode`` also opens the
  BIST clock gate of each reorder macro, so the macro's BIST row, on
  ``core_clk``, samples the word that ``rx_clk`` launched on port B. The
  constraints bound this path and every other path between the two clocks
  to 7.5 ns and drop their hold checks, which the separation covers.

The capture mode is signed off at both levels and passes at every corner.
The worst slacks of the sign-off runs are listed below.

==============  ===================================================  ===================================
Level           Worst setup or recovery slack                        Worst hold slack
==============  ===================================================  ===================================
``froe_tcd``    +0.835 ns (slow), setup from                         +0.108 ns (fast),
                ``u_input_stage.output_start[1]`` on ``core_clk``    ``u_reorder_write.write_data[15]``
                to ``u_reorder_read.index[0]`` on ``rx_clk``,        to the ``A_DIN[15]`` pin of
                bounded to 7.5 ns. Recovery +2.104 ns (slow),        reorder macro 0
                from ``core_rst_n``
``tcd_engine``  +3.772 ns (slow), recovery from ``core_rst_n``       +0.114 ns (fast)
==============  ===================================================  ===================================

The top's worst setup path in capture is the same bounded crossing as in
the other modes, and the capture clocks of 40 ns leave every path within
one clock with more than 13 ns of setup slack (13.477 ns in the engine,
from ``scan_in[2]``, and 20.359 ns in the top).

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

On the final netlists of the whole chip, both tests of the BIST run pass and
all six tests of the faults run, which plants stuck cells in every macro
model, end with ``mbist_fail`` high, at zero delay and with the delays of
the typical corner.

6.5 Revision
------------

The ``REVISION`` register (0x006, read only) gives the revision of the
silicon. Bits 15 to 8 hold the base revision, which the RTL sets, bits 7
to 4 read 0, and bits 3 to 0 hold the metal revision. Release 1.1 reads
0x0100, which is base revision 1 and metal revision 0. Release 1.2 reads
0x0101, metal revision 1, and release 1.3 reads 0x0200, base revision 2
and metal revision 0. The whole-chip netlist runs of each release read its
value. The Interface,
section 8.5, gives the register and its access rules.

Each metal bit ``i`` is the output of the buffer
``u_metal_revision.u_bit<i>``, whose input is tied low by
``u_metal_revision.u_low<i>`` (release 1.2 tied bit 0 high by
``u_metal_revision.u_high0``; release 1.3 ties every bit low again). The tie-high ``u_metal_revision.u_high<i>``
stands beside them in the same row. Both tie outputs and the buffer input
carry a Via1, and one Metal2 bridge joins the buffer's via to the via of
the tie that drives it. A new Metal2 mask alone moves the bridge to the
other tie and flips the bit, with every other layer unchanged. The 12 cells
are fixed in the top's spine, west of reorder macro 1, in four rows of
three (tie-high, buffer and tie-low from west to east), one row per bit
from bit 0 at the bottom. The block of cells is 5.76 x 15.12 um with its
lower-left corner at (1436.16, 408.24) um. The cells are kept through
synthesis and layout.

A trial on the top's layout moves the bridge of bit 0 to its tie-high on
Metal2 alone (Froe-TCD Release 1.1: Records, section 3). On the released
layout it changes GDS layer 10/0 (Metal2) alone, the chip bench reads
``REVISION`` as 0x0101 from the edited netlist, and sign-off's LVS of the
edited layout passes with 0 opens and 0 shorts. While the top is routed,
the Metal2 path of each unused bridge is a routing blockage, so no other
wire takes the track between the two vias; the blockages are removed after
the last detailed route and are not in the database, the DEF or the GDS. A
change on metal that runs the router on this database first puts them back
(``reserve_revision_bridges`` in ``flow/lib/spares.tcl``), or a wire may
take that track. An earlier layout, without the blockages, shorted the new
bridge to such a wire.

6.6 Spare cells
---------------

Both levels carry spare cells in groups, for changes made on the metal and
via layers alone. Every spare is named ``spare_*``. Each group holds the
cells below in two rows, 27.36 x 7.56 um. Its own tie-low drives every
input of its logic cells, the flip-flop's data input and its diodes, so
that a metal change can free any input.

=====================================  ==========  ================================
Cell                                   Per group   Use
=====================================  ==========  ================================
``sg13g2_nand2_1``, ``sg13g2_nor2_1``  2 each      logic
``sg13g2_inv_1``                       2           logic
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``  1 each      logic
``sg13g2_buf_4``                       1           buffering, hold repair
``sg13g2_dlygate4sd3_1``               2           hold repair
``sg13g2_antennanp``                   2           antenna repair
``sg13g2_sdfrbpq_1``                   1           register, on a scan chain
``sg13g2_tielo``, ``sg13g2_tiehi``     1 each      ties
=====================================  ==========  ================================

The spare flip-flop takes its data from the group's tie-low, its reset is
held off by the group's tie-high, and it is clocked from the tree of its
clock and stands on a scan chain of that clock, so it shifts with the rest
of the chain. The outputs of the spare logic cells are left open. The logic
cells, the ties and their nets are kept out of timing repair, resizing and
removal. Every clock leaf drives at most 7 of the 8 loads that the kit's
Liberty allows (section 4.1).

The engine has 20 groups, 320 cells in each engine, all on ``core_clk``.
They stand on an even grid over its standard-cell area, and no site is more
than 151 um from a group. The lower-left corners of the groups, in the
engine's own frame, are listed below.

================  ===============================================================
Groups            Lower-left corners, um
================  ===============================================================
g00 to g04        (104.64, 219.24), (334.56, 219.24), (564.48, 219.24),
                  (793.92, 219.24), (1023.84, 219.24)
g05 to g09        (104.64, 408.24), (334.56, 408.24), (564.48, 408.24),
                  (793.92, 408.24), (1023.84, 408.24)
g10 to g14        (104.64, 597.24), (334.56, 597.24), (564.48, 597.24),
                  (793.92, 597.24), (1023.84, 597.24)
g15, g16          (873.12, 752.22), (1050.24, 752.22)
g17, g18, g19     (870.72, 52.92), (1043.52, 52.92), (1215.84, 52.92)
================  ===============================================================

In the top, engine 0 is placed unrotated at (26.88, 895.86) um, engine 1
mirrored east to west at (1718.88, 895.86) um, engine 2 mirrored north to
south at (26.88, 30.24) um and engine 3 turned by 180 degrees at
(1718.88, 30.24) um, so each engine's groups lie at the mirrored places in
the top's frame.

The top has 8 groups and 8 diode clusters, 168 cells in all. Each diode
cluster holds a tie-low and four ``sg13g2_antennanp`` on it in one row of
7.68 x 3.78 um. The groups and clusters are listed below.

==================  ========  ===========================================  ==============================
Groups              Clock     Lower-left corners, um                       Place
==================  ========  ===========================================  ==============================
spare_g00 to g05    core_clk  (1389.12, 166.32), (1648.32, 449.82),        up the spine
                              (1389.12, 729.54), (1648.32, 1013.04),
                              (1389.12, 1296.54), (1648.32, 1576.26)
spare_g06, g07      rx_clk    (1612.80, 892.08), (1672.80, 892.08)         beside the output stage
spare_d00 to d02              (248.16, 873.18), (685.44, 873.18),          west channel
                              (1122.72, 873.18)
spare_d03 to d05              (1934.88, 873.18), (2372.16, 873.18),        east channel
                              (2809.44, 873.18)
spare_d06, d07                (1398.72, 873.18), (1658.40, 873.18)         centre band of the spine
==================  ========  ===========================================  ==============================

The spare flip-flops stand on the chains below. Each engine's chains are
the same in all four engines.

==================  =====================  ============================================
Level               Chain                  Spare flip-flops
==================  =====================  ============================================
``tcd_engine``      0 (``scan_in[4e]``)    g03, g04, g08, g09, g13 to g19
``tcd_engine``      1 (``scan_in[4e+1]``)  g00 to g02, g05 to g07, g10 to g12
``froe_tcd``        16                     g03
``froe_tcd``        17                     g00, g04
``froe_tcd``        18                     g02
``froe_tcd``        19                     g01, g05
``froe_tcd``        20 (``rx_clk``)        g06, g07
==================  =====================  ============================================

7. Physical Rules Left to the Chip
==================================

7.1 Keep-outs
-------------

The abstract blocks every routing layer from Metal1 to TopMetal2 over the
whole outline, so the chip routes no signal or supply across the block. It
reaches each pin and tap from outside the outline, on the pin's own layer,
and keeps its other wiring at the layer's spacing from the outline. No metal
of the block lies outside the outline (the abstract check looked within a
10 um frame). The block holds its own antenna diodes, and the antenna check
of sign-off found no violation in either level. The top has 707 diodes on
its own nets, besides the 48 spare diodes of section 6.6. Each engine has
one ``sg13g2_antennanp`` on every input but ``core_clk``, 153 in all, next
to the input pin (Froe-TCD Trellis Decoder: Design Review, row G6),
besides its 40 spare diodes. The engine's abstract therefore shows
ANTENNADIFFAREA 2.0154 um2 at each of these 153 input pins, and sign-off's
check at the top, which sees each engine only as its abstract, counts that
diode on the top's nets that end at an engine. The top's nets into the
engines are also covered by ``check-antenna-top``, which runs the kit's
antenna deck on the top's merged GDS, with the deck made to count no diode
on a net whose ratio it judges. It found no marker in 31 rules. On the
release 1.0 layout, the same GDS without its 707 antenna diodes gave 468
markers, and the check failed on it. Every signal pin in the top's abstract
carries antenna areas for the chip's own check of the nets that reach it.

7.2 Fill and density
--------------------

The block contains no metal fill. Its rows carry plain filler cells and no
decap cells. The density rules of the kit were not run on the block. The
sign-off DRC of both levels ran 862 of the kit's rules, without the density
rules, and found no marker. The chip must therefore add fill inside the
outline as well as around it, and must run the density rules with the block
in place. The fill inside the outline is placed on the merged GDS, since the
abstract shows that area as fully blocked. A local density failure inside the
outline cannot be ruled out from the block's own runs.

8. Hand-Off Views
=================

Each level has a GDS, a LEF abstract, a Liberty view and parasitics per
corner, a netlist and an SDC per mode. The netlist and parasitics are those
of the sign-off run. The engine's timing views were written one corner per
session from the parasitics of a sign-off run of their own, and the top's
from the routed top with those engine views, on each corner's hand-off
parasitics. The checks of the views on the release 1.1 layouts found the
following, against a limit of 20 ps for the timing views.

===================================  ===========================================  ========
View                                 Result                                       Verdict
===================================  ===========================================  ========
LEF against GDS, ``froe_tcd``        3065.76 x 1753.92 um, 135 pins (133          pass
                                     signal), Metal1 to TopMetal2 blocked
LEF against GDS, ``tcd_engine``      1320.00 x 827.82 um, 178 pins (176           pass
                                     signal), Metal1 to TopMetal1 blocked
LEF against the release 1.0          outline, 133 signal pins and 20 taps         pass
record, ``froe_tcd``                 equal (section 2.3)
LEF against the release 1.0          outline and signal pins equal, two supply    pass
record, ``tcd_engine``               pins changed and accepted (section 2.3)
timing view against flat timing,     260 port checks, within 8.9 ps (slow),       pass
``froe_tcd``                         8.2 ps (typ) and 7.3 ps (fast), largest at
                                     ``scan_in[0]`` setup
timing view against flat timing,     349 port checks, within 10.9 ps (slow),      pass
``tcd_engine``                       9.3 ps (typ) and 6.2 ps (fast), largest at
                                     ``mbist_en`` setup
SDC of every mode, both levels       4 modes at 3 corners each, read without      pass
                                     a warning and with every port delayed
===================================  ===========================================  ========

The engine's abstract leaves TopMetal2 open for the top's supply straps, and
the top's abstract blocks it. The engine's abstract shows the diffusion of
its input diodes at its input pins (section 7.1). The views have the
following limits:

- They hold no clock crossings and none of the ports' ``set_max_delay``
  bounds.
- The removal check from the top's reset synchronizer into the engines'
  registers is dropped at both levels' views. The top is timed with the
  engines as views, and its constraints drop hold checks at the engines'
  ``core_rst_n`` pins, while the engine's view has no removal arc at that
  pin, because its own constraints drop hold checks from that port. The
  check is timed only in the flat check of both levels, whose worst hold
  or removal slack of any kind is +0.108 ns (fast, in every mode). The
  hold checks from the top into the engines' ``mbist_en`` pins are dropped
  in the top's timing in the same way and are likewise covered only by the
  flat check.
- The view check's flat side drops the same hold paths, so its agreement
  does not cover them.
- They are written without derates, which the reader must apply (5%).
- The netlists leave out fill, tap and decap cells and keep the antenna
  diodes, the spare cells and the revision cells.

The SDC of a mode is its mode file (``func.sdc``, ``shift.sdc``,
``bist.sdc`` or ``capture.sdc``), which sources the level's shared file
from its own folder. The constraints count every port budget from the mean
clock arrival at the registers, which sign-off finds on the built tree with
a script of its own environment. The hand-off copy of the shared file is
written from the level's constraints when the views are made, as its
heading states, and holds instead the early and late arrival of that
register in the final layout, one row per corner. It also sets the clocks
propagated, so it needs nothing from the sign-off environment. The reader
selects the row by setting the Tcl variable ``view_corner`` to ``slow``,
``typ`` or ``fast`` before reading a mode file, and a file read without it
stops with an error. Each input delay adds the late arrival to its maximum
and the early arrival to its minimum, and each output delay subtracts them,
which is how sign-off counts from its reference register.

On the release 1.0 layouts, the port slacks under the hand-off SDC agree
with those under the constraints as sign-off reads them, at every corner,
within 11.5 ps for the top in every mode and within 2.1 ps for the engine
in func, shift and capture. In the engine's bist mode they agree within
17 ps, because sign-off picks a different reference register there. The
view check reads every mode file of both levels at every corner in a
session in which sourcing a file of the sign-off environment is an error,
with the top's engines as their timing views. Each file must read without
a warning and give every port but the resets a delay. A shared file that
still sources the sign-off script fails the check, and that file is one of
the faults of the view checks.

The top's SDC bounds the paths into the engines' ``core_rst_n`` and
``mbist_en`` pins at those pins. A timer that reads the engines' netlists
instead of their timing views finds no path ending there, warns, and drops
these bounds.

9. Open Points
==============

- No power run covers BIST mode, and the dynamic drop is not analysed.
- No flat insertion figure exists for ``rx_clk``.
- The density rules have not been run on the block, and its DRC ran
  without them.
- Release 1.3 has not yet been signed off by a clean run of a fresh clone,
  and its figures come from the working-build runs of its record.
