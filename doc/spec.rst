..
   ===========================================================================
   spec.rst -- Froe-TCD design specification
   ===========================================================================

=====================================
Froe-TCD Trellis Decoder: Design Plan
=====================================

1. Design
=========

Froe-TCD is the trellis decoder of a 1000BASE-T receiver. Equalized 4D
symbols (four 8-bit samples) arrive from the FFE on the core clock. They are
cut into overlapping blocks, and each block is decoded by one of four
identical engines. An engine is an 8-state Viterbi decoder with per-survivor
decision feedback of ``TAPS`` postcursor taps on each pair. The decisions are
put back in order on the receive clock and leave for the PCS at one symbol per
cycle, at a fixed latency, because the chip timestamps frames for PTP.

The design has two levels. The top level ``froe_tcd`` holds the input stage,
window unit, tentative slicer, packet decoder and registers, memory BIST
controller, reorder buffer and output stage. The engine ``tcd_engine`` is a
hardened partition placed four times (``u_engine0`` to ``u_engine3``) from
one source, with no parameter override. The sizing parameter ``TAPS`` is set
in the package ``tcd_pkg``, which both levels read. It is 2 in this design
and may lie between 1 and 3.

The units are listed in the next table. The cell counts are the plan's
estimates and are replaced by the figures of the first synthesis in the run
records.

========  ========================  ==========================================  ======
Level     Unit                      Function                                    Cells
========  ========================  ==========================================  ======
top       input stage               registers ``ffe_*``, gap detection, stamp   300
top       window unit               block cutting, engine strobes, seeds        1,500
top       tentative slicer          PAM5 slicer with feedback on own decisions  1,500
top       packet decoder            ``cfg_`` links, registers, status           2,000
top       memory BIST controller    March C- on all 14 macros                   2,000
top       reorder buffer            two 256x16 two-port macros, read side       2,500
top       resets, output, gates     synchronizers, output stage, clock gates    1,200
engine    sample buffer             256x32 two-port macro, two windows          600
engine    branch unit               feedback cancellation, slicing, metrics     8,000
engine    ACS unit                  add-compare-select, histories               3,500
engine    survivor store            two 256x64 macros, port sharing             1,500
engine    traceback                 best state, state recursion, output         2,000
engine    control, BIST collars     block sequencing, BIST compare              2,400
========  ========================  ==========================================  ======

The top has about 11,000 cells of its own and each engine about 18,000, so
the design totals about 83,000 placed cells and 14 SRAM macros.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The design has two clocks, which are asynchronous to each other.

===========  ==============  ===================  ========================================
Clock        Period          In shift, capture    Clocks
===========  ==============  ===================  ========================================
core_clk     7.5 or 6.5 ns   40 ns                everything but the items below
rx_clk       8.0 ns          40 ns                reorder read side, count, output stage
===========  ==============  ===================  ========================================

The core clock is the PHY's 2 GHz synthesizer divided by 15 (7.5 ns) or by
13 (6.5 ns). Software writes the divider in use to the CLOCK register
(interface specification, section 8.7), and each run takes it with its
first sample. The input stage derives its gap rule and its time base
measurement from it (section 4.2); everything else counts the same core
edges at both dividers. The timing of release 2.0 is closed at 6.5 ns,
which also covers 7.5 ns; releases 1.0 to 1.3 were closed at 7.5 ns.
The receive clock runs at the symbol rate of 125 MBd. Every macro
``BIST_CLK`` is ``core_clk`` through a clock gate that opens only while
BIST runs.

2.2 Resets
----------

``core_rst_n`` and ``rx_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. The engines
take the top's synchronized core reset. What each reset alone does is given
in the interface specification, section 6.

The release of the core reset into the engines' registers is timed at both
levels, with no exception on the engine pin. The engine constrains its
``core_rst_n`` port as a synchronous input of ``core_clk``, with half the
period left to the top, and its own sign-off times the recovery and removal
of every register behind it. The engine's timing view carries these checks
as setup and hold arcs of the pin, so the top's sign-off times the path from
its synchronizer to each engine pin against them. Arcs in the view were
chosen over a synchronizer stage inside the engine because they add no
cycle to the reset and leave the engine's cycle behaviour and its testbench
as they were. In shift and capture the top's reset bypass drives the pin
from the ``core_rst_n`` port, which the top bounds as an asynchronous input
and which the tester holds high through every capture cycle.

From release 2.0 each engine's ``core_rst_n`` pin is driven by a stage of
its own beside the engine. The stage is one flip-flop, cleared by the top's
synchronized core reset and set at the first core edge after its release,
so an engine is released one core edge after the top's registers and the
assertion still reaches it at once. The path to the engine pin is then
short enough for the half period that the engine leaves the top. No engine
can act in that edge, because every run waits at least 64 core edges after
a core reset (section 4.2) and the BIST controller waits 24 cycles before
it raises ``bist_mode``. In shift and capture a mux bypasses the stage, as
it does the synchronizer.

2.3 Modes
---------

The static settings of each mode are listed below.

=======  =============  ===========  ============  ======================================
Mode     ``test_mode``  ``scan_en``  ``mbist_en``  Clocks
=======  =============  ===========  ============  ======================================
func     0              0            0             ``core_clk`` 6.5 ns, ``rx_clk`` 8.0 ns
shift    1              1            0             both 40 ns
bist     0              0            1             ``core_clk`` 6.5 ns, ``rx_clk`` 8.0 ns
capture  1              0            0             both 40 ns
=======  =============  ===========  ============  ======================================

The settings are those of the top's ports. From release 1.3 each engine
registers its ``mbist_en`` pin in one flip-flop and every use takes that
copy, so the engine's own constraints hold the pin in no mode and time it
as a ``core_clk`` input, with 60% of the period left to the top. From
release 2.0 the pin is driven by a register stage at the spine (section 6),
and the top times the path from that register to each engine pin through
the engine's timing view.

Capture times the functional paths as the tester captures them, with the
clock gates open and the resets taken from the ports through the bypass.
The tester holds both resets high and pulses ``core_clk`` and ``rx_clk`` in
separate capture cycles, at least one core period apart.

3. Decoding
===========

3.1 Symbols and samples
-----------------------

A PAM5 level ``x`` is one of -2, -1, 0, +1, +2. A sample is an 8-bit two's
complement number in which a level is ``32 * x``. Decisions are 3-bit two's
complement levels. In every 12-bit decision word, pair A is in bits 2:0,
pair B in 5:3, pair C in 8:6 and pair D in 11:9.

The 1D subsets are A = {-1, +1} and B = {-2, 0, +2}. The eight 4D subsets are
unions of two 4D types, each a sequence of 1D subsets for pairs A to D. Type
0 is listed first.

