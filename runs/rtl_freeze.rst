..
   ===========================================================================
   rtl_freeze.rst -- RTL freeze and the outlines it fixes
   ===========================================================================

===========================
Froe-TCD: RTL Freeze
===========================

1. Freeze
=========

The RTL is frozen at commit abac7db. From that commit on, a change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
given in its commit message.

The last changes before the freeze, each asked for by a test or report, are
listed below.

=========  ============================================  =================================================
Commit     Change                                        Asked for by
=========  ============================================  =================================================
b2ac352    ``mbist_done`` and ``mbist_fail`` drop with   interface 8.4 as settled, checked by the bist run
           the synchronized ``mbist_en``
abac7db    the input stage keeps the longer quiet        the quiet run, which failed with the run starting
           period when BIST ends after a core reset      at edge 48 instead of 71
=========  ============================================  =================================================

At the freeze every bench run passes at both levels (eleven runs, about
1 s together). Coverage is 100% of lines and branches at both levels, with
two exclusions at the top whose reasons stand in its configuration. The
mutant scores are 86.7% (control 100%) at the top and 90% (control 65%) at
the engine. These figures come from the sign-off runs with ``--only
lock,design,bench,coverage,mutants`` on the frozen RTL and the configuration
of commit fdf9c10.

Two changes were made after the freeze, each for a finding on the first
layout (design review, rows F3 and F7), in commit a3f59b2:

=========  ============================================  =================================================
Commit     Change                                        Asked for by
=========  ============================================  =================================================
a3f59b2    the engine's ``sts_busy`` port and its two    finding F3: the port drove nothing at the top
           registers are removed
a3f59b2    the residue's never-taken ``folded >= 6``     finding F7: the folded digit sum is at most 5
           branch and its coverage exclusion removed
=========  ============================================  =================================================

The engine then synthesizes to 19,373 cells with 1,611 flip-flops, and the
top's own logic to 4,170 cells (81,662 for the design), at 8 threads.

2. Outlines
===========

The outlines at the freeze, before the second layout pass, are given
below. The second pass resized them (``runs/layout.rst``, sections 1 and 4):
engine 1320.00 x 827.82 um, die 3065.76 x 1753.92 um. The engine outline is derived
from the synthesized area by the floorplan script (``runs/layout.rst``).

=================  =============  =============  ==============  ==========================
Level              Width (um)     Height (um)    Area (um2)      Utilization, routed
=================  =============  =============  ==============  ==========================
engine die         1350.24        846.72         1,143,275
engine core        1342.56        839.16         1,126,643       51.6% (target 54%)
top die            3132.00        1791.72        5,611,667
=================  =============  =============  ==============  ==========================

The engine's routed utilization is 2.4 points under the 54% target. The
outline was sized for 18% growth of the cell area from the scan netlist
through the clock tree and repair, and the routed engine's cells grew 10%
(272,378 to 299,080 um2). The
next layout pass sizes the outline from the measured growth.

3. Release 1.1
==============

Release 1.0 (commit 64a0833) is the frozen design as handed over. The RTL
was opened once more for release 1.1, for two reasons. Every later change
to the function is to be made on metal and via layers alone, which needs a
revision field that a metal change can set, and release 1.0 timed no scan
capture cycle (design review, rows E1 to E5 and G5). The RTL change is the
one below; spare cells and the capture mode need none.

=========  ============================================  =================================================
Commit     Change                                        Asked for by
=========  ============================================  =================================================
e0c464e    ``REVISION`` register at 0x006, with the      metal-only change readiness (design review,
           metal revision bits from the tie pairs of     row E4)
           the new wrapper ``tcd_metal_revision``
=========  ============================================  =================================================

The engine's RTL is unchanged and synthesizes to the same 19,373 cells with
1,611 flip-flops. The top's own logic synthesizes to 4,187 cells (4,170
before, 12 of them the revision ties and buffers), 81,679 for the design,
at 8 threads. The spare cells, which the layout adds, are counted on a row
of their own and not in these figures: 320 in each engine (1,280 in all)
and 168 at the top. The outlines, pin places and supply taps of release
1.0 stand, apart from the two engine supply pin changes of design review
row G2.
