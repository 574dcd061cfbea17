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

Every figure in this document is of release 2.2, from the clean run of
commit e3efdb2 (Froe-TCD Release 2.2: Records), unless it is marked as
a figure of an earlier release. That run started from a fresh clone on an
empty build folder. It synthesized and laid out both levels, signed off
each level with a whole run, which ends SIGNOFF PASS, and ran the project's
own checks and the checks of the hand-off views. Both levels are timed on
the kit's cell Liberty at every corner. The runs are listed below with the
document that gives them.

==========================================  ==========================================
Run                                         Record
==========================================  ==========================================
sign-off of both levels, SIGNOFF PASS       Froe-TCD Release 2.2: Records, section 1
project checks and hand-off views           Froe-TCD Release 2.2: Records, section 1
run start after a lost sample, startloss    Froe-TCD Release 2.2: Records, section 2
flat timing, hold into the SRAMs            Froe-TCD Release 2.2: Records, section 3
flat timing, reset clear at the outputs     Froe-TCD Release 2.2: Records, section 4
before and after, against release 2.1       Froe-TCD Release 2.2: Records, section 6
peak power, IR drop, current density        Froe-TCD: EM and IR Report
whole-chip netlist runs                     Froe-TCD Whole Chip: Final Netlist
                                            Simulation, section 7.5
==========================================  ==========================================

Figures of earlier releases come from the clean ``make signoff`` of each:
release 1.0 at commit 64a0833 (Froe-TCD: Closure of Both Levels), release
1.1 at commit fdf899c (Froe-TCD Release 1.1: Records), release 1.3 at
commit e4edf20 (Froe-TCD Release 1.3: Records), release 2.0 at commit
512bb83 (Froe-TCD Release 2.0: Records) and release 2.1 at commit a0f1e7d
(Froe-TCD Release 2.1: Records).

The main sign-off figures of release 2.2 are listed below.

==============================  ======================  ======================
Figure                          ``froe_tcd``            ``tcd_engine``
==============================  ======================  ======================
checks passed                   31                      30
worst setup slack               +0.247 ns               +0.352 ns
worst hold slack                +0.112 ns               +0.123 ns
die                             3065.76 x 1753.92 um    1320.00 x 827.82 um
power at the workload           100.65 mW               21.41 mW
power goal (locked limits)      102.5 mW                22.3 mW
peak over a block period        109.10 mW               23.34 mW
static IR drop, VDD / VSS       0.485% / 0.509%         0.050% / 0.067%
throughput, latency, spread     100%, 544 cycles, 0
==============================  ======================  ======================

Sign-off runs 34 checks at each level. The rest do not apply. Neither level
lists frozen cells, rebuilt views or planted faults, and the engine has no
level below it. The top's power counts each engine at the 21.41 mW of the
engine's own run. The die of both levels is that of release 1.0.

1.1 Release 2.2
---------------

Release 2.2 has the function, the clocks and the power goals of release
2.1, with three changes. Every low ``ffe_valid`` cycle loads the gap
window, in a run or out of one, and a run starts only once the window has
closed. Every hold repair of both levels keeps a margin of 0.1 ns, and
every SRAM input keeps at least that at the fast corner in every mode. The
top's placement puts both reset synchronizers and the ``mbist_en``
synchronizer beside their pins, and the output stage's 13 registers beside
the ``pcs_`` pins on the east edge. It is signed off against the locked
limits of release 2.1 and is a new set of base layers for both levels on
the outlines, pins and supply taps of release 1.0.

No view of release 2.1 matches the new layers, so the chip takes every view
of the block again: the GDS, the LEF abstract, the Liberty view and the
parasitics of every corner, the netlist and the SDC of every mode. The
changes that the chip sees are the following.

- **Registers.** ``REVISION`` reads 0x0500 (section 6.5). The register map,
  ``LATENCY`` and CLOCK are those of release 2.1.
- **Pins and port timing.** Nothing changes. The outline, the signal pins
  and the supply taps are those of release 1.0 (section 2.3), and every
  budget of section 5 is that of release 2.1.
- **Run start.** A low ``ffe_valid`` cycle before a run's first sample
  delays the start until its gap window has closed (Interface, sections 4.1
  and 4.3). A sample lost among a run's first samples now ends the run with
  ``ERRORS.GAP`` (Interface, section 4.3).
- **Output stage.** The ``pcs_`` port registers stand beside their pins,
  so the ``pcs_`` output paths are short. The mean ``rx_clk`` arrival at the
  top's port registers is 1.464 ns at the slow corner, 0.932 ns at the
  typical and 0.639 ns at the fast one, 31, 14 and 7 ps earlier than in
  release 2.1 (section 4.2).