=======  ========  ========
Subset   Type 0    Type 1
=======  ========  ========
D0       AAAA      BBBB
D1       AAAB      BBBA
D2       AABB      BBAA
D3       AABA      BBAB
D4       ABBA      BAAB
D5       ABBB      BAAA
D6       ABAB      BABA
D7       ABAA      BABB
=======  ========  ========

3.2 Trellis
-----------

The code has eight states, ``s = 4*c2 + 2*c1 + c0``. A branch out of state
``s`` carries two data bits ``u7`` and ``u6``. It leads to state

    ``s' = 4*(u7 xor c1) + 2*(u6 xor c0) + c2``

and its symbol lies in subset ``D(4*u7 + 2*u6 + c0)``. Even states therefore
send even subsets and odd states odd ones.

Every state ``s'`` has four predecessors. Predecessor index ``c`` (0 to 3)
names predecessor ``p = 4*s'[0] + c``. The branch from ``p`` has
``u7 = s'[2] xor c[1]`` and ``u6 = s'[1] xor c[0]``. The stimulus is encoded
with the same rule, from random data bits, a random type and a random point
in each 1D subset.

3.3 Feedback and branch metrics
-------------------------------

Each state keeps a feedback history: its survivor's last ``TAPS`` decisions
on each pair, ``h[s][p][k]`` for delay ``k`` = 1 to ``TAPS``. The taps
``t[p][k]`` are 8-bit two's complement numbers, in sample units per level.

For symbol ``y`` and state ``s``, each pair's feedback-free sample is

    ``z[s][p] = y[p] - sum over k of t[p][k] * h[s][p][k]``

computed exactly (12 bits hold it at ``TAPS`` = 3). It is sliced into both
1D subsets:

==========  =============================================  =================
Subset      Decision                                       Ties
==========  =============================================  =================
A           +1 if ``z >= 0``, else -1                      0 goes to +1
B           +2 if ``z > 32``, -2 if ``z < -32``, else 0     +-32 go to 0
==========  =============================================  =================

The 1D metric of a decision ``d`` is ``m = min(|z - 32*d|, 63) >> 1``, from 0
to 31. The metric of a 4D type is the sum of its four 1D metrics, from 0 to
124. The metric of a branch is the smaller of its subset's two type metrics,
and the branch's decisions are those of that type; on a tie, type 0 wins.

3.4 Add, compare, select
------------------------

Path metrics are 10-bit numbers in modulo arithmetic. Metric ``a`` is smaller
than ``b`` when bit 9 of ``(a - b) mod 1024`` is set. Section 5.4 shows that
all metrics compared at one time lie within a span of 512, so this order is
exact.

For each state ``s'`` the four candidates are ``pm[p] + bm[p, s']`` for
``c`` = 0 to 3. The survivor is the smallest candidate; on a tie the lowest
``c`` wins. The new path metric is that candidate, and the new history is the
predecessor's history shifted by one delay, with the branch's decisions at
delay 1. The survivor entry of ``s'`` for this symbol is 16 bits:

=======  =============================================
Bits     Content
=======  =============================================
1:0      predecessor index ``c``
13:2     decisions of the surviving branch (12 bits)
15:14    zero
=======  =============================================

States 0 to 3 fill bits 63:0 of survivor macro 0 (state ``n`` in bits
``16n+15 : 16n``), and states 4 to 7 the same bits of macro 1.

3.5 Block start and traceback
-----------------------------

A block starts with every path metric at 0 and every state's history equal
to the seed from the tentative slicer. After the block's last symbol the
traceback starts at the state with the smallest path metric, the lowest
index on a tie. Going back from symbol ``i`` at state ``s``, the entry of
``s`` gives that symbol's decisions and the predecessor index, and the
previous state is ``4*s[0] + c``. The tail's ``T`` symbols are traced
without output. The 96 decided symbols are then given in reverse order, from
the block's last decided symbol to its first.

3.6 Tentative slicer
--------------------

The tentative slicer decides each pair alone, with its own last ``TAPS``
decisions as history:

    ``u = y[p] - sum over k of t[p][k] * x[p][n-k]``,
    ``x[p][n] = clamp(floor((u + 16) / 32), -2, +2)``

History before the first sample of a run is zero. The seed of a block is
the slicer's decisions for the ``TAPS`` samples before the block's first
sample. In ``win_seed``, bits ``12*(k-1) + 3*p + 2 : 12*(k-1) + 3*p`` hold
pair ``p``'s decision ``k`` samples back.

4. Data Flow
============

4.1 Runs
--------

A run is an unbroken stream of samples decoded at a fixed latency. Samples are
numbered from 0 at the first sample of the run. The run ends at a gap in the
input, a restart command, a core reset or the start of BIST. The next run
starts with the first sample after a quiet period (16 cycles after a gap or a
restart command, 64 cycles after a core reset is released, and 16 cycles after
``mbist_en`` falls), once the gap window has closed (section 4.2). The
interface specification gives the exact cycles. At every run end the window
unit takes ``ctl_enable`` low, and each engine drops its buffered windows,
forward pass and traceback at once, so a new run never meets work of the old
one.

4.2 Input and gaps
------------------

The FFE is fed from the receive clock, so samples arrive at exactly one per
``rx_clk`` period on average, and ``ffe_valid`` is low in the core cycles
that carry no sample. How often that happens depends on the divider, as the
next table shows. The clocks' tolerance below is ±100 ppm of each clock's
nominal frequency (interface specification, section 3).

=======  ========  ===================  ==========  =================  ======
Divider  core_clk  16 core periods      Low cycles  Legal low spacing  Span G
=======  ========  ===================  ==========  =================  ======
15       7.5 ns    15 receive, 120 ns   1 in 16     15 or 16 edges     11
13       6.5 ns    13 receive, 104 ns   3 in 16     5 or 6 edges       4
=======  ========  ===================  ==========  =================  ======

During a run, a low cycle at most ``G`` cycles after the low cycle before it
is a gap: a sample was lost, the run ends and the error is reported. The
spacing of 15 or 16 edges at divider 15 becomes 17 at the clocks' tolerance.
At divider 13 the spacing is 5 or 6 at every phase and tolerance, because a
core edge that follows an empty period lies 0 to 1.5 ns before a receive
edge, and the phase then advances by 1.5 ns a core period until the next
empty period, 5 or 6 periods later. A lost sample adds a low cycle at most 8
edges (divider 15) or 3 edges (divider 13) from the nearest legal one, so
``G`` must be at least 8 or 3 to see it, and it must stay under the shortest
legal spacing, 15 or 5. The values 11 and 4 meet both bounds.

