..
   ===========================================================================
   release_1_1.rst -- release 1.1 runs and their figures
   ===========================================================================

=====================================
Froe-TCD Release 1.1: Records
=====================================

1. Verdicts
===========

Release 1.1 adds the ``REVISION`` register, spare cells and the capture
mode in new base layers on the outlines, pins and supply taps of release 1.0
(commit 64a0833), and fixes the faults G1 to G6 of the design review.
Release 1.1 is commit fdf899c. It was signed off by one clean ``make
signoff`` in a fresh clone of that commit on an empty build folder, and by
``signoff run --release`` of both levels on that build. The verdicts are
listed below. An earlier design, commit 4eae94c, passed the same runs, but
its metal revision trial failed (section 3), and it is not released.

==================================  ==============  ==============================================
Run                                 Verdict         Notes
==================================  ==============  ==============================================
clean ``make signoff``              exit status 0   3,779 s; every project check and view check
                                                    passes
tcd_engine, whole run               SIGNOFF PASS    30 checks passed, ``lock`` and ``record`` among
                                                    them
froe_tcd, whole run                 SIGNOFF PASS    31 checks passed, ``levels`` on the engine's
                                                    PASS
tcd_engine, ``--release``           SIGNOFF PASS    30 checks passed
froe_tcd, ``--release``             SIGNOFF PASS    31 checks passed
==================================  ==============  ==============================================

The release runs printed the lines below.

::

    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults

The worst slack of each mode and corner, in ns, is given below (setup and
hold at register inputs and ports; recovery and removal are listed after
the table). Both levels read the kit's Liberty at every corner.

=====================  ===============  ===============  ===============  ===============
Mode, corner           Engine setup     Engine hold      Top setup        Top hold
=====================  ===============  ===============  ===============  ===============
func, slow             +1.034           +0.398           +0.835           +0.370
func, typical          +1.987           +0.235           +2.198           +0.240
func, fast             +2.282           +0.114           +2.814           +0.108
shift, slow            +7.418           +0.398           +0.835           +0.370
shift, typical         +7.451           +0.235           +3.327           +0.240
shift, fast            +7.470           +0.114           +4.776           +0.108
bist, slow             +1.034           +0.398           +0.835           +0.370
bist, typical          +1.986           +0.235           +2.198           +0.240
bist, fast             +2.284           +0.122           +2.814           +0.108
capture, slow          +7.418           +0.398           +0.835           +0.370
capture, typical       +7.451           +0.235           +3.327           +0.240
capture, fast          +7.470           +0.114           +4.776           +0.108
=====================  ===============  ===============  ===============  ===============

