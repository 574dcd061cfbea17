..
   ===========================================================================
   liberty.rst -- the kit's and the platform's Liberty compared
   ===========================================================================

====================================
Froe-TCD Timing Views: Liberty Files
====================================

1. Files
========

Two copies of the SG13G2 cell Liberty are installed, and the project's timing
runs did not all read the same one. The files are listed below.

=================  =================================================  ==========  ============
Reader             Cell Liberty                                       Revision    Date
=================  =================================================  ==========  ============
synthesis          ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell``   0.1.4       4 Nov 2025
layout, views      ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell``   0.1.4       4 Nov 2025
flat timing        ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell``   0.1.4       4 Nov 2025
sign-off           ``$FLOW_HOME/platforms/ihp-sg13g2/lib``            0.1.3       13 Jun 2025
=================  =================================================  ==========  ============

The SRAM files agree in every table. Sign-off takes the two-port macros from
the kit, because the platform has none. For ``RM_IHPSG13_1P_256x64_c2_bm_bist``
it takes the platform's copy, whose ``A_DOUT`` bus has ``max_capacitance``
written as ``"6.4e-14"`` instead of 0.064 pF, and repairs that in its own run
folder. The kit's file is correct.

2. Differences
==============

The headers differ only in date and revision. Units, thresholds, operating
conditions and wire loads are equal, and both files hold the same 84 cells,
arcs and table indices. The differences that reach timing are listed below
for the slow corner. The typical and fast files differ alike.

=====================================  ====================  ==============================
Item                                   Entries that differ   Largest difference
=====================================  ====================  ==============================
pin capacitance range, upper bound     394 of 412            +8.9% median, +65% at most
pin capacitance range, lower bound     377 of 412            -9.3% median, -81% at most
delay tables                           94 of 511             4.2 ps (``sg13g2_a21oi_2``)
transition tables                      94 of 511             15 ps (``sg13g2_a21oi_1``)
setup, hold and removal tables         13 of 177             2.7 ps (``sg13g2_dfrbpq_1``)
nominal pin capacitance                24 of 206             0.22 fF (``sg13g2_sdfrbp_1``)
=====================================  ====================  ==============================

Revision 0.1.3 sets every ``rise_capacitance_range`` and
``fall_capacitance_range`` to the nominal value. Revision 0.1.4 gives them
their characterized spread. The timer loads a net with the upper bound on
late paths and with the lower bound on early ones, so every stage of a setup
path is slower and the capture clock of a hold check is later. The table
changes are confined to ten cells. Footprint names, ``sdf_cond`` syntax and
``sdf_edges`` also differ, which the timer does not read.

3. Effect
=========

The engine's sign-off netlist and parasitics were timed in func mode with
each cell file and the same SDC. The slacks are given below in ns.

==================================  ==========  =========  ==========  =========
Cell Liberty                        Slow setup  Slow hold  Fast setup  Fast hold
==================================  ==========  =========  ==========  =========
kit, 0.1.4                          +0.803      +0.413     +2.221      +0.098
platform, 0.1.3                     +0.953      +0.449     +2.245      +0.124
kit, capacitance ranges removed     +0.953      +0.449
==================================  ==========  =========  ==========  =========

The kit's file without its ranges gives the platform's slacks to the
picosecond, so the ranges account for the whole difference. The worst path
of the kit's file (``u_branch_unit.feedback_free[49]`` to
``branch_metric[49]``) has +1.152 ns with the platform's, 349 ps more.

4. Choice
=========

Every timing run is to read the kit's files: cells of revision 0.1.4 and the
kit's SRAM files, at the slow, typical and fast corners. They are the kit's
current release, synthesis, layout, the engine's views and the flat check
already read them, and their capacitance ranges are the pessimistic side for
both setup and hold. The SRAM file needs no repair. Only the sign-off
configuration changes: a ``[[corner]]`` entry per corner names the kit's cell
file, and each SRAM ``[[macro]]`` names its kit file for each role. With
these entries each corner reads exactly the kit's files, each once. The
engine still meets timing with them, with +0.803 ns setup at the slow corner
and +0.098 ns hold at the fast one.

5. Top Configuration
====================

The ``[[corner]]`` entries went only into the engine's configuration. The
top's named the kit's SRAM files alone, so its sign-off runs up to commit
2578588 read the platform's cell files. This showed on the final layouts,
where the top's worst setup path, the bounded crossing from
``u_input_stage.output_start[2]`` to ``u_reorder_read.block[1]``, had
+0.516 ns in sign-off and +0.281 ns in the flat check on the same
netlist and parasitics. The pin loads along that path read 4 to 13% lower
with the platform's file (16.3 fF against 18.5 fF at ``u_reorder_read._274_/Y``).
The top's configuration now has the same three entries as the engine's, and
its sign-off figures from then on rest on the kit's files.