The bound needs the legal low next to a lost one inside the window, also
where that legal low came just before the run. Every low cycle therefore
loads the window, in a run or out of one, and a run starts only at an edge
more than ``G`` edges after the last low. A run's first low then lies more
than ``G`` edges after every earlier low and never completes a gap, and the
legal low within 8 or 3 edges of a sample lost in the run is a low of the
same run. A low before the run's first sample, legal or from a sample lost
in the quiet period, only delays the start until the window closes, 12 edges
after the low at divider 15. At divider 13 a run can therefore start only at
the fifth edge of a spacing of 6, which comes at least once in 16 edges.

The first low cycle of a run also fixes the phase of the clocks for the
run's time base (section 4.6). That low is a legal one whenever the time
base is used. At divider 13 it is always the legal low at the edge after the
run's first sample, because the run can only start at the fifth edge of a
spacing of 6. At divider 15 it comes at least 13 edges after the last low
before the run, so the next legal low follows a lost sample's low within 4
edges (17 - 13), and that gap ends the run before the stamp step. With
``ffe_valid`` low at edge ``L`` in a legal stream, no receive edge fell
between core edges ``L - 4`` and ``L - 3`` (section 3 of the interface
specification), so edge ``L - 3`` lies less than the difference of the
periods before a receive edge: 0 to 0.5 ns at divider 15 and 0 to 1.5 ns at
divider 13. The count synchronizer's first stage takes its sample ``k`` core
periods after edge ``L - 3``. That sample must lie at least 2.5 ns from
every receive edge over the whole range of phases, so that the Gray count
has settled and reads as one value. The choice for each divider is given
below.

=======  ==================  ================  ===========  =============  ==================
Divider  Sample edge         ``k``, time       After edge   Before next    Stamp, start, flag
=======  ==================  ================  ===========  =============  ==================
15       ``L + 5``           8, 60 ns          3.5 to 4 ns  4 to 4.5 ns    steps 8, 9, 10
13       ``L - 1``           2, 13 ns          3.5 to 5 ns  3 to 4.5 ns    steps 2, 3, 4
=======  ==================  ================  ===========  =============  ==================

Edge ``L - 3 + k`` lies ``7.5k`` or ``6.5k`` ns after the receive edge
that follows edge ``L - 3``, modulo 8 ns and less the phase above. At
divider 15 this offset moves by 0.5 ns a period, and ``k`` = 7 and 8 both
keep 3.5 ns clear. The earlier releases' 8 is kept. At divider 13, 16 core
periods equal 13 receive periods, so the 16 values of ``k`` give offsets
0.5 ns apart. Only ``k`` = 2 and 13 keep 3 ns clear on both sides, and 2 is
taken because it ends the measurement 11 cycles sooner. Edge ``L - 1``
comes before the low is seen, which works because the decoded count reaches
the stamp four edges after the synchronizer's sample, at step 2.

Step ``s`` is taken at edge ``L + 1 + s``. The synchronizer's output is
registered once more and then decoded into a register, so the stamp at
step 8 (step 2 at divider 13) takes the count four edges after the sample
edge.

In both cases the sample edge is the first core edge after the receive edge
whose count ``N`` it takes. The FFE's toggle for the sample taken at that
receive edge is seen at the same core edge, so that sample transfers three
edges later, one edge before the decoded ``N`` arrives, and ``m`` counts the
samples transferred before it. At the stamp step the input stage takes
``N``, adds the constant part ``W + R`` and takes ``m`` from its sample
index, which has not yet counted that sample. The start step
subtracts ``m`` one edge later and wraps the result into the count's range.
``N`` and ``m`` therefore have the same relation at both dividers, and
``R0 = N - m + W + R`` with the same ``R`` gives the latency of 544 receive
cycles at both, with no spread. ``R0`` keeps the value of release 1.3 in
every run. The run flag rises one step after the start step, at edge
``L + 11`` at divider 15 and ``L + 5`` at 13, one core edge later than in
release 1.3.

Every other constant of the input stage keeps its value at both dividers,
for the reasons given below.

==========================  ===============  ===============================================
Constant                    Value            Reason
==========================  ===============  ===============================================
quiet after a core reset    64 core edges    The count restarts through its reset
                                             synchronizer on ``rx_clk`` and must be seen to
                                             advance before the first stamp. It first
                                             advances at the third receive edge after the
                                             release, and the input stage sees the advance
                                             within six more core edges, 69 ns (about 9
                                             receive periods) after the release at the
                                             latest. 64 edges are 60 receive periods at
                                             divider 15 and 52 at 13.
quiet after a gap or a      16 core edges    The engines need ``ctl_enable`` low for 4
restart                                      cycles, and the read side must see the run flag
                                             low at two receive edges. The flag stays low
                                             for at least 20 core periods, 130 ns at 13.
quiet after ``mbist_en``    16 core edges    Every copy of the BIST mode is low by edge
falls                                        ``b + 5``, ``b`` being the first edge with
                                             ``mbist_en`` low (section 6), and the next
                                             run's first block reaches an engine at
                                             ``b + 19`` or later.
maturity window             256 to 32,639    Counted in receive cycles past ``R0``, not in
                            receive cycles   core edges. The compare is registered and the
                                             count trails by one more edge, so the flag
                                             rises two core edges later than in release
                                             1.3. The read side's rule before maturity
                                             holds for half the count span past ``R0``.
==========================  ===============  ===============================================

4.3 Blocks and windows
----------------------

Block ``k`` of a run covers samples ``96k`` to ``96k + W + 95 + T``: a
warm-up of ``W`` samples, 96 decided samples and a tail of ``T``. Its block
length is ``L = W + 96 + T``. The first ``W`` samples of a run are warm-up
only and are never decided. ``W`` and ``T`` lie between 0 and 16, reset to
16, and take effect when a run starts. Each engine keeps them with each half
of its sample buffer and copies ``T`` into its traceback.

Block ``k`` goes to engine ``k mod 4``. A sample ``s`` belongs to block
``floor(s/96)`` and, when ``s mod 96 < W + T`` and ``s >= 96``, also to the
block before. The sample bus and the seed are broadcast. Each engine has its
own ``win_valid`` and ``win_first``, because one sample is a warm-up sample
of one block and a decided sample of the previous one.

From release 2.0 the broadcast reaches each engine from registers of its
own. The window unit keeps ``win_data``, ``win_seed``, ``ctl_taps``,
``ctl_warmup`` and ``ctl_tail`` once per engine, and the input stage keeps
``ctl_enable`` once per engine. Each copy is loaded at the same edge and
from the same value as the single register of release 1.3, so every engine
sees the same values in the same cycles. The copies are placed beside their
engine, so that the top's part of each path stays inside the 40% of the
period that the engine's constraints leave it.

4.4 Taps
--------

Taps are written into shadow registers and committed by one command, which
copies all ``4*TAPS`` of them at once into the pending set. The window unit
hands the pending set to ``ctl_taps`` at each block start, and the engine
latches ``ctl_taps`` at its ``win_first``. The tentative slicer keeps its own
copy of the taps, loaded from the pending set at the same block start edge,
and slices a block's first sample with the pending set directly.

