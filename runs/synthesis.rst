..
   ===========================================================================
   synthesis.rst -- first synthesis, cell counts and the choice of TAPS
   ===========================================================================

===========================================
Froe-TCD Synthesis: Cell Counts and TAPS
===========================================

1. First Synthesis
==================

Both levels were synthesized at 7.5 ns against the slow corner (1.08 V,
125 C) from the full-size RTL with ``TAPS`` = 2, the engine alone and the
top with the engine as a black box (``make synth-engine synth-top``, RTL of
commit b3b9d15). Registers are kept as written, and clock gates are
instantiated. The counts are standard cells without the macros, before scan
and layout. They are compared with the plan's estimates below.

================================  ========  ========  ========
Unit                              Cells     Flops     Plan
================================  ========  ========  ========
engine: branch unit               11,240    608       8,000
engine: ACS unit                  6,138     408       3,500
engine: traceback                 672       124       2,000
engine: control                   474       208       2,400
engine: survivor store, collars   391       177       1,500
engine: sample buffer, collar     203       88        600
engine: own glue                  424       0
**engine**                        19,542    1,613     18,000
top: tentative slicer             949       24        1,500
top: input stage                  697       153       300
top: reorder write and read       749       182       2,500
top: reorder macro wrappers       270       114
top: packet decoder, registers    546       222       2,000
top: window unit                  329       148       1,500
top: BIST controller              258       51        2,000
top: count, synchronizers, rest   428       97        1,200
**top, own logic**                4,226     995       11,000
**design, four engines and top**  82,394              83,000
================================  ========  ========  ========

The branch unit and the ACS unit are larger than planned, because the 32
state-pair cancellations and 64 type metrics are computed in parallel in one
cycle each. The traceback, control and the top's BIST controller, packet
decoder and reorder logic are a fraction of their estimates. The total of
the design comes within 1% of the plan's 83,000.

2. Choice of TAPS
=================

``TAPS`` moves the branch unit, the ACS histories and the slicer. Each
legal value was synthesized in a scratch copy with the same script; nothing
else was changed.

======  ===========  ===========  ============
TAPS    Engine       Top, own     Design
======  ===========  ===========  ============
1       15,653       3,513        66,125
2       19,542       4,226        82,394
3       22,722       4,863        95,751
======  ===========  ===========  ============

``TAPS`` = 2 comes nearest the engine's 18,000 (8.6% over, against 13% under
at 1) and the design's 83,000, so it stays at 2. The top's own logic is far
below 11,000 at every setting (62% under at 2). Its estimate is corrected to
about 4,300 cells: the plan allowed 2,000 cells each for the BIST controller
and the packet decoder, which need a few hundred, and 2,500 for the reorder
logic, which needs about 1,000. Nothing was added or removed to move a count.
