..
   ===========================================================================
   release_1_2.rst -- release 1.2, the first change on metal
   ===========================================================================

=====================================
Froe-TCD Release 1.2: Records
=====================================

1. Verdicts
===========

Release 1.2 adds the read-only ``LATENCY`` register at 0x007 and sets the
metal revision to 1, on the metal and via layers alone. It is made on the
routed top of release 1.1 (commit fdf899c): the engine is unchanged, and
every cell of the top keeps its master, place and orientation. Release 1.2
is commit 734d840. It was signed off by one clean ``make signoff`` in a
fresh clone of that commit on an empty build folder, which rebuilt release
1.1, ran the ECO on it and signed off all three configurations, and by
``signoff run --release`` of the ECO's configuration on that build. The
verdicts are listed below.

==================================  ==============  ==============================================
Run                                 Verdict         Notes
==================================  ==============  ==============================================
clean ``make signoff``              exit status 0   5,932 s; every project check and view check
                                                    passes, those of 1.1 and of the ECO
tcd_engine, whole run               SIGNOFF PASS    30 checks passed
froe_tcd (release 1.1), whole run   SIGNOFF PASS    31 checks passed, ``levels`` on the engine's
                                                    PASS
froe_tcd_eco, whole run             SIGNOFF PASS    32 checks passed, ``frozen``, ``goals``,
                                                    ``levels``, ``lock`` and ``record`` among them
froe_tcd_eco, ``--release``         SIGNOFF PASS    32 checks passed, own ``--out``
``.ci/run``, a clean clone          passed          388 s with an empty HOME, at commit 835341b;
                                                    625 s at 734d840
==================================  ==============  ==============================================

The whole runs and the release run printed the lines below.

::

    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS froe_tcd_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS froe_tcd_eco: 32 passed; not applicable: rebuilt, faults

The engine and release 1.1's top came out of the clean run with the
figures of release 1.1 (engine setup +1.034 ns and hold +0.114 ns, top
+0.835 ns and +0.108 ns), and the top's DEF matched the base-layer record
before the ECO ran. The ECO's figures equal those of the run in the main
tree that wrote its row of ``runs/signoff.csv``.

2. The Change
=============

The RTL, model and testbench changes are one patch against release 1.1's
sources (``eco/release_1_2.patch``). ``make eco-sources`` copies the
sources into the build folder, applies the patch there, writes the case
files again with the patched generator and writes the copy's design
description (``eco/eco_design.py``), so that make still builds release 1.1
from the sources as they are. The patch changes the files below.

=====================================  ==============================================================
File                                   Change
=====================================  ==============================================================
``rtl/top/tcd_registers.sv``           ``LATENCY`` decoded at 0x007, read as 544 (0x0220), a write
                                       refused with code 4 as for ``REVISION``
``rtl/top/tcd_metal_revision.sv``      bit 0 of the metal revision on its tie-high
``model/tcd_timing.py``                the model's answer to 0x007, metal revision 1
``model/make_cases.py``                the config case reads ``LATENCY``, writes it (refused, CMD
                                       set), reads it again, and reads 0x008 and 0x00F (code 2)
``tb/tcd_cfg_link.sv``                 every ``LATENCY`` read judged against its definition; the
                                       definition's metal revision is 1
``tb/tcd_case_pkg.sv``                 the case folder from ``+cases=DIR``, so that the copy runs
                                       from the repository's root
=====================================  ==============================================================

The patched RTL was synthesized as release 1.1's is, from the same flow SDC
(4,202 cells against 4,187). That netlist takes no part in the layout: it
is the netlist against which sign-off's ``equiv`` proves the ECO's netlist,
register by register.

3. The ECO
==========

3.1 Steps
---------

``make gds-eco`` runs the ECO on the top's routed database of release 1.1
as make builds it (``build/layout_top/eco.odb``). The steps are below.

1. The start's DEF is compared with the record of release 1.1's base
   layers (``checks/release_1_1_base_layers.txt``, written from the 1.1
   layout by ``checks/base_layers.py``). The ECO does not run unless every
   row and macro matches.
2. ``flow/froe_tcd/metal_eco.tcl`` opens an incremental global route, moves
   revision bit 0 to its tie-high, and reconnects 13 spare cells by a table
   of pins and nets. Each of the five changed registers is checked to have
   its release 1.1 D net before its D pin moves to the new logic.
