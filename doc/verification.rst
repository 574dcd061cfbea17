..
   ===========================================================================
   verification.rst -- test plan, reference model and case files
   ===========================================================================

=======================================
Froe-TCD Trellis Decoder: Test Plan
=======================================

1. Approach
===========

The reference model in ``model/`` is written from the design plan and the
interface specification. It encodes random data, passes it through a channel
with postcursor taps and noise, quantizes it, and decodes it bit-exactly as
the design does: windows, tentative slicer, per-survivor feedback, ACS with
its tie rules, traceback and run control. It also simulates the clock edges
of the testbench and the FFE hand-off of the interface specification, so it
knows at which ``core_clk`` edge each sample is transferred, where gaps are
detected and where each run starts. It writes one case folder per testbench
run into ``tests/cases/``.

The testbench ``tb/tcd_tb.sv`` is self-checking. It drives the clocks, the
FFE model, the configuration links and the resets as the case file says,
checks every decision on ``pcs_*`` against the model, and measures
throughput and latency itself. A watchdog ends any run that stalls.

The sources in ``model/``, ``tb/`` and ``tests/`` stay as release 1.1's, so
that release 1.1 can still be built. Release 1.2's model, bench and case
files are a patched copy of them, which ``make eco-sources`` builds under
``build/eco/tree``. It applies ``eco/release_1_2.patch`` to a copy of the
sources, writes the case files again with the patched generator, and writes
the copy's design description ``build/eco/design.json``. Release 1.2 is
signed off with ``signoff/froe_tcd_eco.toml``, which reads that description.
This plan describes release 1.2's bench and gives release 1.1's where it
differs.

2. Case Files
=============

Each case folder holds three files for ``$readmemh``, one 32-bit hex word per
line. The bench reads the folder ``DIR/NAME`` for the run ``+test=NAME``,
where ``DIR`` is given by the plusarg ``+cases=DIR`` and is ``tests/cases``
by default. Release 1.2's design description gives every run
``+cases=build/eco/tree/tests/cases``, so that the patched copy runs from
the repository's root. Release 1.1's bench has no such plusarg and always
reads ``tests/cases``.

2.1 header.hex
--------------

======  =====================================================================
Word    Content
======  =====================================================================
0       ``core_clk`` period in ps
1       ``rx_clk`` period in ps
2       time of the first ``rx_clk`` rising edge in ps (never a multiple of
        the ``core_clk`` half period, so no two edges coincide)
3       number of words ``N`` in ``stim.hex``
4       number of events in ``events.hex`` (each four words)
5       number of expected decisions in ``expect.hex``
6       fixed latency in ``rx_clk`` cycles (544)
7       simulation length in ``rx_clk`` cycles
8       first source sample ``F``
======  =====================================================================

``core_clk`` rises at ``k * period`` (``k`` = 1, 2, ...). Both resets are
low from time 0 until the first reset events release them.

2.2 stim.hex
------------

Word ``n`` is the FFE source sample ``F + n``, taken at ``rx_clk`` edge
``F + n`` (edge 0 is the first rising edge), as ``ffe_data`` would carry it.
The FFE takes nothing before edge ``F`` and then one sample at every edge
unless an event drops it. A late ``F`` lets a case reach a late count value
without a long stimulus.

2.3 events.hex
--------------

Events are in time order, four words each: kind, time, argument 0,
argument 1. Time is a ``core_clk`` edge number for link events and a time in
ps for reset events.

======  =======================  ===========================================
Kind    Event                    Arguments
======  =======================  ===========================================
1       core reset               time: assert (ps); arg 0: length in ps
2       rx reset                 time: assert (ps); arg 0: length in ps
3       request                  time: edge at which word 0 is offered; arg 0:
                                 word 0, with a pause ``p`` in bits 31:16;
                                 arg 1: word 1. Word 1 is offered ``p + 1``
                                 edges later. The bench expects each word to
                                 transfer at once and fails otherwise.
4       expected response        time: 0; arg 0: word 0; arg 1: word 1; in
                                 order with the requests
5       drop sample              arg 0: source sample number that the FFE
                                 skips at its ``rx_clk`` edge (a gap)
6       BIST                     time: edge at which ``mbist_en`` rises;
                                 arg 0: cycles it stays high; arg 1: bit 0
                                 the expected ``mbist_fail``, bit 1 set when
                                 ``mbist_en`` falls before the test can end,
                                 so that ``mbist_done`` stays low