The slicer also keeps its own copies of ``sample_valid``, ``sample_first``
and the window unit's flag for block position zero, one set per pair, so
that the history enable and the tap select stay beside the pairs. Each copy
is loaded at every edge from its original's next-state value: the input
stage's ``take`` and ``run_start``, and the window unit's ``next_zero``, the
next value of ``position == 0``. The copies therefore equal the originals at
every edge, and the slicer sees a block start in exactly the cycles in which
the window unit does.

Block ``k`` then gets its taps as follows. Let its first sample transfer at
edge ``s``. The window unit and the slicer see the block start in the cycle
after edge ``s + 1``, in which the slicer uses the pending set as it stands.
At edge ``s + 2`` both ``ctl_taps`` and the slicer's copy take that same
set, and neither changes until block ``k + 1`` starts. Every later sample of
block ``k``, up to its 96th, is therefore sliced with the set of its first
sample, and the engine that takes ``win_first`` at edge ``s + 3`` latches
the same set.

A commit whose second word transfers at edge ``c`` changes the pending set
at edge ``c + 5``. Block ``k`` takes the new set if ``c + 5`` is no later
than ``s + 1`` and keeps the old one otherwise, for all of its samples. A
change after edge ``s + 1`` reaches the slicer and the engines only at the
start of block ``k + 1``. A block therefore never mixes taps, however the
words arrive, and the slicer and the engine use the same set for it. The
exact cycle rule is in the interface specification.

At ``W = 0`` the block's first sample is decided, and its feedback comes
straight from the seed, so the seed must be exactly the slicer's decisions
for the ``TAPS`` samples before the block's first sample (section 3.6). The
window unit takes it into ``win_seed`` at edge ``s + 2`` from the slicer's
history, which then holds the decisions of samples ``96k - TAPS`` to
``96k - 1``. Those samples belong to block ``k - 1`` and were sliced with
its set. The history moves only with the slicer's copy of ``sample_valid``,
so low cycles between those samples leave it as it is, and the copy of
``sample_first`` gives a run's first block its zero seed.

4.5 Engine
----------

The engine writes a block's samples into one half of its sample buffer,
chosen by address bit 7, and starts its forward pass with the first sample,
reading one symbol every three cycles. Samples are written at 1.07 cycles
each at divider 15 and 1.23 at divider 13, so reads never overtake them, and
a block of length ``L`` holds the forward pass for ``3L + 3`` cycles at both
dividers. The recursion has three register stages:

1. feedback cancellation, ``z[s][p]`` for all 32 state-pair combinations;
2. 1D slicing and the metrics and decisions of the 32 branches;
3. add, compare and select, new path metrics and histories, and the
   survivor word.

Stage 3 of one symbol feeds stage 1 of the next, so the loop closes in three
cycles with one symbol in flight. No multicycle path is used.

Each symbol's 128-bit survivor word is written into both survivor macros at
address ``{half, i}``, where ``i`` is the symbol's place in the block. The
macros are single port. The forward pass writes in one cycle of three and has
priority, and the traceback reads in the others. Read addresses do not depend
on read data, so reads are pipelined, and the read data are registered at the
macro edge before the state selection.

The words of the ``W`` warm-up symbols (``i < W``) are never read, because
every traceback ends at ``i = W``. Symbol ``i`` is written at cycle
``f + 5 + 3i`` at both dividers, so the warm-up writes fall in cycles
``f + 5`` to ``f + 2 + 3W``, at most 16 of them in a block. In those cycles
the forward pass keeps its slot and the traceback waits as before, but
neither survivor macro is selected. The store takes the condition
``i >= W`` with each write, where ``W`` is the value that the engine
registered for the block's half at its ``win_first``. A block at ``W = 16``
and ``T = 16`` thus writes 112 of its 128 words.

The registers that drive the macros' function ports, which are the survivor
store's select, write, read and address and the sample buffer's write and
read strobes and addresses, have no reset. A reset that cleared them between
two clock edges could move a macro pin inside the setup and hold window of
the access at the edge just taken, and such a write leaves its word
undefined. Each strobe is gated by ``run`` instead, which the core reset
clears, so the strobes fall at the first edge after the reset reaches
``run`` and an access that had started completes as it was set up.

Every traceback starts at the same cycle, 387 edges after the edge that
takes the block's ``win_first``, whatever ``W`` and ``T`` are. That is the
start that the longest block (``W = T = 16``) has right after its last
survivor word. The best state is found as the forward pass ends, while the
final metrics stand, and the reads then wait ``3 x (32 - W - T)`` cycles. A
short block therefore gives its decisions no sooner than a long one, which
keeps every reorder slot from being rewritten before it is read (section
5.5) at both dividers. The engine still takes its next block as soon as the
forward pass ends, which may be before the traceback starts.

4.6 Reorder buffer and stamps
-----------------------------

The reorder buffer has two 256x16 two-port macros. Macro ``k mod 2`` holds
block ``k``, in slot ``floor(k/2) mod 2`` (addresses ``128*slot`` to
``128*slot + 95``), since neighbouring engines' output overlaps in time. A
word holds the 12 decision bits in bits 11:0 and a tag in bits 15:12, which
is ``{run parity, k mod 8}``. Port A is written on ``core_clk`` and port B
is read on ``rx_clk``.

A free-running 16-bit ``rx_clk`` cycle count is Gray coded and synchronized
into ``core_clk``. It counts from 128 to 65,407 and wraps, a span of 65,280
cycles, which is a whole number of eight-block periods (768 cycles), so block
positions and the read side's rejoin survive the wrap and the Gray code still
changes in one bit there. It is cleared only by ``core_rst_n``, through a reset
synchronizer on ``rx_clk``, and never by ``rx_rst_n``. The input stage stamps
nothing until it has seen the synchronized count advance after reset.

The run's time base is measured once, away from any count transition. The
first low ``ffe_valid`` cycle of a run marks the phase at which a core edge
falls just before a receive edge. The count is sampled at a core edge that
falls at least 3.0 ns clear of every receive edge, eight cycles later at
divider 15 and two at divider 13 (section 4.2), so the synchronized count
``N`` and the number of samples ``m`` taken before that cycle are read
without ambiguity.
Sample ``s`` of the run then has the receive time ``N - m + s``, and the
run's output start is

    ``R0 = N - m + W + R``

in receive cycles, where ``R`` is the design constant of section 5.3. Later
blocks need no measurement: block ``k`` starts its output at ``R0 + 96k``,
which is exact because the input is one sample per receive period and a gap
ends the run. ``R0`` and the run parity travel to the read side as held data,
with a synchronized run flag that rises one core edge after ``R0`` is
written. The core side holds both while the flag is high.