- **Reset.** At the slow corner every output that takes a reset value
  takes it at most 3.91 ns after the reset's assertion at its pin, within
  the 4.5 ns of the Interface, section 6.4 (section 6.1).
- **Supply.** The block draws 100.65 mW at the workload, against
  100.74 mW in release 2.1, and its peak over a block period is measured
  at 109.10 mW (section 3.2).
- **Scan.** The chains keep their lengths, but the netlists are new, so the
  test patterns are generated again (section 6.3).

The core clock grades and their CLOCK values are those of release 2.0
(section 1.3).

1.2 Release 2.1
---------------

Release 2.1 has the function and the clocks of release 2.0, with the power
at the workload 13.9% lower in the engine and 11.5% lower at the top. It
is signed off against release 2.0's limits with goals on the power, at most
22.3 mW for the engine and 102.5 mW for the top. It is a new set of base
layers for both levels on the outlines, pins and supply taps of release
1.0. Inside the engine, the macros' BIST inputs stand still outside BIST,
the survivor macros are not selected for the warm-up symbols' writes, and
the registers that drive the macros' function ports have no reset. The
top's RTL changed only in ``REVISION``, and its clock trees are built with
the engine's tree options, as in release 2.0.

No view of release 2.0 matches the new layers, so the chip takes every view
of the block again: the GDS, the LEF abstract, the Liberty view and the
parasitics of every corner, the netlist and the SDC of every mode. The
changes that the chip sees are the following.

- **Registers.** ``REVISION`` reads 0x0400. The register map,
  ``LATENCY`` and CLOCK are those of release 2.0.
- **Pins and port timing.** Nothing changes. The outline, the signal pins
  and the supply taps are those of release 1.0 (section 2.3), every budget
  of section 5 is that of release 2.0, and no port changes its cycle
  behaviour. The BIST sequence at the ports is unchanged.
- **Clock arrival.** The mean ``core_clk`` arrival at the top's port
  registers is 65 ps earlier at the slow corner than in release 2.0 and
  31 ps earlier at the fast one, and the ``rx_clk`` arrival is 12 to 14 ps
  earlier (section 4.2).
- **Supply.** The block draws 100.74 mW at the workload, against
  113.88 mW in release 2.0, and its peak over a block period is measured
  at 109.16 mW (Froe-TCD Release 2.1: Records).
- **Reset.** A core reset no longer cuts short an access to an engine's
  macro, so the macros keep their contents across a reset outside BIST
  (Interface, section 9.3).
- **Scan.** The chains keep their lengths, but the netlists are new, so the
  test patterns are generated again (section 6.3).

The core clock grades and their CLOCK values are those of release 2.0
(section 1.3).

1.3 Release 2.0
---------------

Release 2.0 has the function of release 1.3 and is signed off with
``core_clk`` at 6.5 ns, the 2 GHz synthesizer divided by 13. Its sign-off
limits differ from those of release 1.3 only in that period, in the setup
uncertainty of ``core_clk`` (0.195 ns) and in the bound on clock crossings
and asynchronous inputs (6.5 ns). It is a new set of base layers for both
levels on the outlines, pins and supply taps of release 1.0. The engine was
laid out again at 6.5 ns from unchanged RTL, and the top has new register
stages, which keep the cycle behaviour of every port.

No view of release 1.3 matches the new layers, so the chip takes every view
of the block again: the GDS, the LEF abstract, the Liberty view and the
parasitics of every corner, the netlist and the SDC of every mode. The
changes that the chip
sees are the following.

- **Core clock.** The block is signed off at 6.5 ns and still runs at
  7.5 ns. Software writes CLOCK for the clock in use, as the table below
  gives.
- **Registers.** ``REVISION`` reads 0x0300 (section 6.5). ``LATENCY`` and
  CLOCK are those of release 1.3.
- **Port timing.** Every budget of section 5 is unchanged, except that the
  ``core_clk`` scan ports keep 3.0 ns in shift and capture, where they had
  16.0 ns.
- **Clock arrival.** The mean ``rx_clk`` arrival at the top's registers is
  0.451 ns later at the slow corner than in release 1.3 (section 4.2).
- **Supply.** The block draws 113.88 mW at the workload, against 94.99 mW
  in release 1.3 (Froe-TCD Release 2.0: Records).
- **Scan.** The top's chains are longer and follow the new placement, so
  the test patterns are generated again (section 6.3).