7       response back-pressure   time: edge; arg 0: cycles that
                                 ``cfg_out_ready`` stays low
8       memory fault             time: edge from which it holds; arg 0: the
                                 faulty macros, in the bit order of the BIST
                                 register (0 clears); arg 1: the stuck value
                                 in bit 16, the cell's address in bits 15:8
                                 and its bit in bits 7:0, modulo the width
======  =======================  ===========================================

A memory fault is a cell that reads its stuck value on either port. The
macro models in ``tb/models`` take it from variables of the bench's package
and otherwise behave as the kit's functional models. A case with faults
needs them, and the bench fails it when fewer than 14 macro models take
faults.

2.4 expect.hex
--------------

One word per decided sample, in order of source sample number:
bits 31:16 hold the source sample number ``n`` modulo 65536, bit 15 the run
number's parity, bit 14 is set on the first decided sample of a block, and
bits 11:0 hold the decision word. A sample whose run ends
before its decision is due is still listed; the bench accepts its absence
when ``pcs_valid`` has fallen for the run end. A decision that a stuck tag
keeps from the output is not listed, and one read with a stuck decision bit
is listed as read.

3. Checks
=========

The bench checks the following in every run.

- Each ``pcs_valid`` cycle at ``rx_clk`` edge ``x`` gives the decision of the
  source sample ``x - D`` exactly, where ``D`` is the stretch's offset found
  as below, and that sample is listed in ``expect.hex``. ``D`` equals the
  fixed latency of header word 6.
- ``pcs_valid`` stays high for every listed sample whose decision falls
  between the start of a run's output and its end, except within 6 cycles of
  a run end and while the read side is in or rejoining after reset.
- Responses equal the expected ones, in order, and ``cfg_in_ready`` is
  high when the bench offers a request.
- Every response to a read of REVISION is also judged against section 8.5
  of the interface specification, whatever the case file lists. Word 0 must
  give code 0 at address 0x006, and word 1 must hold 1 in bits 15:8, 0 in
  bits 7:4 and the expected metal revision in bits 3:0. The bench prints
  ``REVISION read`` with the value seen for each read.
- In release 1.2, every response to a read of LATENCY is judged in the same
  way against section 8.6 of the interface specification. Word 0 must give
  code 0 at address 0x007, and word 1 must be 0x0220. The bench prints
  ``LATENCY read`` with the value seen for each read. No plusarg changes the
  expected value.
- ``mbist_done`` rises within 3,000 cycles of a BIST request and then holds,
  with the expected ``mbist_fail``, until ``mbist_en`` falls. Both are low
  during a core reset and by the second edge after ``mbist_en`` is seen low,
  and ``mbist_done`` stays low in a test that ``mbist_en`` leaves early.
- Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog gives
  ``BENCH FAIL`` when the simulation passes its length by 10%.

The workload run prints the figures below.

=================================  ==========================================
Figure                             Measured as
=================================  ==========================================
``FIGURE throughput_pct``          ``pcs_valid`` cycles over ``rx_clk``
                                   cycles from a run's first output to its
                                   last listed decision, in percent
``FIGURE latency_max_cycles``      largest ``x - n`` over all decisions
``FIGURE latency_spread_cycles``   largest minus smallest ``x - n``
=================================  ==========================================

Latency is found, not assumed: for each stretch of ``pcs_valid`` the bench
looks for the offset between 500 and 600 at which its first 16 decisions
match the listed samples, takes that offset for the stretch, and checks every
decision of the stretch at it.

4. Runs
=======

The bench has the runs below, each a plusarg ``+test=NAME``. Together they
stay under 40 s in Verilator, and ``tb/run_bench.sh`` and ``design.json``
run all of them.

===============  ==========================================================
Run              Content
===============  ==========================================================
workload         random PAM5 on all pairs, full rate, ``TAPS`` taps per pair
                 at their largest legal magnitude, maximum noise, 44 blocks,
                 ``rx_clk`` 8.001 ns so the phase drifts, and one REVISION
                 read as the run starts
resets           each reset alone in mid-traffic, at the minimum length,
                 both together, at several phases of a block and of the
                 clocks, an access in the first cycle after each reset (it
                 waits until edge ``r + 3``), random start state; latency
                 before and after an ``rx_rst_n`` alone compared;
                 ``mbist_en`` high across a core reset's release and low
                 from the second edge after it