3. The wires of the 27 nets whose pins changed are destroyed, and the
   incremental global route routes them again, held below TopMetal1.
4. The metal revision bridges are drawn as special wiring with the Metal2
   paths that they do not use blocked, and the router routes the open nets.
5. Antennas are checked and repaired by metal jumpers alone
   (``repair_antennas -jumper_only``), with a detailed route after each
   round; the stage stops if any violation is left.
6. The bridges become routed wires, the blockages are taken out, and every
   cell's master, place and orientation is compared with the start. The
   stage stops on any difference.

The cones of the changed registers were mapped by hand. The patched RTL
changes the response code and the read data of the packet decoder and the
``ERRORS.CMD`` bit, so the new logic is written in terms of nets of release
1.1 whose function was found by simulating the netlist over the request
registers. These are ``_0703_`` (low for addresses 0x004 to 0x007),
``_0682_`` (the NAND of address bits 1:0), ``net1174`` (a buffer copy of
``request``, the EXECUTE state), ``_0700_`` and ``_0689_`` (low for a read
and for a write command) and ``_0544_`` (the Q of ``errors[3]``).

3.2 Spare cells
---------------

The new logic uses the two ``core_clk`` groups nearest the packet decoder.
The cells used, their function and what is left in each group are given
below. Constant 1 is the group's tie-high.

=====================  ==================================  ============================================
Cell                   Function                            Output net
=====================  ==================================  ============================================
``spare_g00_nor0``     address 0x007                       ``eco_latency_select``
``spare_g00_nand0``    not (0x007 and request)             ``eco_latency_request_n``
``spare_g00_nor1``     read of 0x007                       ``eco_latency_read``
``spare_g00_inv0``     not read of 0x007                   ``eco_latency_read_n``
``spare_g00_mux``      ``errors[3]`` held on a read of     ``eco_errors_command``
                       0x007
``spare_g00_inv1``     old ``reply_data[5]`` D, inverted   ``eco_reply_5_n``
``spare_g00_nand1``    ``reply_data[5]`` D                 ``eco_reply_5``
``spare_g01_nor0``     write of 0x007                      ``eco_latency_write``
``spare_g01_mux``      ``cfg_out_data[14]`` D, 1 on a      ``eco_code_2``
                       write of 0x007
``spare_g01_inv0``     old ``reply_data[9]`` D, inverted   ``eco_reply_9_n``
``spare_g01_nand0``    ``reply_data[9]`` D                 ``eco_reply_9``
``spare_g01_nand1``    not ``cfg_out_data[13]`` D          ``eco_code_1_n``
``spare_g01_inv1``     ``cfg_out_data[13]`` D, 0 for a     ``eco_code_1``
                       request to 0x007
=====================  ==================================  ============================================

=============  =====================  =======================================================
Group          Used                   Left
=============  =====================  =======================================================
``spare_g00``  2 nor2, 2 nand2,       1 a21oi, 1 buf_4, 2 dlygate4sd3, 2 diodes, the
               2 inv, 1 mux2          flip-flop, the ties
``spare_g01``  1 nor2, 2 nand2,       1 nor2, 1 a21oi, 1 buf_4, 2 dlygate4sd3, 2 diodes,
               2 inv, 1 mux2          the flip-flop, the ties
``spare_g02``  none                   all 16 cells
to ``g07``
=============  =====================  =======================================================

No hold repair was needed, so no delay cell was used, and the antenna
round needed one jumper and no diode.

3.3 Nets rerouted
-----------------

Sign-off's ``frozen`` check counted 32 nets rerouted against the plan's 29
and the goal of 40. They are listed below.

=========================================  ======================================================
Nets                                       Why
=========================================  ======================================================
13 new nets ``eco_*``                      outputs of the spare cells
``_0703_``, ``_0682_``, ``net1174``,       release 1.1 nets that the new logic reads
``_0700_``, ``_0689_``, ``_0544_``
``u_packet_decoder._056_``, ``._059_``,    the old D nets of the five changed registers, which
``._159_``, ``._186_``,                    now drive the new logic
``u_registers._042_``
``spare_g00_low``, ``spare_g01_low``,      the groups' ties, which lost or gained inputs
``spare_g01_high``
``u_metal_revision._01_``, ``._06_``       revision bit 0 and its tie-high's stub
``_0003_``, ``net628``,                    neighbours that the router ripped up and routed again
``u_packet_decoder._250_``
=========================================  ======================================================