Release 1.3 is the last release signed off at 7.5 ns. Its changes at the
engine pins (``mbist_en`` registered in each engine, and both
``mbist_en`` and ``core_rst_n`` timed at both levels), the ``LATENCY``
register and the CLOCK register stay in release 2.0 as they were.

The core clock grades and their CLOCK values are listed below, and are the
same in releases 2.1 and 2.2. ``rx_clk`` runs at 125 MHz with both. Software writes
CLOCK to match the clock that the chip feeds to ``core_clk``, after every
core reset and before the first run. A run takes the value when it starts,
so a write during a run applies to the next run.

==========================  ================  ==================================
Core clock                  CLOCK value       Status in release 2.0
==========================  ================  ==================================
2 GHz / 13, 6.5 ns          13 (0x000D)       signed off
2 GHz / 15, 7.5 ns          15 (0x000F),      supported, last signed off in
                            reset value       release 1.3
any other value             refused           code 3, the field is unchanged
==========================  ================  ==================================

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

Release 2.2 changes nothing at the block's edge, and neither did releases
2.0 and 2.1. The outline, the signal pins and the TopMetal2 taps of both
levels are those of release 1.0, as in every release since, so a chip laid
out around release 1.0 needs no change there. The engine's floorplan takes its die from
the record of the release 1.0 abstract, so a larger netlist cannot grow it.
The top's floorplan places every signal pin where the record of the release
1.0 abstract puts it, and the outline check of the views
(``check-views-outline``) compares the abstracts of both levels with that
record. In release 1.1 the top's abstract agreed with it in its outline, all
133 signal pins and all 20 taps.

The engine's outline and signal pins are also those of release 1.0. In
release 1.1 its abstract differed from the record only in two supply pins,
which lie inside the block and which the compare accepts by reason
(Froe-TCD Trellis Decoder: Design Review, row G2):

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