config           ``W = T = 0`` and ``W = T = 16``, a write of 17 refused,
                 taps committed mid-stream with pauses between words across
                 block starts, ``W = 5`` and ``T = 0`` written mid-run over
                 samples of any value and taken only at the next restart,
                 back-pressure on ``cfg_out`` and on a second response word
                 alone, a pause between the words of a request, status and
                 error registers, errors read after power-up, REVISION read
                 after power-up, a write to REVISION refused with code 4
                 and ``ERRORS.CMD`` set and a read after it that still
                 gives the expected value. In release 1.2, LATENCY read
                 among the refused requests (0x0220, code 0) with reads of
                 0x008 and 0x00F refused with code 2, then LATENCY read,
                 written (refused with code 4, with ``ERRORS.CMD`` clear
                 before the write and set after it in ERRORS reads) and
                 read again. In release 1.1, reads of 0x007 and 0x00F
                 refused with code 2
restarts         96 restart commands, one at each of the 96 phases of a
                 block period, at varying distances from a low
                 ``ffe_valid`` cycle; every run's latency must be 544
gaps             96 single missing samples, one at each of the 96 block
                 phases, at every distance from 1 to 11 edges after a low
                 ``ffe_valid`` cycle, each reported and the run restarted
bist             March C- on all 14 macros passes; BIST requested during
                 traffic ends the run
faults           March C- with a stuck cell in every macro, stuck at 0 and
                 at 1, seven macros at a time, then in the engines' macros
                 alone and in the reorder macros alone; fail bits,
                 ``mbist_fail`` and status; a test left early clears the
                 result; in traffic, a stuck tag bit that ends the output
                 and sets ``ERRORS.TAG`` until an ``rx_rst_n`` rejoins the
                 run, then a stuck decision bit given as read
count            runs that take their time bases, rejoin after
                 ``rx_rst_n`` and start their output on either side of the
                 count's wrap at 65,407; the second run's output start is
                 wrapped to the third count after the wrap
overrun          the FFE at the core rate, beyond the receive clock, so
                 that at ``W = T = 16`` every other block of an engine is
                 refused: ``ERRORS.OVERRUN`` set, cleared and set again, no
                 output without a time base; none refused at ``W = T = 0``
stress           samples on a lattice of 16 with taps on it, so that every
                 state's slicers tie, samples and taps of any value, so
                 that the sums reach the clamps, and 24 blocks of coded
                 symbols with one pair of each on a boundary of its subset;
                 eight settings of ``W``, ``T`` and taps, each through a
                 commit and restart, with short tails, which change
                 decisions where long ones do not
quiet            a BIST request that ends 25 edges after a core reset's
                 release; the run must still wait 64 edges from the release
===============  ==========================================================

The expected metal revision is 1 in release 1.2's bench and 0 in release
1.1's, and each release's case files list the matching REVISION value in the
workload and config runs, 0x0101 in release 1.2 and 0x0100 in release 1.1.
The plusarg ``+metal_revision=N`` (0 to 15) sets another expected metal
revision. It also replaces the case file's value of every REVISION read by
the value of section 8.5 with ``METAL = N``, so a netlist changed on metal
can run the config or workload case unchanged. A run with the plusarg fails
when its case reads no REVISION. No run of either release's design
description gives the plusarg.

The faults run needs the macro models of ``tb/models`` wherever the bench is
built, so it counts in sign-off only where the configuration names them as
the macros' models.

The quiet run failed on the first RTL. The input stage loaded its quiet
counter with 15 whenever the synchronized ``mbist_en`` was high, which
replaced the longer quiet period of a reset, so the run started 16 edges
after ``mbist_en`` fell instead of at the latest of the edges of section 4.1
of the interface specification. In the case, ``core_rst_n`` is first seen
high at edge 7 and ``mbist_en`` is high at edges 12 to 31, so the first
sample of the run is due at edge 71 (sample 63), and the run began with
sample 41 at edge 48. The counter now keeps the larger of the two periods,
and the run passes.

5. Engine Bench
===============