The read side takes ``R0`` into its own register (``held_start``) at every
``rx_clk`` edge while its synchronized flag is low, and holds it while the
flag is high. The seek (distance to ``R0``, wrap, phase and block start
compare) works from that register, so it is a path of one receive period on
``rx_clk`` and the crossing ends at ``held_start``. The path from ``R0``
into ``held_start`` is bounded to 6.5 ns, one core period at divider 13.

With that bound the value held is the settled ``R0``. It is written at the
core edge before the one at which the flag rises, so it has reached
``held_start`` by the flag's edge. The synchronizer's first stage takes the
flag at a receive edge after that, and the synchronized flag rises one
receive period later, at the edge at which ``held_start`` loads for the
last time. ``R0`` has then been unchanged for at least a core period plus a
receive period, and settled at ``held_start`` for at least a receive period.
In the cycle in which the flag is first seen high, the seek therefore uses
the same ``R0`` as in release 1.3, and no receive cycle is added to the
run's first output or to a rejoin. A new run writes ``R0`` at least 19 core
periods after the previous run's flag fell (section 4.2), when the read
side's flag has long been low, so ``held_start`` never follows a change
while the flag is high.

The read side reads one entry every ``rx_clk`` cycle, from ``R0`` on, and
checks each word's tag. A wrong tag ends the run's output and is reported.
After an ``rx_rst_n`` alone it rejoins at the first block whose first
decision the PCS takes at ``rx_clk`` edge ``e + 8`` or later, ``e`` being
the first ``rx_clk`` edge with ``rx_rst_n`` high, with exactly the latency
that it had before.

5. Throughput and Latency
=========================

The forward pass and the traceback are paced by ``core_clk`` alone, so every
engine cycle count below is the same at both dividers. Edge ``f`` is the
engine edge that takes a block's ``win_first``. One engine's blocks arrive
384 samples apart, which is a fixed time, 3072 ns, and so a different number
of core cycles at each divider.

5.1 Throughput
--------------

The engine budget for the longest block, ``W = T = 16``, is derived below.

================================================  =====================  =====================
Item                                              Divider 15, 7.5 ns     Divider 13, 6.5 ns
================================================  =====================  =====================
forward pass, 128 symbols at 3 cycles, 3 to fill  387 cycles, 2902.5 ns  387 cycles, 2515.5 ns
one engine's arrival period, 3072 ns              409.6 cycles           472.6 cycles
engine margin                                     22.6 cycles, 5.5%      85.6 cycles, 18.1%
decision rate of four engines                     132.3 MBd              152.7 MBd
================================================  =====================  =====================

Both rates exceed the 125 MBd of the input. A forward pass therefore always
ends before the same engine's next ``win_first``, and the sample buffer half
that it reads is not rewritten until the block after next.

5.2 Survivor port sharing
-------------------------

The traceback of block ``k`` starts at edge ``f + 387``, whatever ``W`` and
``T`` are, and reads ``T + 96`` words, at most 112, from the block's last
symbol down. It reads one word a
cycle until the engine's next block, which arrives 409 or 410 cycles after
``f`` at divider 15 and 472 or 473 at divider 13, writes its first survivor
word five cycles after its own ``win_first``. From then on the traceback
reads two words in three cycles beside that forward pass. The worst case,
``T = 16`` with the next block at the earlier of its two cycles, is derived
below.

=================================================  ==================  ==================
Item                                               Divider 15          Divider 13
=================================================  ==================  ==================
first read                                         cycle ``f + 387``   cycle ``f + 387``
next block's first survivor write                  cycle ``f + 414``   cycle ``f + 477``
words at full rate                                 27                  90
words at two in three                              85                  22
last read                                          cycle ``f + 541``   cycle ``f + 509``
read pipeline, output and reorder write            7 edges             7 edges
last decision written into the reorder macro       edge ``f + 548``    edge ``f + 516``
=================================================  ==================  ==================

The last read comes at ``f + 517 + floor(1.5 T)`` at divider 15 and at
``f + 485 + ceil(1.5 T)`` at divider 13. The traceback ends before the next
traceback starts at ``f + 796`` (``f + 859``) and long before block ``k + 8``
starts in the same half at ``f + 819`` (``f + 945``). One engine's decisions
leave between edges ``f + 391`` and ``f + 545`` (``f + 513``), and the
engine that shares its reorder macro takes block ``k + 2`` 204.8 cycles
later (236.3 at divider 13), so two engines never write one macro in the
same cycle.

5.3 Latency
-----------

Latency is counted in whole receive cycles, from the cycle in which the FFE
takes a sample from its ``rx_clk``-timed source to the cycle in which its
decision is on ``pcs_data``. The worst sample is a block's first decided
sample, since it is traced last. Because every traceback starts at the same
cycle, its decision is written latest at ``T = 16``, and it is read earliest
at ``W = 0``, where it is the block's first sample. That case is derived
below, with times from the receive edge at which the FFE takes the sample.

=================================================  ==================  ==================
Item                                               Divider 15          Divider 13
=================================================  ==================  ==================
FFE hand-off, input register, input stage and      6 to 7 cycles,      6 to 7 cycles,
window unit, to the engine's edge ``f``            at most 52.5 ns     at most 45.5 ns
last decision written (section 5.2)                ``f + 548``,        ``f + 516``,
                                                   at most 4162.5 ns   at most 3399.5 ns
reorder read, 3 receive cycles before the PCS      4328 ns             4328 ns
takes the decision, 541 x 8 ns
margin                                             165.5 ns            928.5 ns
=================================================  ==================  ==================

For any setting the margin is ``(541 + W) x 8 - (14 + g) x Tc`` ns, where
``g`` is the cycle of the last read after ``f`` (section 5.2) and ``Tc`` the
core period. It falls with ``T`` and grows with ``W``, so the corners below
bound every legal setting.

=======  =======  ==================  ==================
``W``    ``T``    Divider 15          Divider 13
=======  =======  ==================  ==================
0        0        345.5 ns            1084.5 ns
0        16       165.5 ns            928.5 ns
16       0        473.5 ns            1212.5 ns
16       16       293.5 ns            1056.5 ns
=======  =======  ==================  ==================

The fixed latency is set at 544 receive cycles. Every decision is then
written at least 165.5 ns (20.7 cycles) before it is read, at both dividers
and every ``W`` and ``T``, and the latency stays 56 cycles under the limit
of 600. The constant ``R`` in the output start is chosen so that the latency
measured from the FFE model of the interface specification is exactly 544.

The time base of section 4.6 removes the one-count uncertainty of a measured
stamp, so the latency is the same in every run, whatever the phase of the two
clocks when it starts.