The block draws 100.65 mW at the workload, at the typical corner (1.20 V,
25 C) with ``core_clk`` at 6.5 ns. The four engines draw 85.64 mW of it
(85.1%) and the reorder macros 1.54 mW. The peak is the highest power over
a window of one block period (3,072 ns), measured on the final netlists of
the workload run. It is 109.10 mW, 1.071 times the average of the windows,
and is taken as the top's own cells' highest window plus four times the
engine's peak (23.34 mW), which need not coincide. The IR analysis scales
the run by 1.25 times that ratio, so 1.25 times peak power is 134.71 mW
(Froe-TCD: EM and IR Report, section 2). The currents below come from the
IR analysis of the final top (the project's IR and current density check
on the top's sign-off run), and the share is of the TopMetal2 DC current
density limit at the tap, at 1.25 times peak.

=======================================  ===============  =================  =========
Figure                                   Workload         1.25 x peak        Tap share
=======================================  ===============  =================  =========
current per rail                         83.9 mA          112.3 mA
mean current per tap                     8.39 mA          11.23 mA
VDD taps                                 8.18 to 8.82 mA  10.95 to 11.80 mA  24.6%
VSS taps                                 8.24 to 8.78 mA  11.03 to 11.75 mA  24.5%
=======================================  ===============  =================  =========

The taps share the current within 0.98 to 1.05 times the mean, and the
middle taps, over the spine, carry the most. Each tap connection of the
chip should carry at least the largest tap current, 11.80 mA at 1.25 times
peak, under the chip's own current density rule. The power of the engines
and the SRAMs rests on models, and no power run covers BIST mode, which
exercises all 14 macros at once, so these currents are estimates and the
chip should keep a margin above them.

Release 2.1 drew 100.74 mW, with each engine at 21.34 mW. Release 2.2
draws 0.09 mW less. The engines draw 0.29 mW more, at 21.41 mW each, and
the top's own cells 0.38 mW less (15.01 mW against 15.39 mW).

Release 2.0 drew 113.88 mW, with each engine at 24.79 mW, and release 2.1
13.14 mW less. Most of the engines' gain in release 2.1 is in their
macros' BIST inputs, which the engine's own bench drove at random outside
BIST. In the chip the BIST controller holds those inputs still, so a
chip's own draw falls by less than these figures.

3.3 Grid of the chip
--------------------

The block's grid ends in the taps. The abstract blocks TopMetal2 over the
whole outline, and TopMetal2 is the top metal of the kit, so no chip grid
can run over the block. The chip must bring both rails to every tap on
TopMetal2 from outside the outline, along the north and south edges. The IR
analysis holds all twenty taps at the supply voltage, so every tap must be
connected, and the chip's grid should hold them close to one potential.

The Design Plan, section 8, allows 2% per rail at 1.25 times peak power from
the taps to the cells, which is 1.6% at the workload's power. It splits the
budget into 1.25% for the top and 0.75% for the engines at 1.25 times peak.
It reserves nothing for the chip, whose drop from its pads to the taps adds
to the block's. A chip that holds 2% from pad to cell can give its grid what
the block leaves unused. The table below gives the static drops at both
powers, at 1.20 V.

============================  ========  ========  =================  =================
Part                          Workload  Workload  1.25 x peak        1.25 x peak
                              VDD       VSS       VDD                VSS
============================  ========  ========  =================  =================
budget of the block           1.6%      1.6%      2.0%               2.0%
top, from its taps to the     0.485%    0.509%    0.649%             0.681%
engines' pins and cells
engine, from its pins         0.050%    0.067%    0.068%             0.090%
both levels                   0.535%    0.576%    0.716%             0.770%
left to the chip              1.065%    1.024%    1.284% (15.4 mV)   1.230% (14.8 mV)
============================  ========  ========  =================  =================

The static analysis is linear, so the figures at 1.25 times peak are those
of the workload scaled by 1.25 times the measured peak over the average,
1.338 at the top and 1.349 in the engine. The sum of both levels is scaled
by the top's factor. The chip's own drop should stay within the smaller
share, 1.230% (14.8 mV) at 1.25 times peak, on both rails.

Every wire, via and tap inside the block stays under 60% of its DC current
density limit at 1.25 times peak, which is 44.8% at the top's workload and
44.5% at the engine's. The worst in the top is the TopMetal2 strap at
the middle south VDD tap, at 18.4% at the workload (24.6% at 1.25 times
peak), and in the engine a VSS link on Metal1, at 13.7% (18.5%). The
worst TopVia2 array of the top carries 15.9% at the workload. The dynamic drop has not been analysed.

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
(8,092 sinks), measured the figures below at the slow corner.

=========================================  ===================  ===========  ========
Figure                                     Measured             Budget       Limit
=========================================  ===================  ===========  ========
``core_clk`` insertion delay, largest      1.983 ns             4.0 ns       5.1 ns
``core_clk`` skew, macros included         0.286 ns             0.8 ns       0.8 ns
trunk, pin to the engine pins              0.742 ns             1.5 ns
engine tree, in the engine's own run       1.249 ns             2.5 ns
=========================================  ===================  ===========  ========

The insertion and skew come from the flat timing check of both levels on
their sign-off netlists and parasitics, and are the same in func, shift,
capture and bist. The engines' BIST clock pins are included in every mode.
The trunk delay is the layout flow's own estimate at the top's clock tree
synthesis, with the engines' slow timing views, and the engine tree is the
largest insertion of the engine's own flat check. The top's trees were
balanced to the engines' mean register arrival, 1.908 ns at the slow corner
with the views' insertion included. The largest insertion is at the
register ``u_registers.pending_taps[3]``, and the skew lies between that
register and the clock pin of reorder macro 0. No flat insertion figure
was taken for ``rx_clk``. In release 2.1 the largest insertion was
2.001 ns and the skew 0.278 ns, in release 2.0 2.076 ns and 0.311 ns, and
in release 1.3 2.110 ns and 0.302 ns.

Sign-off finds the skew of the top's own registers at 0.151 ns at the slow
corner, against 0.118 ns in release 2.1 and 0.190 ns in release 2.0, and
the engine tree's skew in the engine's own run at 0.123 ns, against
0.132 ns in release 2.1. A top tree without
drive-16 cells was tried for release 2.1 and taken back (Froe-TCD Release
2.1: Records, section 6.3).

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
slow    1.773 ns                   1.464 ns
typ     1.123 ns                   0.932 ns
fast    0.766 ns                   0.639 ns
======  =========================  =======================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). At the slow corner the 97 ``core_clk`` registers on port paths lie
within 60 ps of the mean and the 15 ``rx_clk`` ones within 33 ps. The
``rx_clk`` port registers include the output stage's 13 registers, which
stand beside their pins on the east edge.