The worst recovery slack is +3.772 ns in the engine (``core_rst_n`` into
the survivor store's BIST address, func at the slow corner) and +2.104 ns at
the top (``core_rst_n`` into the BIST controller, shift); the worst removal
slack is +0.263 ns at the top (the count's reset synchronizer into
``u_rx_count``, func at the fast corner). The main figures of both runs
equal those of ``runs/signoff.csv``: power 21.30 mW (engine) and 94.95 mW
(top), routed utilization of the engine 54.38% with the spare cells.

2. Spare Cells
==============

Each group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_a21oi_1``, one
``sg13g2_buf_4``, two ``sg13g2_dlygate4sd3_1``, two ``sg13g2_antennanp``,
one ``sg13g2_sdfrbpq_1`` and a tie-low and a tie-high of its own, 16 cells
in all. The counts per level are listed below, on a row of their own apart
from the synthesized cells that the estimates are held to.

=====================================  ==========  ==========
Cells                                  Engine      Top
=====================================  ==========  ==========
synthesized (held to the estimates)    19,373      4,187
spare groups                           20          8
spare cells in groups                  320         128
spare diode clusters                               8 (40 cells)
spare cells in all                     320         168
=====================================  ==========  ==========

The engine's groups stand on an even grid over three areas, the band
between the survivor macros (five by three) and the strips north (two) and
south (three) of the sample buffer, at most 230 by 188 um apart. The
placement script samples every row every 10 um outside the placement
blockages and found the farthest site 151 um from a group. The top's six
``core_clk`` groups stand up the spine, west and east of the reorder macros
in turn, its two ``rx_clk`` groups 60 um apart beside the output stage, and
its eight diode clusters (a tie-low and four diodes each) three along each
channel and one on each side of the spine's centre band. The pictures
``runs/pictures/engine_spares.png`` and ``runs/pictures/top_spares.png``
show them with the macros alone.

The spare check (``checks/spare_cells.py``, ``make check-spares``) reads
each level's final netlist and its chain list. The lines below are from the
clean run.

::

    spare_g00    flop on core_clk, leaf clkbuf_leaf_18_core_clk drives 5 of 8, on a chain; logic inputs on spare_g00_low
    spare_g02    flop on core_clk, leaf clkbuf_leaf_17_core_clk drives 7 of 8, on a chain; logic inputs on spare_g02_low
    open outputs: 220 spare or revision cells accepted by name, 0 others
    SPARES PASS: 20 groups, 0 diode clusters
    spare_g06    flop on rx_clk, leaf clkbuf_leaf_3_clk_rx_tap2117 drives 7 of 8, on a chain; logic inputs on spare_g06_low
    spare_d00    diodes 4 on spare_d00_low
    open outputs: 92 spare or revision cells accepted by name, 0 others
    SPARES PASS: 8 groups, 8 diode clusters

The first four lines are the engine's, the others the top's. The scan shift
check found 0 bits wrong in every chain, the spare flip-flops included.

Every clock leaf takes at most 7 sinks (``-sink_clustering_size 7``), one
below the fanout limit of 8, and the flow stops if the leaf of a spare
flip-flop drives more. The open-output check accepts by name only the
outputs of spare logic cells and of the unused tie of each metal revision
pair. Planted in a copy of the engine's netlist, one register's output cut
from its loads made it fail (``u_traceback.dec_valid``), in ``make
checks-faults``.

3. Metal Revision Trial
=======================

``make revision-trial`` copies the final top, moves bit 0 of the metal
revision from its tie-low to its tie-high, and draws the pair's wires again
from the new connections. It then streams the GDS, compares it with the
release's layer by layer (``checks/gds_layers.py``), writes the netlist
from the edited layout, runs the configuration case of the chip bench on it
with ``+metal_revision=1``, and runs sign-off's LVS on the edited layout.
Nothing of it is released. The lines below are from the run on the final
layouts.

The trial was run three times. On the signed-off layout of commit 4eae94c it
changed Metal2 alone and the netlist read the new value, but sign-off's LVS
of the edited layout found a short:

::

    instances: 120133 the same
    layer 10/0: 3 polygons differ, area 1.064 um2
    LAYERS PASS: only 10/0 differs
          2 REVISION read 0x0101
    FAIL  lvs          10 of 11 items passed, 700 s
            fail shorts: 1 shorts: net629 [rebuffer629/X (1439.04, 383.67)] with
            u_metal_revision._01_ [u_metal_revision.u_bit0/A (1439.04, 410.13)]

The vias of the buffer input and the tie-high stand 0.96 um apart, with a
free Metal2 track between them, and the router had run net629 down that
track past all four pairs. Commit 74ca878 puts a Metal2 routing blockage on
the path of the bridge that each bit does not use, so no other wire can
take it. The top laid out again with it gave:

::

    instances: 120123 the same
    layer 10/0: 2 polygons differ, area 1.104 um2
    LAYERS PASS: only 10/0 differs
          2 REVISION read 0x0101
    opens pass 0 opens
    shorts pass 0 shorts
    top/froe_tcd pass compared 39120 instances, 6627 nets and 135 ports

That LVS run ended in one error, on the engine only: its item for the
engine black box asks for the engine's whole run on the same GDS file, and
the engine's GDS had been written again (it equals the signed-off one layer
by layer, with 265,310 instances the same).

The whole sign-off of the top on that layout then failed one check,
``routing``: the router's checker read the blockages as obstructions that
touch the vias of the bridges in use, 12 shorts in all (``obstruction`` with
``u_metal_revision._05_`` at (1437.600, 413.390) um and 11 more). The
blockages serve the router alone, so commit 038cb51 removes them from the
top's database after its last detailed route. Nothing else in the flow
changed, and the top's main figures (setup +0.835 ns, hold +0.108 ns, wire
length 727,087 um, power 94.95 mW) equal those of the run before; the two
layouts were not compared shape by shape. The trial on that layout, the release's, gave:

::

    instances: 120123 the same
    layer 10/0: 2 polygons differ, area 1.104 um2
    LAYERS PASS: only 10/0 differs
          2 REVISION read 0x0101
    PASS  lvs          11 of 11 items passed, 534 s

with 0 opens, 0 shorts, 0 faults at the engine's and the reorder macro's
edges, and 39,120 instances, 6,627 nets and 135 ports compared. A change on
metal that runs the router on this database puts the blockages back first
(``reserve_revision_bridges`` in ``flow/lib/spares.tcl``).

4. Capture Mode
===============

Capture holds ``test_mode`` at 1, ``scan_en`` and ``mbist_en`` at 0, and
runs both clocks at 40 ns. Its crossing entries are of their own, since
the reasons of func and bist are false with ``test_mode`` at 1: the reset
bypass drives the engines' registers and the ``rx_clk`` count from the
``core_rst_n`` port, which the tester holds high, and the BIST gate of the
reorder macros opens, which the separate capture pulses of the two clocks
make safe. The worst capture paths are listed below.

==========  ========  =========  ===================================================================
Level       Check     Slack      Path, corner
==========  ========  =========  ===================================================================
froe_tcd    setup     +0.835 ns  ``u_input_stage.output_start[1]`` to ``u_reorder_read.index[0]``,
                                 under its 7.5 ns bound, slow
froe_tcd    recovery  +2.104 ns  ``core_rst_n`` to ``u_bist_controller.address[5]``, slow
froe_tcd    hold      +0.108 ns  ``u_reorder_write.write_data[15]`` to ``u_reorder_ram0`` ``A_DIN[15]``,
                                 fast
tcd_engine  recovery  +3.772 ns  ``core_rst_n`` to the survivor store's BIST address, slow
tcd_engine  setup     +7.418 ns  ``core_rst_n`` to an input diode under its 7.5 ns bound, slow
tcd_engine  hold      +0.114 ns  ``u_control.sample_write_data[10]`` to the sample buffer's
                                 ``A_DIN[10]``, fast
==========  ========  =========  ===================================================================