3.4 Mask layers
---------------

``make eco-layers`` compares the ECO's GDS with release 1.1's
(``checks/gds_layers.py``). The cells are compared as placed instances and
the routed vias as shapes of their layers. Every instance is the same, and
the layers below differ. The base layers, TopVia1, TopMetal1, TopVia2 and
TopMetal2 do not.

::

    instances: 39120 the same, vias aside
    layer 8/0: 69 polygons differ, area 60.234 um2
    layer 10/0: 141 polygons differ, area 321.743 um2
    layer 19/0: 76 polygons differ, area 2.278 um2
    layer 29/0: 149 polygons differ, area 5.088 um2
    layer 30/0: 110 polygons differ, area 284.238 um2
    layer 49/0: 79 polygons differ, area 2.852 um2
    layer 50/0: 55 polygons differ, area 404.756 um2
    layer 66/0: 31 polygons differ, area 1.119 um2
    layer 67/0: 15 polygons differ, area 244.470 um2
    LAYERS PASS: only 8/0, 10/0, 19/0, 29/0, 30/0, 49/0, 50/0, 66/0, 67/0 differs

These are Metal1 to Metal5 and Via1 to Via4, nine masks. A first run with
the touched nets free to use every layer put 190 um of
``u_packet_decoder._059_`` on TopMetal1 and also changed TopVia1 and
TopMetal1, eleven masks, at the same slack in the flow's timing (+0.83
ns). The global route of the ECO therefore keeps TopMetal1 and TopMetal2 at
no capacity. Holding the routes to Metal4 by ``set_routing_layers`` left
227 router violations on old wires, and a capacity cut on Metal5 cost 0.17
ns of the flow's slack without keeping Metal5 out, so neither was kept. Told to allow one layer less (no
67/0), the same comparison ends ``LAYERS FAIL``.

3.5 Start record
----------------

The record holds one line for each of the 448 rows (its instance count and
a digest of the names, masters, places and orientations on it, fillers
included), one for each of the six macros and engines, and a total of
39,120 instances. The top rebuilt by make from the release 1.1 sources
gives a DEF equal byte for byte to release 1.1's, and the comparison
passes:

::

    BASE LAYERS MATCH: 39120 instances on 448 rows and 6 off them, as in checks/release_1_1_base_layers.txt

``make check-base-layers-fault`` moves one standard cell of that DEF by
one site, and the comparison fails and names its row:

::

    moved _0864_ from x 1618080 by 480 on row 381780
    row 381780 (381.780 um): 60 instances in the record, 60 now
    BASE LAYERS DIFFER: 1 of 448 rows, 0 of 6 instances off the rows and 0 header lines differ from checks/release_1_1_base_layers.txt
    FAULT FOUND

Copies with one orientation changed and with one filler removed also fail.

4. Sign-off of the ECO
======================

4.1 Configuration
-----------------

``signoff/froe_tcd_eco.toml`` (name ``froe_tcd_eco``) includes the same
locked limits file as the top and is otherwise the top's configuration,
with the changes below.

=========================  =====================================================================
Entry                      Value
=========================  =====================================================================
``design``                 the patched copy's design description, so that ``design``, ``bench``,
                           ``coverage``, ``mutants`` and ``rtl`` read the patched sources
``files.synth``            the patched RTL's netlist, against which ``equiv`` proves the ECO's
``files.def``, ``gds``     the ECO's layout
``[frozen]``               start release 1.1's routed top as make builds it; keep
                           ``base_layers``, ``pins``, ``outline``