The engine ``tcd_engine`` has a self-checking testbench of its own in
``tb/engine/``. It drives the engine's ports by the rules of section 9 of the
interface specification, takes its reference decisions from the model block
by block, and checks every output in every cycle. ``tb/engine/run_bench.sh``
builds it in Verilator and runs the seven runs of section 5.4, each a plusarg
``+test=NAME`` with ``+period_ns=7.5``, and sign-off runs the same list. Each
run simulates in less than 0.1 s. The chip bench of sections 1 to 4 counts as
a second engine bench in sign-off, where it reaches the engine through the
top's ports.

5.1 Block Files
---------------

``model/make_engine_cases.py`` writes three block sets into
``tests/engine_cases/`` as ``workload.hex``, ``mixed.hex`` and
``stress.hex``. Each set is drawn from a fixed seed, so the files are
rebuilt bit for bit. The model decodes each block alone from its samples,
taps, seed, ``W`` and ``T`` with the engine's arithmetic, and the expected
decisions are the model's, not the sent symbols. The first word of a file is
the number of blocks, and a record of 256 words follows for each block, laid
out as below.

===========  ================================================================
Word         Content
===========  ================================================================
0            ``W`` in bits 4:0, ``T`` in bits 12:8, kind of block in bits
             17:16 (0 channel, 1 ties, 2 lattice, 3 uniform)
1, 2         ``ctl_taps``, bits 31:0 in word 1
3            ``win_seed`` in bits 23:0
4 to 131     samples 0 to ``L - 1`` as ``win_data``, unused words 0
132 to 227   decision word of decided symbol ``i`` in word ``132 + i``, bits
             11:0, where symbol 0 is the first after the warm-up
228 to 255   0
===========  ================================================================

The four kinds of block are made as the table below gives.

=========  ===================================================================
Kind       Samples
=========  ===================================================================
channel    coded PAM5 symbols through the channel model with ``TAPS``
           postcursor taps per pair and noise. A lead-in of 8 symbols gives
           the tentative slicer its history, from which the seed is taken.
ties       coded symbols at low noise, with one pair of every sample on a
           boundary of its subset, and taps at their largest legal magnitude
lattice    samples and taps on multiples of 16, so that the slicers of every
           state tie, and a random seed
uniform    samples and taps of any value, so that the sums reach the clamps,
           and a random seed
=========  ===================================================================

The workload set holds 24 channel blocks at ``W = T = 16`` with the largest
legal taps and the noise of the chip's workload run. The mixed set holds 24
channel blocks at lower noise with random legal taps and 1% ties. Eight of
them take the ends of ``W`` and ``T`` as (0, 0), (16, 16), (0, 16), (16, 0),
(1, 15), (15, 1), (8, 3) and (3, 8), and the other 16 take random settings.
The stress set holds 16 lattice, uniform and ties blocks, most with short
tails, because a wrong ``T`` changes decisions only where the tail is short.

5.2 Drive
---------

The bench drives ``core_clk`` at 7.5 ns and changes the inputs at the
falling edge. Every input that the next edge ignores takes a random value in
that cycle. This covers ``win_first`` without ``win_valid``, the block
settings and ``win_seed`` without ``win_first``, the BIST address, data and
port without a strobe, and ``scan_in``. While ``core_rst_n`` is low, every
input is random. ``test_mode`` and ``scan_en`` stay low. The design starts
from a random state (Verilator's ``--x-initial unique`` with random reset
values).

A block is offered in one of three patterns of ``win_valid``: without gaps,
low in one cycle of 16 as the FFE hand-off gives it, or low in random cycles.
The random gaps never hold back more samples than the block has given, so
sample ``i`` still arrives by edge ``f + 2i``, where ``f`` is the edge of the
block's ``win_first``.

5.3 Checks
----------

A checker module applies the block rules of section 9.1 of the interface
specification and judges the outputs a quarter period before each rising
edge. It checks the following.

- Each decision is the next one of the oldest block in the engine, in
  reverse order, and equals the model's word. ``dec_last`` is high exactly
  with decided symbol 0. No decision appears without a block, and
  ``dec_last`` and ``dec_data`` are 0 while ``dec_valid`` is low.
- Every taken block gives its 96 decisions within 560 cycles of its
  ``win_first``, unless a reset, a low ``ctl_enable`` or a high ``mbist_en``
  drops it.