The read side must also see the run flag before it seeks the run's first
block start. A block start is found five receive cycles before the PCS takes
its first decision, so the seek for sample ``W`` comes in the receive cycle
that starts ``539 + W`` edges after the receive edge at which the FFE takes
sample 0. The flag rises at edge ``L + 11`` (``L + 5`` at divider 13), where
``L``, the run's first low cycle, comes at most 16 edges (5 at divider 13)
after the edge ``P`` at which sample 0 transfers, because legal low cycles
are at most 17 edges apart (6 at divider 13). ``P`` lies at most four
core periods after the receive edge of sample 0 (section 3 of the interface
specification). The worst case, at ``W = 0``, is derived below. Times and
receive edges count from the receive edge at which the FFE takes sample 0,
and one receive edge is added for a first synchronizer stage that resolves
late.

=================================================  ==================  ==================
Item                                               Divider 15          Divider 13
=================================================  ==================  ==================
sample 0 transferred, edge ``P``                   at most 30 ns       at most 26 ns
first low cycle ``L``, at most                     ``P + 16``, 150 ns  ``P + 5``, 58.5 ns
run flag rises                                     ``L + 11``,         ``L + 5``,
                                                   at most 232.5 ns    at most 91 ns
synchronized flag high, ``held_start`` loaded      receive edge 32     receive edge 14
seek of the first block start at ``W = 0``         receive edge 539    receive edge 539
margin                                             507 cycles          525 cycles
=================================================  ==================  ==================

``T`` does not enter, and a larger ``W`` adds to the margin. The extra core
edge of release 2.0 before the flag costs at most one receive cycle of it.

5.4 Metric span
---------------

A branch metric is at most 124. Any state reaches every state in two
branches, so after two symbols no path metric exceeds the smallest by more
than 2 x 124 = 248, and at the start all are equal. The four candidates of
one state then span at most 248 + 124 = 372, under the 512 that the
modulo order needs.

5.5 Reorder slot bound
----------------------

A slot is rewritten by the block four later, whose first sample the FFE
takes 3072 ns after block ``k``'s. Block ``k`` reads its entry 95 last, at
``(W + 636) x 8`` ns after its first sample. Block ``k + 4`` writes entry 95
first. It reads that word after its ``T`` tail words, at cycle
``f + 387 + T``, always at full rate because its own next block has not yet
written a survivor word, and the word reaches the macro 7 edges later. With
the hand-off of section 5.3, that write comes
``3072 + (400 + T) x Tc + d`` ns after block ``k``'s first sample, where
``d`` lies between 0 and one core period. The margin is

    ``(400 + T) x Tc - (252 + W) x 8 + d`` ns

Every other entry is read sooner by block ``k`` and written later by block
``k + 4``, so entry 95 bounds the slot. The margin grows with ``T`` and falls
with ``W``. Its corners, with ``d`` = 0, are given below.

=======  =======  ==================  ==================
``W``    ``T``    Divider 15          Divider 13
=======  =======  ==================  ==================
0        0        984 ns              584 ns
0        16       1104 ns             688 ns
16       0        856 ns              456 ns
16       16       976 ns              560 ns
=======  =======  ==================  ==================

No slot is rewritten before it is read at any legal setting. The smallest
margin, at ``W = 16`` and ``T = 0``, is 856 ns at divider 15 and 456 ns at
divider 13.

6. Memories and BIST
====================

The 14 macros are listed below. Every ``*_DLY`` pin is tied to 1 and every
macro sits behind a wrapper that holds its BIST collar.

====================  =================================  ======  =====  ====================
Instance              Macro                              Level   Count  Clocks
====================  =================================  ======  =====  ====================
sample buffer         RM_IHPSG13_2P_256x32_c2_bm_bist    engine  4      A and B ``core_clk``
survivor store 0, 1   RM_IHPSG13_1P_256x64_c2_bm_bist    engine  8      ``core_clk``
reorder buffer 0, 1   RM_IHPSG13_2P_256x16_c2_bm_bist    top     2      A ``core_clk``, B ``rx_clk``
====================  =================================  ======  =====  ====================

Read data leave a macro about 5.2 ns after the clock at the slow corner, so
every read port is captured by a register row at the macro's pin edge with
nothing in between. The reorder macros' port B data feed both the read
pipeline on ``rx_clk`` and the BIST compare on ``core_clk``, so that path
has a bounded delay in every mode.

The BIST controller runs March C- on all 14 macros at once, through their
BIST ports, in 2,560 operations and about 2,600 cycles:

=======  ===========  ===================================
Element  Order        Operations (two-port macros)
=======  ===========  ===================================
M0       up           write 0 (port A)
M1       up           read 0 (port B), write 1 (port A)
M2       up           read 1 (port A), write 0 (port B)
M3       down         read 0 (port B), write 1 (port A)
M4       down         read 1 (port A), write 0 (port B)
M5       down         read 0 (port B)
=======  ===========  ===================================

A single-port macro takes each operation on its only port. Data are solid
backgrounds, with every mask bit set. Each collar compares read data one
cycle after they are captured and keeps one sticky fail flag per macro.

The controller's outputs (``bist_mode`` and the address, data, write, read
and port strobes) pass one register stage at the spine before they reach the
engines and both reorder collars. The stage has one copy for each engine
and each collar, placed beside it, so that the wide fanout of the strobes
and the address stays out of the engine's input budget. It runs on the free-running
``core_clk`` and is cleared by the core reset. It can't run on the
controller's gated clock, because the last edge of that clock after the
request falls is the one at which ``bist_mode`` falls, so a stage on it
would keep ``bist_mode`` high. Each collar and engine compares a read with
its own delayed copy of the strobe, so the compare moves with the access.

The collars take the BIST address and data only at edges at which the
engine's registered copy of the mode is high, and hold them otherwise, so
the macros' BIST address and data pins stand still in function mode. Every
BIST access and compare uses values taken at such an edge. The copy rises at
``M+2``, nine edges before the first strobe reaches the engine at ``M+11``,
and falls at ``b+4``, after the last strobe at ``E+2`` (``b > E+7``).

The engine registers ``mbist_en`` in one flip-flop at its input, reset to 0
by the engine's core reset and scanned like its neighbours. The control's
output enable and sample reads, the survivor store, the collars, the macros'
BIST selects and the BIST clock gates all take that copy, so the pin drives
nothing else and is timed as an ordinary ``core_clk`` input. The engine's
strobes therefore act, and its fail flags clear, from the second
``core_clk`` edge after ``mbist_en`` changes at its pin (interface
specification, section 9.4). The pin follows the controller's ``bist_mode``
by one edge, so counted from ``bist_mode`` this is the third edge. The edges
at which each copy of the mode changes are given below, counted from the
controller's edge ``M`` at which ``bist_mode`` rises and from the first edge
``b`` with ``mbist_en`` low at the port.