The FFE's receive registers, which hold its ring and toggle (Interface,
section 3), must also meet an ``rx_clk`` arrival. The chip must clock them
at most 1.5 ns before and at most 2.8 ns after the block's count registers
(``u_rx_count``), at every corner. The count registers are on the block's
receive tree, close to the mean of the table, so at the slow corner the
FFE's ``rx_clk`` arrival lies between about 0.0 and 4.3 ns. The limits
follow from the time base of the input stage, which samples the block's
Gray receive count at a ``core_clk`` edge whose phase the FFE's toggle and
its synchronizer set. With ``core_clk`` at the FFE's registers at the
arrival of the table, that sample comes 3.5 ns or more after the receive
edge at the FFE and 3.0 ns or more before the next, at either divider
(Design Plan, section 4.2). The count's path into the first stage of its
synchronizer is bounded to 2.0 ns, and static timing checks the bound with
that stage's setup time inside it (``sg13g2_sdfrbpq_1``, about 0.35 ns at
the slow corner). The stage's hold time is at most 0.15 ns at every corner.
The limits are then derived as follows.

====================================  =================================
Limit                                 Derivation
====================================  =================================
FFE earlier than the count registers  3.5 ns - 2.0 ns = 1.5 ns
FFE later than the count registers    3.0 ns - 0.15 ns = 2.85 ns, 2.8 ns
====================================  =================================

A ``core_clk`` arrival at the FFE's registers later than the table's counts
against the first limit, and an earlier one against the second. Outside
the limits the sample can fall while the count changes, and a run's output
start can be one count off, so that its decisions leave at 543 or 545
cycles instead of 544.

Against release 2.1 the ``core_clk`` means are earlier by 31 ps at the
slow corner, 15 ps at the typical and 2 ps at the fast one. The ``rx_clk``
means are earlier by 31 ps, 14 ps and 7 ps. A chip balanced to release 2.1
should move its arrivals by the same amounts or take the differences from
the port budgets, which is at most 31 ps of any budget.

Release 2.1 had moved them against release 2.0. Its ``core_clk`` means
were earlier by 65 ps at the slow corner, 42 ps at the typical and 31 ps
at the fast one, and its ``rx_clk`` means by 12 ps, 13 ps and 14 ps.
Release 2.0 had moved them against release 1.3. Its ``core_clk`` means
were earlier by 46 ps at the slow corner, 24 ps at the typical and 13 ps at
the fast one, and its ``rx_clk`` means later by 451 ps, 288 ps and 205 ps,
because its ``rx_clk`` tree is balanced to a later target. A chip that was
balanced to release 1.3 takes all three steps. For ``pcs_*`` at the slow
corner that is 0.408 ns of the 4.0 ns budget.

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
``scan_in[19:0]``, ``scan_out[19:0]``                  both  core_clk  3.0 ns         3.0 ns
``scan_in[20]``, ``scan_out[20]``                      both  rx_clk    3.2 ns         16.0 ns
=====================================================  ====  ========  =============  ==================

In func and bist the clocks run at 6.5 ns (``core_clk``) and 8.0 ns
(``rx_clk``), and in shift and capture both run at 40 ns. The sign-off
limits hold every budget to at least 3.2 ns for ``ffe_*``, 3.4 ns for
``cfg_*``, 4.0 ns for ``pcs_*`` and 3.0 ns for the rest. The ``rx_clk``
scan ports take 40% of their clock's period. The ``core_clk`` scan ports
keep the tester's 3.0 ns in every mode, since 40% of 6.5 ns (2.6 ns) is
below that limit. Setup uncertainty is 3% of the period (0.195 ns on
``core_clk`` and 0.24 ns on ``rx_clk`` in func and bist) and hold
uncertainty 50 ps, with a derate of 5% early and late on cells and nets.
Inputs are timed with a ``sg13g2_buf_4`` driver and outputs into 10 fF. A
chip net that loads an output more heavily needs a buffer next to the pin,
or the port must be timed again with the real load.

With every port at these budgets, the top's sign-off run ends at +0.247 ns
worst setup slack (slow, func and bist) and +0.112 ns worst hold slack
(fast, every mode) over every mode and corner. The worst setup path runs
within ``core_clk``, from ``u_input_stage.stamp_sum[1]`` to
``u_input_stage.output_start[9]``, and is not a port path. The worst hold
path is an input path, from ``cfg_in_data[4]`` to
``u_packet_decoder.request_data[4]``. The worst output paths are the setup
of ``scan_out[0]`` from engine 0, at +0.548 ns (slow, func and bist), and
the hold of ``pcs_data[1]``, at +0.161 ns (fast, every mode). The worst
input paths are the setup of ``ffe_data[0]``, at +0.528 ns (slow, func and
bist), and the hold of ``cfg_in_data[4]``, at +0.112 ns (fast, every
mode).