- ``sts_overrun`` is high exactly in the cycle after a refused
  ``win_first``. The checker holds the engine from edge ``f`` to edge
  ``f + 3L + 3`` for a taken block, and takes no block at the first edge
  with ``ctl_enable`` high after a low or after a reset.
- ``dec_valid``, ``dec_last``, ``dec_data``, ``sts_overrun`` and
  ``mbist_fail`` are 0 a thirty-second of a period after ``core_rst_n``
  falls and at every check while it is low.
- A BIST read strobed at edge ``e``, whose ``mbist_data`` differs from the
  value last written to its address, sets all three fail flags by edge
  ``e + 4``. No flag is set
  without such a read, and the flags are 0 from the first edge with
  ``mbist_en`` low.
- A run passes once every taken block has been decided or dropped, and a
  watchdog fails it at its own edge limit.

5.4 Runs
--------

The bench has the runs below.

=========  ===================================================================
Run        Content
=========  ===================================================================
workload   the workload set as one engine's share of a full-rate stream. Its
           blocks start 384 samples apart, and ``win_valid`` is low in one
           cycle of 15 to 17. The run prints ``FIGURE cycles``.
mixed      the mixed set back to back, each block at the first edge that
           takes it and every fourth up to 40 edges later, in the three gap
           patterns in turn
stress     the stress set, offered as in the mixed run
overrun    ``win_first`` without ``win_valid`` while idle. Blocks offered in a
           forward pass, on its last edge and on 12 edges in a row are
           refused. The edge after a pass takes a block, and ignores a
           ``win_first`` without ``win_valid``. A refused ``win_first``
           within a window at samples 1, 60 and ``L - 1`` loses its sample,
           and the following samples complete the block.
           Samples past a window's end and ``win_valid`` without a block are
           ignored.
enable     ``ctl_enable`` low for 4 cycles while a window fills, for 1 cycle
           in a forward pass, while decisions leave, on the last decision,
           and for 30 cycles while idle. A ``win_first`` at the first edge
           back or at an edge with ``ctl_enable`` low is no block, and the
           rest of its window is ignored. ``mbist_en`` is raised for 12
           cycles during a traceback, and the next block after
           ``ctl_enable`` has been low is checked.
resets     ``core_rst_n`` asserted at eight phases of the clock, on either
           side of the rising edge, and held low at 2 to 5 edges. Resets
           fall while a window fills, in a forward pass, while decisions
           leave, on the last decision, in the cycle of an overrun pulse,
           with fail flags set, and across eight back-to-back blocks. A
           ``win_first`` at the first edge after the release is not taken.
bist       March C- on all three macros in the port order of the BIST
           controller, without a mismatch, then a wrong expected value on
           port A and on port B. Strobes with ``mbist_en`` low are ignored,
           and a block is decided after the test.
=========  ===================================================================

5.5 Mutants
-----------

The sign-off mutant check counts this bench and the chip bench together. On
the current RTL they catch 28 of 30 mutants overall and 17 of 20 in the
control. The survivors are listed below with the reason each goes unseen.

======  ================================  =====================================
Mutant  Change                            Reason
======  ================================  =====================================
2       ``read_done`` of the sample       the read register reloads, but with
        buffer stuck at 1                 read data that has not changed
7       test enable of a clock gate       shows only with ``test_mode`` high,
        stuck at 0                        where decisions are not defined
92      set condition of ``half_busy``    a forward pass outlasts the other
                                          half's traceback, so
                                          ``forward_busy`` already refuses
                                          every block that it would
95      ``capture_token`` without reset   the clock loads it with 0 during any
                                          legal reset, which is low at two
                                          edges or more
110     ``stage2_token`` without reset    as mutant 95
======  ================================  =====================================

5.6 Known Weaknesses
--------------------

The engine bench leaves the following unchecked.

- The BIST check accepts a fail flag as late as edge ``e + 4``, although the
  design sets it one edge earlier, so a flag delayed by one edge would pass.
- No stuck cells are injected. A mismatch comes only from a read with a wrong
  expected value, which reaches all three macros at once, so a swap between
  fail-flag bits would go unseen.
- After an edge with ``mbist_en`` and ``ctl_enable`` both high, the outputs
  are not checked until ``ctl_enable`` has been low, so only the recovery is
  checked.
- A BIST read of a cell not written since the function last ran leaves the
  fail flags unchecked until ``mbist_en`` falls.
- ``scan_out`` is not checked.
