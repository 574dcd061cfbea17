..
   ===========================================================================
   top_signoff.rst -- froe_tcd sign-off of the routed layout
   ===========================================================================

======================================
Froe-TCD Top Layout: Sign-Off Run
======================================

1. Verdict
==========

The whole sign-off of ``signoff/froe_tcd.toml`` on
``build/layout_top/eco.def`` and ``build/layout_top/froe_tcd.gds`` ends OPEN.
The layout is the one with the first ``core_clk`` trunk buffer over the port
(``runs/top_route.rst``, section 2).
Twenty-nine checks pass, and the only open check is ``levels``, because the
engine's own run is open on its control-logic mutant score, which is listed
at the engine's level. The main figures are given below.

=====================================  ==========================  ===========
Figure                                 Value                       Limit
=====================================  ==========================  ===========
worst setup slack (func, slow)         +0.532 ns                   0
worst hold slack (func, fast)          +0.139 ns                   0
mean register arrival, slow            1.842 ns
clock skew, top registers              0.159 ns
port skew                              0.050 ns                    0.5 ns
clock slew at typical                  59 ps                       150 ps
IR drop, VDD                           0.486% (5.83 mV)            1.0%
IR drop, VSS                           0.825% (9.90 mV)            1.0%
router violations                      0                           0
DRC markers, 862 rules                 0                           0
LVS faults                             0                           0
antenna violations                     0                           0
power at the workload, engines in      79.9 mW
outline                                3132.00 x 1791.72 um
die area                               5.612 mm2
top cells, area                        7,006, 115,267 um2
=====================================  ==========================  ===========

Setup and hold slack at every mode and corner is listed below. Each cell
gives setup and then hold slack in ns.

=======  =================  =================  =================
Mode     slow               typ                fast
=======  =================  =================  =================
func     +0.532 / +0.423    +2.362 / +0.249    +2.918 / +0.139
shift    +0.532 / +0.423    +3.183 / +0.249    +4.739 / +0.139
bist     +0.532 / +0.423    +2.362 / +0.249    +2.918 / +0.139
=======  =================  =================  =================

The worst setup path is the bounded crossing from ``u_input_stage.output_start``
into ``u_reorder_read.block``, and the worst hold path runs from
``u_reorder_read.index`` to the port B address of ``u_reorder_ram0``. The engines are timed by their views, and each counts
with the 17.6 mW of its own run in power and IR drop. The figures are
recorded in ``runs/signoff.csv``.

2. Configuration
================

``signoff/froe_tcd.toml`` now names the synthesized netlist, the final DEF
and the GDS, and the kit's technology and cell LEF under ``[platform]``, as
the engine's does. The supplies are fed at the ten TopMetal2 taps of each
rail. The engine's ``[[macro]]`` gives its GDS and the report of its whole
run, so DRC and LVS take it as a checked black box.

The first whole run also failed ``crossings`` on 229 unlisted crossings in
functional and BIST mode. Three entries now cover them, each with its reason:

- ``synchroniser`` for the run flags, the decision valid, the tag fault and
  the Gray-coded receive count;
- ``qualified`` for ``R0`` and the run parity, held by the core side and taken
  by the read side only behind its synchronized run flag;
- ``other`` for the reorder macros' port B data into their BIST rows, which
  only the gated BIST clock loads while BIST holds port B on that clock.

The last is taken on its reason and is not verified by sign-off.

3. Runs
=======

Five whole runs were made. The failing checks of each, and the fix, are
listed below.

=====  =====================================  ==============================================
Run    Failed                                 Fix
=====  =====================================  ==============================================
1      crossings, drc, lvs, levels, record,   crossing entries, engine run on its current
       mutants                                GDS, ``--record``
2      mutants, levels                        new synthesis and layout of the changed top
                                              RTL, engine run repeated
3      drc (3 markers of M2.b)                pin pair patches in ``eco.tcl``
4      none, levels open                      first trunk buffer over the ``core_clk`` port,
                                              for the trunk check
5      none, levels open
=====  =====================================  ==============================================

The mutant score met its bars in every run (90% in the first, 86.7% in the
last, control 100%).
The check failed on a pending row for it that no longer applied and has
since been removed. In run 2 the engine's run said FAIL on a row of the
same kind, and ``rtl/top/tcd_input_stage.sv`` changed while the run went on.

**Engine GDS.** In run 1 the engine's cells were checked flat, and the kit
SRAMs inside it gave 8,192 off-grid markers (``metal1_pin_Offgrid``), while
LVS stopped at the engine. The engine's GDS had been streamed again when a
change of ``tools/tools.mk`` made the content stamps redo the engine's
stages, so its whole run no longer named that file. The stages gave the same
``eco.def`` and the same views byte for byte, and the new GDS holds the same
shapes as the old one on all 36 layers (flat XOR of ``tcd_engine``, empty);
only its time stamps differ. The engine's whole run was repeated on it into
``build/signoff/froe_tcd.engine`` (OPEN, mutants only), and the top names
that report.

**Notch at the reorder macros.** Run 3 found three M2.b markers on the east
edge of the reorder macros, each where the router had joined an
``A_BIST_DIN`` pin to the ``B_BIST_DIN`` pin 0.25 um above it on the same net:

::

   rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
       at (1633.77, 587.35), (1633.77, 1204.37), (1633.75, 1222.03)

The macro's LEF shows each pin as a 0.26 um square at the edge and leaves
the next 0.26 um open, while its GDS runs the pin's metal on through that
band. The router's wire ended 0.01 um inside the band, which left a notch of
0.18 um against the neighbouring pin that only the GDS shows. ``eco.tcl``
now fills the gap between every such same-net pair, into the band up to the
spacing rule from the LEF's obstructions (30 pairs). A window check of M2.b
on the macro edges found the three markers in the old GDS and none in the
new one.

=====================================  ==============  ==============  ==============
Figure                                 Run 3           Run 4           Run 5
=====================================  ==============  ==============  ==============
DRC markers                            3               0               0
router violations                      0               0               0
worst setup slack (func, slow)         +0.462 ns       +0.462 ns       +0.532 ns
worst hold slack (func, fast)          +0.143 ns       +0.143 ns       +0.139 ns
=====================================  ==============  ==============  ==============

Run 5 is of the layout made again after the first trunk buffer was moved.
The trunk's delay to the engine pins changed by 2 ps in the flow's
extraction. The setup gain of 70 ps, the hold loss of 4 ps and the lower
register skew have not been traced to a cause.

4. Open and Unchecked
=====================

- ``levels`` stays open while the engine's control-logic mutant score (65%,
  at least 70) is listed at its level.
- The engine's report lies in ``build/signoff/froe_tcd.engine``; the
  engine's own folder still holds the run on the earlier stream of its GDS.
- DRC ran without the density rules. The reorder macros and the SRAMs inside
  the engines are black boxes in DRC and LVS.
- The flat insertion and skew across both levels are left to the flat
  analysis; the estimate of ``runs/top_route.rst`` is 2.00 ns and 0.386 ns.