The other inputs carry no clocked budget. ``core_rst_n`` and ``rx_rst_n``
are asynchronous and are bounded inside the block to one core period
(6.5 ns) from the pin. ``test_mode``, ``scan_en`` and ``mbist_en`` are held
constant in each mode by case analysis, with the values of section 6.2.
``mbist_en`` passes a two-stage synchronizer on ``core_clk``, so it may
change at any time. ``scan_en`` was timed only in the layout flow, as a
``core_clk`` input 2.6 ns (40% of the period) after the clock edge at the
pin. The layout flow does not time the paths that start at ``test_mode``,
which every mode holds constant, but the timing views time them (section
5.2). Both inputs should change only between modes.

5.2 Timing views
----------------

Each corner has one timing view (``froe_tcd_slow.lib``, ``froe_tcd_typ.lib``
and ``froe_tcd_fast.lib``), written at a ``core_clk`` period of 6.5 ns. The
views are written from the layout constraints, in which ``test_mode``,
``scan_en`` and ``mbist_en`` stay live, so each view holds the port paths of
every mode, and the chip selects the mode with the mode constraints above.
The false path from ``test_mode`` that the layout flow applies is left out
when the views are written, so the views keep the arcs of ``test_mode`` as a
``core_clk`` input, as they keep those of ``scan_en`` and ``mbist_en``.
These arcs matter only where the chip times a change of a static input. The
setup and hold that the views ask at each input pin, and the delay to each
output pin, are read from the views at the chip's own transitions and loads.
The view check compares the views with flat timing of the layout
(section 8).

Release 2.2 is a new set of base layers, so every view of the block
changes, and the chip takes all of them again: the LEF abstract, the GDS,
the Liberty view and the parasitics of every corner, the netlist and the
SDC of every mode. The views of release 2.1 and earlier describe other
layouts and must not be mixed with those of release 2.2.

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
4. Write CLOCK for the core clock in use (13 at 6.5 ns, section 1.3), then
   ``WINDOW`` and the tap registers, and commit the taps through
   ``CONTROL`` bit 1. A new ``W`` or ``T`` needs a restart (``CONTROL``
   bit 0) to take effect.
5. Send samples. The first run starts with the first sample at or after edge
   ``r + 64`` once the gap window of the Interface, section 4.3, has closed,
   and its decisions appear on ``pcs_data`` 544 ``rx_clk`` cycles after the
   FFE took each sample.

Edge ``r`` is exact for a release that comes at least the block's clock
insertion (up to 2.2 ns at the slow corner) after a ``core_clk`` edge at the
pins. An earlier release may be taken one edge sooner (Interface, section
6.4). Software that counts edges from the release should allow for that
edge, or release the reset late in the clock's period.

An assertion takes effect at the next edge only if it comes early enough in
the period. At the slow corner the outputs take their reset values within
4.5 ns of an assertion at the pins (Interface, section 6.4), so an
assertion less than 4.5 ns before an edge of either clock may not have
reached the ports by that edge. The flat timing check times the clear from
each reset pin to every output that takes a reset value, 33 in all, with
the clear arcs of the registers timed. At the slow corner the latest is
3.912 ns, at ``cfg_out_data[15]`` from ``core_rst_n``, and the latest from
``rx_rst_n`` is 3.772 ns, at ``pcs_data[0]`` (Froe-TCD Release 2.2:
Records, section 4). With ``core_clk`` at 6.5 ns an assertion in
the first 2.0 ns after a ``core_clk`` edge meets the rule for that clock,
and at 7.5 ns one in the first 3.0 ns. Logic of the chip that samples the
block's outputs at the first edge after an assertion should allow for one
edge more otherwise.

An ``rx_rst_n`` alone clears only the read side and the output stage. The
read side then rejoins the run at a block start with the latency that it had
before. The Interface, sections 4 and 6, gives the exact edges.

6.2 Modes
---------

The static inputs select one of four modes, as listed below.

=======  =============  ===========  ============  =========================
Mode     ``test_mode``  ``scan_en``  ``mbist_en``  Clocks
=======  =============  ===========  ============  =========================
func     0              0            0             6.5 ns and 8.0 ns
shift    1              1            0             40 ns on both
capture  1              0            0             40 ns on both
bist     0              0            1             6.5 ns and 8.0 ns
=======  =============  ===========  ============  =========================

The block also runs func and bist with ``core_clk`` at 7.5 ns, as section
1.3 gives. Decisions are defined only in func. ``test_mode`` opens every
clock gate and lets both resets bypass their synchronizers, which changes
the function. After a scan test the registers hold pattern data, so both
resets must be applied before the block returns to func.