===========================  =======  =======  ==============================================
Copy of the mode             Rises    Falls    Drives
===========================  =======  =======  ==============================================
controller's ``bist_mode``   ``M``    ``b+2``  the spine stage
spine stage                  ``M+1``  ``b+3``  engine pins, reorder macros' ``BIST_EN`` and
                                               BIST clock gates, reorder collars
engine's registered copy     ``M+2``  ``b+4``  engine control, BIST clock gates, collars
engine macros' ``BIST_EN``   ``M+3``  ``b+5``  sample buffer and survivor macros
===========================  =======  =======  ==============================================

The controller first takes the synchronized request at edge ``q``, at which
the run ends and the run flag falls. It raises ``bist_mode`` at wait count
24 (``MODE_CYCLE``), so ``M = q + 25``, and starts the march at wait count
32 (``MARCH_CYCLE``). Its first strobe leaves it at ``M + 9`` and passes the
spine stage at ``M + 10``. The reorder macros act on it at ``M + 11``. The
engines take it at ``M + 11`` and their macros act at ``M + 12``. The rule
at the pins needs the mode at the strobe's edge and the one before, which
the pins give from ``M + 2``, so the first strobe has 8 edges to spare.
The reorder macros leave their functional port B at ``M + 1``, 169 ns after
the run flag fell at divider 13. The read side makes its last read and
captures it within five receive edges of the flag's fall (40 ns), so no
receive-side read meets a BIST access.

The controller registers its last strobe at edge ``E`` and takes the fail
flags at ``E + 7`` (``DRAIN_CYCLES`` 6). The spine stage passes that strobe
at ``E + 1``. A reorder macro reads at ``E + 2``, and its collar captures
the word at ``E + 3``, compares at ``E + 4`` and sets its flag at ``E + 5``.
An engine's collar registers the strobe at ``E + 2``, its macro reads at
``E + 3``, the word is captured at ``E + 4`` and the flag is set at
``E + 5``. A register beside each engine and collar takes the flags at
``E + 6``, so that their wire to the controller is a whole cycle, and the
controller reads that copy at ``E + 7``. Every flag is therefore in place
when the controller takes it, with no edge to spare, where release 1.3 had
two. The drain is a fixed count of edges, so the bench's fault runs see
every flag in the result. The controller holds ``bist_mode``
high until ``mbist_en`` falls, after it has taken the result.

After ``mbist_en`` falls, the reorder macros' last BIST clock edge comes at
``b + 3`` and the engine macros' at ``b + 4``, and every copy of the mode is
low from ``b + 5``. The reorder collars clear their flags at ``b + 4`` and
the engines' collars at ``b + 5``. The next run's first sample transfers at
``b + 16`` or later and reaches an engine at edge ``b + 19`` or later, with
``ctl_enable`` high from ``b + 16``. That run starts, measures its time base
and gives its output as any other run does.

7. Floorplan
============

7.1 Engine
----------

The engine outline follows from 54% utilization (standard cells, taps and
macros over the core, on the routed layout without fill) in a 1.6:1
rectangle. The macros cover 282,628 um2. The cells grow from the scan
netlist to the routed layout by the clock tree, timing and hold repair and
antenna diodes. On the first layout they grew from 272,378 um2 (cells and
scan twins) to 299,080 um2, a factor of 1.098, and the floorplan applies that
factor to the scan netlist of each synthesis. With the synthesis of the
current RTL (271,447 um2 with scan) this gives about 298,000 um2 of routed
cells, a core of 1,075,000 um2 at 54%, and a core of 217 rows (820.26 um)
by 1312.32 um, the nearest whole row. With one row and eight sites of margin
the outline is 1320.00 x 827.82 um (1,092,722 um2, aspect 1.595).
The engine's floorplan, in its own R0 frame
with the spine to the east, is given below.

====================  ================================================================
Object                Place
====================  ================================================================
survivor macro 0      north-west corner, pins facing south
survivor macro 1      south-west corner, mirrored, pins facing north
ACS and traceback     the band between the two survivor macros
sample buffer         east edge, rotated with pins facing west, north end, 20 um in
branch unit, control  between the band and the sample buffer
ports                 south 170 um of the east edge; ``win_``, ``dec_``, ``core_clk`` southmost
====================  ================================================================

The grid is Metal1 rails, Metal5 straps across the macros' Metal4 supply
pins and TopMetal1 straps over everything. The rotated sample buffer's Metal4
supply pins run east to west, parallel to Metal5, so the grid reaches them
from TopMetal1 through stacked vias. Signals route on Metal1 to TopMetal1.
Every input carries an antenna diode beside its buffer, so that the
abstract shows diffusion at each input pin and no wire of the top into the
engine breaks the antenna rule.

7.2 Top
-------

The engines sit two by two around a vertical spine of about 360 um that holds
all of the top's logic. The north-west engine is R0, the north-east MY, the
south-west MX and the south-east R180, so every engine's ports face the spine
and its ``win_``, ``dec_`` and clock pins sit near the die's centre. Between
the north and south engines of each column runs a plain channel of at most
40 um with only wires, repeaters and the grid. The ``ffe_`` inputs enter at
the west end of the west channel and the ``pcs_`` outputs leave at the east
end of the east channel; ``cfg_``, ``mbist_``, test and ``core_`` ports are on
the south edge. The window unit, tentative slicer and output stage sit in
the spine's centre band. The two reorder macros are rotated and placed north
and south of that band, clear of the engine ports, and the packet decoder and
BIST controller sit at the south end.

The die follows from the engine outline. The spine is 372 um, the width
closest to 360 um that keeps the east engines a whole number of 36 um strap
pitches from the west ones. The channel is 10 rows (37.8 um), and the margins
of 56 sites (26.88 um) east and west and 8 rows (30.24 um) north and south
hold the supply ring. With the 1320.00 x 827.82 um engine the die is
3065.76 x 1753.92 um (5,377,098 um2).

8. Power
========

The static IR drop budget is 2% per rail at 1.25 times peak power, which is
1.6% at the workload's power. It is shared between the levels, since their
drops add:

=====================================================  =========  ===========
Share                                                  Workload   1.25 x peak
=====================================================  =========  ===========
top, from its taps to the engines' pins and own cells  1.0%       1.25%
engine, from its pins                                  0.6%       0.75%
=====================================================  =========  ===========

Every wire and via stays under 60% of its DC current density limit at 1.25
times peak power, which is 48% at the workload's power. Each rail enters at
five TopMetal2 taps on the north edge and five on the south. TopMetal2 straps
run north to south from edge collectors across the engines and the spine and
join the engines' TopMetal1 power pins by TopVia2.

9. Clocks and Test
==================

``core_clk`` enters at the middle of the south edge. A trunk runs up the
spine to the centre and branches to the four engine clock pins. The insertion
delay from the pin to every register and macro clock pin is at most 5.1 ns
and the skew at most 0.8 ns at the slow corner, measured flat across both
levels. The budget is split as follows.