The top's worst setup path is the bounded crossing of func and shift, and
every path within one clock has more than 13 ns of setup slack at 40 ns.
The flat check over both levels (``checks/flat_timing.tcl``) gives capture
setup +0.829 ns at the slow corner (``core_rst_n`` through the bypass into
an engine's survivor store) and hold +0.108 ns at the fast corner.

5. Faults of Release 1.0
========================

The faults G1 to G6 of the design review, before and after, are listed
below.

======  ==============================================  ==============================================
Row     Release 1.0                                     Release 1.1
======  ==============================================  ==============================================
G1      README claimed a tag ``v1.0`` that a fresh      releases named by commit, no tag claimed
        clone does not show
G2      engine east VSS strap 0.0001 mA (0.0% of the    strap and its empty rows removed; VDD pins
        mean); no share rule                            42.0% to 142.5%, VSS 52.6% to 143.9% of mean
G3      view SDCs source the sign-off helper by an      self-contained, read in a session without the
        absolute path                                   helper (check-views-liberty)
G4      two ``sg13g2_buf_16`` on ``test_mode`` for a    no ``sg13g2_buf_16`` on its tree (largest a
        flow-only -0.09 ns miss                         ``sg13g2_buf_8``); no engine reset pin missed
G5      no timed capture cycle                          capture closed at every corner (section 4)
G6      (found on the 1.1 layouts) top antenna ratio    a diode on every engine input; 0 violations
        203 against 200 on Metal4 at an engine input
======  ==============================================  ==============================================

6. Work on the Layouts
======================

The layouts of both levels were redone from the new RTL and flow. The runs
that decided something are listed below, in order.

=================================  ==================================================  ====================================
Run                                Finding                                             Fix
=================================  ==================================================  ====================================
first layouts, both levels         engine 54.33% routed, setup +0.89 ns in the flow;   none needed
                                   spares and ties placed
placement check of CI              640 supply pins of the spare cells open on the      ``global_connect`` after the spares
                                   placed engine                                       are placed; routed layouts the same
top sign-off, first run            16 crossings from ``output_start`` into             the read valid flag joins the
                                   ``u_reorder_read.read_valid``, which synthesis      qualified entries
                                   now builds from the run start's logic
views of that run                  106 top pins moved by the pin placer (212           pins placed from release 1.0's
                                   differences against 1.0's record); no               record; flow false path kept out
                                   ``test_mode`` arc in the top's views                of the views
top sign-off, second run           antenna ratio 203 against 200 on Metal4 at          a diode on every engine input;
                                   ``u_engine3/ctl_taps[9]``, passed by the flow's     one more antenna round at the top
                                   own check
metal revision trial, first        LVS short between the new bridge and a wire on      Metal2 blockages on every unused
                                   the free track between the two vias                 bridge path while routing
top sign-off, third run            routing check: 12 shorts between the blockages      blockages removed after the last
                                   and the vias of the bridges in use                  detailed route
=================================  ==================================================  ====================================

The engine grid lost the rows under the sample buffer's halo (row G2) before
the first layout. A drive-4 buffer on every engine input was tried first
for G6; it took the engine to 54.66% routed, over its 54.5% bound, and the
diodes, which the utilization check leaves out as the kit's antenna cells,
took its place.

7. Project Checks on the Release Layouts
========================================

The clean run of section 1 ran every project check and view check on the
release layouts after the two whole sign-off runs. Their results are listed
below; each passed.

=================================  =========================================================================
Check                              Result
=================================  =========================================================================
whole-chip netlist, zero delay     the top's and the four engines' final netlists: 11 chip-bench runs
(``check-chip-netlist``)           pass in 90.3 s; workload throughput 100%, latency 544 cycles, spread 0;
                                   BIST 2 tests, 0 failed; fault run 6 tests, 6 with ``mbist_fail`` as
                                   planted; ``REVISION`` read as 0x0100
whole-chip netlist, with SDF       typical corner: workload, BIST and faults pass (251.9 s); timing-check
                                   violations only under the first reset and on synchronizer first stages
scan shift                         21 chains (16 engine chains of 407 and 408, top 218, 219, 219, 219
                                   and ``rx_clk`` 110), 0 bits wrong
four-state reset                   17 control outputs known in 2,551 samples
flat timing, both levels           setup +0.064 ns (bist, slow, ``u_engine0/u_control.issue_index[3]``),
                                   hold +0.108 ns (fast); ``core_clk`` insertion 2.180 ns (at most 5.1),
                                   skew 0.459 ns (at most 0.8)
IR and current density, top        VDD 0.442%, VSS 0.477%; both levels 0.498% and 0.552% (1.6%);
                                   worst density 19.87% (VSS Metal1 wire); taps 7.45 to 8.07 mA (VDD)
                                   and 7.42 to 8.05 mA (VSS), mean 7.91 mA
IR and current density, engine     VDD 0.056%, VSS 0.075%; worst density 16.5% (VSS Metal1); supply
                                   pins VDD 42.0% to 142.5%, VSS 52.6% to 143.9% of their rail's mean
clock trunks                       both levels pass: twice the minimum width beyond the pin accesses
antennas across the engines'       the kit's deck made stricter on the top's GDS: 31 rules, 0 markers
edges
spare cells                        engine 20 groups, top 8 groups and 8 diode clusters pass
netlist function                   engine and top final netlists pass the workload from four seeds
views: abstracts                   LEF against GDS pass at both levels; outline and pins against
                                   release 1.0's record pass at both levels
views: timing                      349 engine and 260 top port checks against flat timing at three
                                   corners, largest differences 10.9 ps (engine, slow, ``mbist_en``)
                                   and 8.9 ps (top, slow, ``scan_in[0]``); every view SDC read in a
                                   session without the sign-off helper, in all four modes
engine floorplan                   54.38% routed (54 within 0.5), 1,092,722 um2, aspect 1.595
=================================  =========================================================================

8. Open
=======

- The DRC ran without density rules, and the block has no metal fill. The
  engine's release run left out the kit's extra DRC rules, as sign-off does
  above 10,000 cells.
- Removal from the top's reset synchronizer into the engines' registers is
  timed only flat, not in either level's views.
- The metal-only change flow (a changed netlist on this database, judged by
  sign-off's ``[frozen]`` check with the base layers kept) is the next
  piece of work and was not run.
- The top's power and IR figures rest on the engine abstract and the SRAM
  models' single power figure, and are estimates.