6.3 Scan
--------

The block has full scan in 21 chains, which never mix clock domains. All
chains shift together while ``test_mode`` and ``scan_en`` are high, and
capture while ``test_mode`` is high and ``scan_en`` low. The scan checks
shifted with both resets held high, because in test mode they reach the
registers directly. The chains are listed below, with their lengths in the
final layouts, which count the spare flip-flops of section 6.6.

=============================  ===========  ===================  ===========  ==============
Bits of ``scan_in``/``out``    Clock        Owner                Flip-flops   Spare flops
=============================  ===========  ===================  ===========  ==============
``4e``                         core_clk     engine ``e`` (0-3)   410          11
``4e + 1``                     core_clk     engine ``e``         410          9
``4e + 2``                     core_clk     engine ``e``         410          0
``4e + 3``                     core_clk     engine ``e``         411          0
16, 17                         core_clk     top                  372          1, 2
18, 19                         core_clk     top                  373          1, 2
20                             rx_clk       top                  126          2
=============================  ===========  ===================  ===========  ==============

A load takes 411 shift cycles, 16.4 us at the 25 MHz shift clock. On release
2.0's netlists the shift check of the whole chip found 0 of 5,827 bits wrong
in 667 shift cycles, and the scan checks of release 2.2 shift every chain of
each level and of the whole chip without error. The chains that hold each spare flip-flop are
listed in section 6.6. The engine's chains are as long as in release 1.3.
Release 2.0 adds registers to the top, so each of its ``core_clk`` chains
holds 152 or 153 flip-flops more than in release 1.3 (220) and its
``rx_clk`` chain 16 more (110). Releases 2.1 and 2.2 keep release 2.0's
lengths.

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
  to 6.5 ns and drop their hold checks, which the separation covers.

The capture mode is signed off at both levels and passes at every corner.
The worst slacks of the sign-off runs are listed below.

==============  ===================================================  ===================================
Level           Worst setup or recovery slack                        Worst hold slack
==============  ===================================================  ===================================
``froe_tcd``    +0.396 ns (slow), setup from port B of reorder       +0.112 ns (fast),
                macro 1 on ``rx_clk`` to ``u_reorder_ram1``          ``cfg_in_data[4]`` to
                ``b_capture[0]`` on ``core_clk``, bounded to         ``u_packet_decoder``
                6.5 ns. Recovery +1.403 ns (slow), from              ``request_data[4]``
                ``core_rst_n``
``tcd_engine``  +13.275 ns (slow), output setup to ``scan_out[1]``.  +0.123 ns (fast)
                Recovery +16.124 ns (slow), from ``core_rst_n``
==============  ===================================================  ===================================

The top's worst setup path in capture is a crossing under the 6.5 ns bound,
which shift shares. The capture clocks of 40 ns leave the engine's paths
within one clock with 13.275 ns of setup slack or more.

6.4 BIST
--------

A rise of ``mbist_en`` ends any run and starts one March C- test of all 14
macros at once, on ``core_clk``. The test ends within 3,000 cycles
(19.5 us at 6.5 ns). ``mbist_done`` then rises and stays high, with
``mbist_fail``, until ``mbist_en`` falls, and both are low at edge
``b + 2``, ``b`` being the first edge with ``mbist_en`` low. The next run
starts 16 edges after ``mbist_en`` falls. The configuration links stay in
service during a test, and the ``BIST`` register (0x005) keeps the result
until the next test or a core reset. Its bits are listed below.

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

On the final netlists of the whole chip at zero delay, both tests of the
BIST run pass and all six tests of the faults run, which plants stuck cells
in every macro model, end with ``mbist_fail`` high. On release 2.0's
layouts the same runs passed with the routed delays of the slow and the
fast corner (Froe-TCD Release 2.0: Records, section 6). The runs with
routed delays on release 2.2's layouts are given in Froe-TCD Whole Chip:
Final Netlist Simulation, section 7.5.

6.5 Revision
------------

The ``REVISION`` register (0x006, read only) gives the revision of the
silicon. Bits 15 to 8 hold the base revision, which the RTL sets, bits 7
to 4 read 0, and bits 3 to 0 hold the metal revision. Release 1.1 reads
0x0100, which is base revision 1 and metal revision 0. Release 1.2 reads
0x0101, metal revision 1, and release 1.3 reads 0x0200, base revision 2
and metal revision 0. Release 2.0 reads 0x0300, base revision 3 and metal
revision 0. Release 2.1 reads 0x0400, which is base revision 4 and metal
revision 0, and release 2.2 reads 0x0500, base revision 5. The whole-chip
netlist runs of each release read its value. The Interface, section 8.5,
gives the register and its access rules.