===========================================  ===========  ========
Part                                         Insertion    Skew
===========================================  ===========  ========
top trunk, pin to engine pins                1.5 ns       0.2 ns
engine tree                                  2.5 ns       0.3 ns
top registers balanced to engine latency                  0.3 ns
margin                                       1.1 ns
===========================================  ===========  ========

The trunk, from the pin through the first two levels of each engine's tree,
is routed at twice the minimum width and stays within the current density
rule above. ``rx_clk`` enters on the east edge and clocks only the read side,
its synchronizers and the output stage.

The design has full scan. Every flip-flop is a scan flip-flop and every clock
gate has a test enable driven by ``test_mode``. No chain mixes clock domains
or ends on a synchronizer's first stage, and no chain holds more than 1,000
flip-flops. Each engine has four chains, each with its own top-level port
pair, and the top has four ``core_clk`` chains and one ``rx_clk`` chain, so
``scan_in`` and ``scan_out`` are 21 bits wide at the top and 4 at the engine.

The chain plan follows from the flip-flop counts of the synthesis and the
spare flip-flops of section 10. In release 2.0 the engine's 1,621
flip-flops and 20 spares give four chains of 410 or 411. The top's 1,484
``core_clk`` flip-flops, with the per-engine copies of section 4.3, and 6
spares give four chains of 372 or 373, and its 124 ``rx_clk`` flip-flops
and 2 spares one chain of 126. All 21 chains shift together, so a load
takes as many cycles as the longest chain, 411, which is 16.4 us at the
25 MHz shift clock.

10. Changes on Metal
====================

From release 1.1 every later change to the function is meant to be made on
the metal and via layers alone. The base layers therefore carry spare cells
and a metal-programmable revision, and the capture mode of section 2.3 times
the paths that a scan test uses.

10.1 Spare cells
----------------

Spare cells stand in groups. Each group holds the cells below, and its own
tie-low cell drives every input of its unused logic cells, the flip-flop's
data input and its diodes, so that a metal change can free any input. A
tie-high holds the flip-flop out of reset, so that scan shifts through it.

=====================================  ======  ====================================
Cell                                   Count   Use
=====================================  ======  ====================================
``sg13g2_nand2_1``, ``sg13g2_nor2_1``  2 each  logic
``sg13g2_inv_1``                       2       logic
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``  1 each  logic
``sg13g2_buf_4``                       1       buffering, hold repair
``sg13g2_dlygate4sd3_1``               2       hold repair
``sg13g2_antennanp``                   2       antenna repair
``sg13g2_sdfrbpq_1``                   1       register, on a scan chain
``sg13g2_tielo``, ``sg13g2_tiehi``     1 each  ties
=====================================  ======  ====================================

The engine has 20 groups, about 1% of its cells, on an even grid over its
standard-cell area at most 230 by 188 um apart, so that no site is more
than about 150 um from a group. The top has 8 groups, 6 up the spine on
``core_clk`` and 2 beside the output stage on ``rx_clk``, and 8 clusters of
four diodes on a tie of their own, three along each channel and one on each
side of the spine's centre band. Every spare is named ``spare_*``. The logic
cells are kept out of timing repair, resizing and removal, and the outputs
of those not in use (section 10.3) are left open. Each spare flip-flop is
clocked from the tree of its region's clock and stands on a scan chain of
that clock. Every clock leaf drives at most 7 of the 8 loads that the kit
allows, so a flip-flop added beside a group finds a leaf with room.

10.2 Metal revision
-------------------

Each bit of the metal revision in the ``REVISION`` register (interface
specification, section 8.5) comes from a tie-high and a tie-low cell placed
side by side with the buffer that the bit feeds. Both tie outputs and the
buffer input carry a Via1, and a Metal2 bridge joins the buffer's via to one
tie's. A new Metal2 layer alone moves the bridge to the other tie and flips
the bit. The cells are kept through synthesis and layout.

10.3 Changes made
-----------------

The changes made on metal are listed below in order.

=======  ===================================================  ===========
Release  Change                                               Spare cells
=======  ===================================================  ===========
1.2      LATENCY register at 0x007, metal revision 1          13
=======  ===================================================  ===========

Release 1.2 is made on the routed top of release 1.1. The engine is
unchanged, and every cell of the top keeps its master, place and
orientation, fillers included. No cell is added, removed, moved or resized.
The change adds the read-only LATENCY register at 0x007, which reads the
fixed latency of section 5.3 (interface specification, section 8.6). It
also moves bit 0 of the metal revision to its tie-high by a new Metal2
bridge (section 10.2), and REVISION reads 0x0101.

The new logic takes its cells from the two ``core_clk`` groups nearest the
packet decoder, ``spare_g00`` beside it and ``spare_g01`` next up the spine.
The cells used and left in each group are given below.

=============  ==================================  ==========================================
Group          Used                                Left
=============  ==================================  ==========================================
``spare_g00``  2 nor2, 2 nand2, 2 inv, 1 mux2      1 a21oi, 1 buf_4, 2 dlygate, 2 diodes,
                                                   the flip-flop and the ties
``spare_g01``  1 nor2, 2 nand2, 2 inv, 1 mux2      1 nor2, 1 a21oi, 1 buf_4, 2 dlygate,
                                                   2 diodes, the flip-flop and the ties
=============  ==================================  ==========================================

The tie-high of ``spare_g01`` also drives the constant 1 at one input of
its mux, and it still holds the group's flip-flop out of reset. The groups
``spare_g02`` to ``spare_g07``, the diode clusters and the engines' groups
are untouched.

Five registers take new next-state logic, listed below. Each keeps its
cell, and only the net on its D pin changes.

=====================================  =====================  ==========================================
Register                               Holds                  New next state
=====================================  =====================  ==========================================
``u_packet_decoder.cfg_out_data[13]``  response code, bit 1   cleared for a request to 0x007, so that
                                                              code 2 becomes 0 for a read and 4 for a
                                                              write
``u_packet_decoder.cfg_out_data[14]``  response code, bit 2   set for a write to 0x007
``u_packet_decoder.reply_data[5]``     read data, bit 5       set for a read of 0x007
``u_packet_decoder.reply_data[9]``     read data, bit 9       set for a read of 0x007
``u_registers.errors[3]``              ``ERRORS.CMD``         held for a read of 0x007, which is no
                                                              longer refused
=====================================  =====================  ==========================================

The new routes are kept below TopMetal1, to avoid new masks for TopVia1 and
the layers above it. The mask layers of release 1.2 compare with those of
release 1.1 as follows.

==========================================  ===========
Layers                                      Release 1.2
==========================================  ===========
base layers                                 unchanged
Metal1 to Metal5, Via1 to Via4              changed
TopVia1, TopMetal1, TopVia2, TopMetal2      unchanged
==========================================  ===========