``[[goal]]``               ``cells_added`` 0, ``cells_removed`` 0, ``nets_rerouted`` at most 40
                           (the plan's 29 and 11 for neighbours)
=========================  =====================================================================

4.2 Before and after
--------------------

The main figures of release 1.1's top and of the ECO are compared below,
each from the whole sign-off run of its configuration in the clean run.

==================================  ==================  ==================
Figure                              Release 1.1 top     Release 1.2 ECO
==================================  ==================  ==================
verdict                             SIGNOFF PASS        SIGNOFF PASS
setup slack, func and bist, slow    +0.835 ns           +0.690 ns
setup slack, func, typical          +2.198 ns           +1.970 ns
setup slack, func, fast             +2.814 ns           +2.668 ns
setup slack, shift and capture      +0.835 ns           +0.835 ns
hold slack, every mode              +0.108 ns           +0.108 ns
cells placed, cell area             7,149, 117,261 um2  7,149, 117,261 um2
cells added, removed, moved,        (start)             0, 0, 0, 0
resized
nets rerouted                       (start)             32
wire length                         727,087 um          731,975 um
vias                                56,667              56,824
Metal5 wire                         65,110 um           66,245 um
TopMetal1 wire                      16,030 um           16,030 um
power at workload                   94.955 mW           94.957 mW
IR drop, top                        0.477%              0.477%
DRC, LVS, antennas, routing         0                   0
coverage, lines and branches        100%, 100%          100%, 100%
mutants, all and control            86.7%, 100%         86.7%, 100%
synthesized cells                   4,187               4,202 (patched
                                                        RTL, not laid out)
==================================  ==================  ==================

The new worst setup paths all run through the spare cells, at the slow
corner in func and bist mode. They are listed below, with sign-off's slack.

=========================================  ===============================================  =========
Path                                       Through                                          Slack
=========================================  ===============================================  =========
``cfg_out_ready`` to ``cfg_out_data[13]``  the state logic to ``u_packet_decoder._332_``,   +0.690
                                           then ``spare_g01_nand1`` and ``spare_g01_inv1``
``request_address[7]`` to                  the read data logic to                           +0.725
``reply_data[9]``                          ``u_packet_decoder._462_``, then
                                           ``spare_g01_inv0`` and ``spare_g01_nand0``
``cfg_out_ready`` to ``cfg_out_data[14]``  the state logic to ``u_packet_decoder._335_``,   +0.736
                                           then ``spare_g01_mux``
``request_command[1]`` to ``errors[3]``    the response code logic to                       +0.812
                                           ``u_registers._081_``, then ``spare_g00_mux``
=========================================  ===============================================  =========

The first and third start at the port ``cfg_out_ready`` with its budget of
3.4 ns, and the old logic's ``o21ai`` alone takes 0.80 ns of them. Each
path gains the spare cells after the old D net, in ``spare_g01`` 300 um up
the spine for the first three. In the
flow's own extraction, the worst hold through the new cells is +0.40 ns
(``reply_data[5]``, fast), so no delay cell was needed. The top's worst
hold, +0.108 ns into ``u_reorder_ram0``, is that of release 1.1.

Mutants on the patched RTL drew none in the new lines of
``tcd_registers.sv``; the four survivors are those of release 1.1 (the
branch unit's slicer, ``u_traceback.done`` and ``u_bist_sync.stage1``
without reset, a window unit condition). The new logic was tested by hand
on copies of the patched RTL: ``LATENCY`` set to 545, a write to it
accepted, 0x00F decoded as ``LATENCY``, and release 1.1's RTL with the
patched bench each fail the config run.

5. Project Checks on the ECO Layout
===================================

``make checks-eco views-eco checks-views-eco eco-layers`` runs the
project's checks on the ECO's sign-off run, with the engine's run of release
1.1 and 1.1's scan chains, which the ECO keeps. The whole-chip runs use the
patched bench. Every check passed, with the figures below.

=================================  =========================================================================
Check                              Result
=================================  =========================================================================
whole-chip netlist, zero delay     the ECO top's netlist from its DEF with the four engines' netlists: 11
                                   chip-bench runs pass; workload throughput 100%, latency 544 cycles,
                                   spread 0; BIST 2 tests, 0 failed; fault run 6 of 6 as planted; the
                                   config run reads ``REVISION`` 0x0101 (twice) and ``LATENCY`` 0x0220
                                   (three times), and a write to ``LATENCY`` is refused with code 4
whole-chip netlist, with SDF       typical corner: workload, BIST, faults and config pass; timing-check
                                   violations only under the first reset and on synchronizer first stages
scan shift                         21 chains, 0 bits wrong, on the sign-off netlist and on the whole chip
four-state reset                   17 control outputs known in 2,551 samples
flat timing, both levels           setup +0.025 ns (bist, slow, ``u_engine0/u_control.issue_index[3]``,
                                   row H1), +0.060 ns in func; hold +0.108 ns (fast); ``core_clk``
                                   insertion 2.180 ns (at most 5.1), skew 0.453 ns (at most 0.8)
IR and current density             top VDD 0.442%, VSS 0.477%; both levels 0.498% and 0.552% (1.6%), at
                                   1.25 times peak 0.623% and 0.690% (2.0%); taps 7.45 to 8.07 mA (VDD)
                                   and 7.42 to 8.05 mA (VSS); worst density 19.9% (VSS Metal1)
clock trunks                       both levels pass
antennas across the engines'       the kit's deck made stricter, on the ECO's GDS: 31 rules, 0 markers
edges
spare cells                        8 groups and 8 diode clusters; the 13 cells in use take no input from
                                   their tie-low and drive a load; every other spare as in release 1.1
netlist function                   the ECO's final netlist passes the workload from four starts
outline and pins                   the abstract written from the ECO's database against release 1.0's
                                   record: 3065.76 x 1753.92 um, 133 signal pins, 2 supply pins
views                              LEF against GDS pass; LEF equal byte for byte to release 1.1's;
                                   top Liberty against flat timing within 8.9, 8.1 and 7.2 ps (slow,
                                   typical, fast; limit 20 ps); 12 view SDCs read without the helper
mask layers                        section 3.4
=================================  =========================================================================

The flat figure moved from +0.064 ns on release 1.1 to +0.025 ns. The path
is that of row H1, and none of its cells or wires changed, but the ECO's
new wires run beside ``clknet_0__0661_``, the root net of the gated BIST
clock that launches ``bist_mode``. Its capacitance rose from 17.7 to 25.8 fF
at the slow corner, and the launch clock arrives 39 ps later. Sign-off of
either level does not see this path (section 6.1).

The checks were first run on the ECO's layout with three of them failing
on the release rather than on the layout. The spare check took every spare
input off the tie-low for a fault; it now takes the cells in use by name and
holds them to their own rule, and it fails with one of the 13 left out or an
unused cell added. The IR and netlist checks looked for a run named
``test=workload``, while sign-off names the patched bench's runs by all
their plusargs (``test=workload,cases=cases``). The new checks were each
seen to fail on a bad input: a LEF with one pin 0.42 um off, and config
logs with ``REVISION`` 0x0100 or ``LATENCY`` 0x0221 (``make
checks-eco-faults``).

6. Faults of Release 1.1
========================

6.1 H1, the BIST enable into the engines
----------------------------------------

The engines' ``mbist_en`` pins are driven by ``bist_mode``, a ``core_clk``
register of the BIST controller clocked through its gate ``u_bist_gate``.
Inside the engine the pin gates the control's output enable, which reaches
``run``, ``block_arrival``, ``block_start`` and ``issue_index``. The engine
holds ``mbist_en`` constant by case analysis in every mode, and the top
bounds the pins at 7.5 ns with ``-ignore_clock_latency`` and drops their
hold, so neither level times this path as what it is. The case analysis on
the ``mbist_en`` port holds only the port and the first stage of its
synchronizer; ``bist_mode`` and everything after it stay live in every
mode, in func and bist at 7.5 ns and in shift and capture at 40 ns.

The flat check of both levels reads the top's SDC, whose two exceptions
name the engines' pins. In the flat netlist these are hierarchical pins, on
which no path can end, so the timer drops both lines with a warning
(STA-3440, at lines 136 and 137) and times the path whole, setup and hold,
as an ordinary ``core_clk`` path. The worst path of release 1.1, in bist
mode at the slow corner, is below (the flat check's set-up, trimmed).

::

    Startpoint: u_bist_controller.bist_mode$_DFFE_PN0P_
    Endpoint: u_engine0/u_control.issue_index[3]$_DFFE_PN0P_
                         1.941 ^ u_bist_controller.bist_mode$_DFFE_PN0P_/CLK
       0.478             2.419 ^ u_bist_controller.bist_mode$_DFFE_PN0P_/Q
       0.170             2.593 v _0872_/Y (sg13g2_inv_1)
       0.492             3.086 v rebuffer1137/X (sg13g2_buf_1)
       0.381             3.474 ^ _0873_/Y (sg13g2_inv_1)
       0.649             4.124 ^ rebuffer1166/X (sg13g2_buf_1)
       0.826             4.967 ^ fanout2712/X (sg13g2_buf_1)
       0.493             5.483 ^ rebuffer1167/X (sg13g2_buf_1)
       0.487             5.970 ^ fanout2714/X (sg13g2_buf_1)
       0.018             5.988 ^ u_engine0/input4616/A (sg13g2_buf_2)
       ...  eleven gates of u_engine0 and its u_control ...
       0.209             8.540 ^ u_engine0/u_control.issue_index[3]$_DFFE_PN0P_/D
                         8.540   data arrival time
                         7.500 + 1.640 clock edge and latency to the endpoint
                        -0.225   clock uncertainty
                         0.066   clock reconvergence pessimism
                        -0.377   library setup time
                         8.604   data required time
                         0.064   slack (MET)

The shares of the path and its figures for each engine are given below, in
ns. The top's part runs from the launch edge to the engine pin, the
engine's from the pin to the endpoint.

======================================  ===========  ===========  ===========  ===========
Figure                                  u_engine0    u_engine1    u_engine2    u_engine3
======================================  ===========  ===========  ===========  ===========
launch clock latency to ``bist_mode``   1.941        1.941        1.941        1.941
arrival at the engine's ``mbist_en``    5.987        5.488        4.156        4.979
(top's part)
pin to endpoint (engine's part)         2.552        2.509        2.617        2.637
setup slack, bist, slow                 +0.064       +0.610       +1.831       +0.989
setup slack, func, slow                 +0.099       +0.646       +1.866       +1.024
hold slack, fast, to ``u_control``      +1.387       +1.241       +0.927       +1.137
hold slack, fast, any endpoint          +1.332       +1.186       +0.881       +1.083
======================================  ===========  ===========  ===========  ===========

The top's part is mostly a chain of ``sg13g2_buf_1`` stages with slews of
0.43 to 0.78 ns, which the bound without clock latency let stand, and the
launch register is clocked 0.30 ns later than the endpoint through the BIST
gate. The engine's own layout budgets ``mbist_en`` at 3.0 ns after its mean
register clock, about 4.78 ns in flat time; engines 0, 1 and 3 arrive 1.20,
0.70 and 0.19 ns after that. The 105 data pins, 5 clock gate enables and
one diode behind each pin include no asynchronous pin, so the path has no
recovery or removal check. With the hold exception on ``mbist_en`` taken out
of a copy of the SDC, the hold figures are the same to the picosecond.

The flat check therefore times both setup and hold of the path, and both
hold. The hold exception on the pins is a false path inside ``core_clk``
that no proof or assertion of the project covers; the flat check's hold
timing of the same paths (+0.881 ns at the worst) is what stands for it.
The fix needs new base layers and is planned for the next base-layer
release: a register at each engine's ``mbist_en`` input, timed at its port
budget, with both levels timing the pin as the synchronous input that it is.
Release 1.2 keeps the path, and the top SDC's comment on the engine
boundary no longer calls the pin asynchronous. Row H1 stays open.

The trace was made with the flat check's own set-up (netlists, parasitics,
libraries and SDC of the sign-off runs of release 1.1) in a script outside
the repository, which reports the paths and their split and was seen to
fail on a wrong SDC folder.

6.2 H2, the runs table's flat rows
----------------------------------

The last flat row of the runs table gave +0.099 ns, the func figure of the
release 1.1 run, while the release's flat figure, over every mode, was
+0.064 ns (bist), and no flat row said which layouts it read. Each flat row
now names its layouts and run, and a table under the runs table gives each
flat row's worst setup over every mode with its mode, beside the func figure
that the table's other rows give.

7. Failed or Not Checked
========================

- The first layout of the ECO let the touched nets use every layer and
  changed eleven masks; it passed sign-off and was replaced by the one
  that keeps the top metals (section 3.4).
- The draw of mutants put none in the new lines of the patched RTL. The
  new logic was instead tested by hand-made faults (section 4.2), which are
  not part of a make target.
- The hold false path on the engines' ``mbist_en`` pins (a false path inside
  ``core_clk``) has no proof or assertion; the flat check's hold timing of
  the same paths stands for it (section 6.1).
- The cones were mapped onto release 1.1 nets chosen by their simulated
  function. The script checks each changed register's old D net, but not
  the function of the nets that it reads; sign-off's ``equiv`` proves the
  result against the patched RTL's netlist.
- The base-layer record is of the DEF. The GDS is compared by
  ``checks/gds_layers.py`` (every placed instance the same), and sign-off's
  ``drc`` and ``lvs`` read it, but no record of the GDS itself is kept.
- No unknown command to 0x007 is in the bench; only ``equiv`` covers it.
- DRC ran without density rules, and there is no metal fill, as in 1.1.

8. Open
=======

- Row H1: the fix needs new base layers.
- The density rules, fill, the engine's extra DRC rules, the removal check
  into the engines and the estimates of the top's power remain as in
  release 1.1.