Each metal bit ``i`` is the output of the buffer
``u_metal_revision.u_bit<i>``, whose input is tied low by
``u_metal_revision.u_low<i>`` (release 1.2 tied bit 0 high by
``u_metal_revision.u_high0``, and releases 1.3, 2.0, 2.1 and 2.2 tie
every bit low).
The tie-high ``u_metal_revision.u_high<i>`` stands beside them in the same
row. Both tie outputs and the buffer input carry a Via1, and one Metal2
bridge joins the buffer's via to the via of the tie that drives it. A new Metal2 mask alone moves the bridge to the
other tie and flips the bit, with every other layer unchanged. The 12 cells
are fixed in the top's spine, west of reorder macro 1, in four rows of
three (tie-high, buffer and tie-low from west to east), one row per bit
from bit 0 at the bottom. The block of cells is 5.76 x 15.12 um with its
lower-left corner at (1418.40, 385.56) um. The placement puts the block at
the centre of the register unit's cells, so it moves with each layout. The
cells are kept through synthesis and layout.

A trial on the top's layout moves the bridge of bit 0 to its tie-high on
Metal2 alone (Froe-TCD Release 1.1: Records, section 3). On the release
1.1 layout it changes GDS layer 10/0 (Metal2) alone, the chip bench reads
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
spare_g06, g07      rx_clk    (1620.96, 1152.90), (1680.96, 1152.90)       beside the read side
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
of sign-off found no violation in either level. The top has 704 diodes on
its own nets, besides the 48 spare diodes of section 6.6. Each engine has
one ``sg13g2_antennanp`` on every input but ``core_clk``, 153 in all, next
to the input pin (Froe-TCD Trellis Decoder: Design Review, row G6),
besides its 40 spare diodes. The engine's abstract therefore shows
ANTENNADIFFAREA 2.0154 um2 at each of these 153 input pins, and sign-off's
check at the top, which sees each engine only as its abstract, counts that
diode on the top's nets that end at an engine. The top's nets into the
engines are also covered by ``check-antenna-top``, which runs the kit's
antenna deck on the top's merged GDS, with the deck made to count no diode
on a net whose ratio it judges. On the release 1.1 layout it found no
marker in 31 rules, and on release 2.2 it found no marker in 31 rules
either. On the release 1.0
layout, the same GDS without its 707 antenna diodes gave 468 markers, and
the check failed on it. Every signal pin in the top's abstract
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
following, against a limit of 20 ps for the timing views. The same checks
on the views of release 2.2 are among the project checks of Froe-TCD
Release 2.2: Records, section 1.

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
- The engine's views carry the recovery and removal checks of the
  registers behind ``core_rst_n`` as setup and hold arcs of that pin, and
  setup and hold arcs on ``mbist_en``, so the top's timing covers both pins
  through the views with no exception, as it has since release 1.3. The
  flat check of both levels times the same paths through the pins, and its
  worst hold or removal slack of any kind is +0.121 ns (fast, in every
  mode), and +0.358 ns on the paths through the two pins (fast, func and
  bist).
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

9. Open Points
==============

- No power run covers BIST mode, and the dynamic drop is not analysed.
- No flat insertion figure exists for ``rx_clk``.
- The density rules have not been run on the block, and its DRC ran
  without them.
- The layouts of releases 2.0, 2.1 and 2.2 are signed off at 6.5 ns only. The
  7.5 ns grade rests on release 1.3's sign-off, on the chip bench at 7.5 ns
  on the RTL and on the argument that a longer period adds setup slack to
  every path and bound and leaves hold unchanged. The whole-chip runs with
  routed delays play their divider-15 parts at 7.5 ns at both corners; no
  static timing run at 7.5 ns was made on these layouts.
- The peak power is measured on each level's own workload run, and the
  top's adds four engine peaks to its own cells' peak, which need not fall
  in the same window. No window of the whole chip was measured.
- The whole-chip runs with routed delays are made at the slow and the fast
  corner. The typical corner is no longer simulated with delays.
- The core reset's clear reaches the last engine register 7.59 ns after
  the pin at the slow corner, more than one core period, so a core reset
  must stay asserted at least that long to clear every register (Froe-TCD
  Whole Chip: Final Netlist Simulation, section 7.5).
