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
detected and where each run starts. It writes one case folder for each case
and divider into ``tests/cases/``.

The testbench ``tb/tcd_tb.sv`` is self-checking. It drives the clocks, the
FFE model, the configuration links and the resets as the case file says,
checks every decision on ``pcs_*`` against the model, and measures
throughput and latency itself. A watchdog ends any run that stalls.

The chip runs at either divider of the 2 GHz synthesizer that CLOCK
accepts, 15 (``core_clk`` 7.5 ns) or 13 (6.5 ns), with ``rx_clk`` at 8.0 ns
in both. Every case exists at both dividers, and at divider 13 its register
writes set CLOCK to 13 after every core reset, before the next run starts.
One simulation plays one or more cases at one or more dividers in turn, each
such part on a time axis of its own. Between two parts both resets are
asserted and both clocks stop for 100 ns, so each part after the first
starts from the state that a reset leaves rather than from a random one.

The same bench serves release 1.3, signed off at 7.5 ns, and releases 2.0
and 2.1, signed off at 6.5 ns, with case files that the same model writes
(sections 6.1 and 7.1). Sign-off adds ``+period_ns`` last to every
run, and a run without ``+divider`` plays its cases at the divider of that
period, so the default runs follow the design description's ``core_clk``.

2. Case Files
=============

Each case folder holds four files for ``$readmemh``, one 32-bit hex word per
line. ``model/make_cases.py`` writes them all, and ``model/selftest.py``
fails when a stored file differs from a fresh generation. The bench reads
the folder ``DIR/dN/NAME`` for case ``NAME`` at divider ``N``, where ``DIR``
is given by the plusarg ``+cases=DIR`` and is ``tests/cases`` by default.

2.1 header.hex
--------------

======  =====================================================================
Word    Content
======  =====================================================================
0       ``core_clk`` period in ps, 500 times the divider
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

Each reset is asserted at least 10% of both clocks' periods after an edge
and at least 4.5 ns before the next edge of either clock, and released
between 40% and 90% of both periods. The chip's clock insertion (up to
2.2 ns) then passes before a release, and an assertion reaches the ports
before the next edge, so that the bench and the netlist take the same edge
``r`` (interface section 6.4). The whole-chip runs with routed delays depend
on this. The windows at each period are given below, in ns after an edge.

==========  ============  ============
Period      Assertion     Release
==========  ============  ============
6.5         0.65 to 2.00  2.60 to 5.85
7.5         0.75 to 3.00  3.00 to 6.75
8.0         0.80 to 3.50  3.20 to 7.20
==========  ============  ============

With a window of 10% on either side of an edge, a release 0.8 ns after an
edge was taken one edge early by the routed netlist, and an assertion 1.2 ns
before an edge had not reached ``cfg_in_ready`` by it. Assertions up to 60%
of the period still left one ``rx_rst_n`` 3.2 ns before an ``rx_clk`` edge,
and on release 1.3's layouts at the slow corner ``pcs_valid`` was high at
that edge.

A reset of 32 ns at divider 13 cannot meet both windows, because it ends
0.5 ns earlier in the ``core_clk`` period than it starts. The generator
then holds the reset longer in steps of 100 ps, and the shortest resets of
the cases at divider 13 last 33.1 ns.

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

The bench checks the following in every part of every run.

- Each ``pcs_valid`` cycle at ``rx_clk`` edge ``x`` gives the decision of the
  source sample ``x - D`` exactly, where ``D`` is the stretch's offset found
  as below, and that sample is listed in ``expect.hex``. ``D`` equals the
  fixed latency of header word 6.
- ``pcs_valid`` stays high for every listed sample whose decision falls
  between the start of a run's output and its end, except within 6 cycles of
  a run end and while the read side is in or rejoining after reset.
- Responses equal the expected ones, in order, and ``cfg_in_ready`` is
  high when the bench offers a request.
- Every response to a read of REVISION gives code 0 at address 0x006 and
  the value of the run's ``+revision`` plusarg, whatever the case file
  lists, because REVISION changes from release to release. A run that reads
  REVISION without the plusarg fails, as does a run that gives it and reads
  no REVISION. The bench prints ``REVISION read`` with the value seen.
- Every response to a read of LATENCY gives code 0 at address 0x007 and
  0x0220, against section 8.6 of the interface specification. The bench
  prints ``LATENCY read`` with the value seen. No plusarg changes the
  expected value.
- The case's core period is 500 ps times the part's divider, and its
  latency is 544.
- When a run starts, the CLOCK value that the accepted writes since the
  last core reset give (15 without one) equals the part's divider. A case
  that runs at divider 13 without writing CLOCK therefore fails.
- The bench follows run starts and ends itself, so a run that the design
  ends where the bench expects none leaves due decisions missing, and the
  reverse gives decisions after the end. Every low ``ffe_valid`` cycle, in
  a run or out of one, opens a gap window of 11 edges at divider 15 and 4
  at divider 13. A low in a run takes the divider of the run, also at the
  edge at which a restart or ``mbist_en`` ends it, and a low outside a run
  takes CLOCK's. A low in a run inside the window of the low before it ends
  the run as a gap, and a run starts only at an edge after the window of
  the last low has closed.
- ``mbist_done`` rises within 3,000 cycles of a BIST request and then holds,
  with the expected ``mbist_fail``, until ``mbist_en`` falls. Both are low
  during a core reset and by the second edge after ``mbist_en`` is seen low,
  and ``mbist_done`` stays low in a test that ``mbist_en`` leaves early.
- Every part with output has a throughput of 100% and a latency of exactly
  544 with no spread, where throughput counts the ``rx_clk`` cycles of each
  run's output at which a listed decision is due and no ``rx_rst_n`` or
  rejoin excuses it. Each such part prints a line with these figures.
- Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog gives
  ``BENCH FAIL`` when a part passes its length by 10%.

The workload run, which plays the workload case alone, prints the figures
below for sign-off.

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

In the whole-chip runs with routed delays, each timing-check violation must
fall in one of three classes, or the run fails. It comes before the first
release of both resets, it is on a synchronizer's first stage, or it comes
at most one ``core_clk`` period of the part in which it falls after an
assertion of either reset at the pins. The last class holds the transients
of an asynchronous clear, which reaches data pins at any phase of the
clocks and upsets only state that the same reset discards. At a register
with an asynchronous reset the window is longer by the latest arrival of
the clear at a register after the pin (7.6 ns at the slow corner and
3.75 ns at the fast one, timed flat with the clear arcs), because the reset
holds such a register cleared; macros and registers without a reset keep
one period. On release 1.3's
layouts at the fast corner, a setup check of the ``u_reorder_ram1`` macro
failed 0.95 ns after the reset at the end of a part. The chip monitor
prints each assertion, and a run whose log lacks the assertions of either
reset fails.

A part's ``PART`` line carries no time, so a part is taken to begin
somewhere between the chip monitor's lines on either side of that line. A
violation in that span is placed only when both parts have the same
period, and a violation that cannot be placed in a part fails the run. Each
violation of the last class is listed with its delay after the assertion
and its window. Release 2.0 took the window from the run's slowest part
(7.5 ns where divider 15 plays), which excused checks up to 1 ns beyond the
period of a part at divider 13 (section 7.2).

3.1 Plusargs
------------

A run is set by the plusargs below.

====================  =========================================================
Plusarg               Meaning
====================  =========================================================
``+test=A,B``         cases to play, in order
``+divider=13,15``    dividers to play every case at, in order; without it,
                      the divider of ``+period_ns``
``+period_ns=P``      ``core_clk`` period of the design description, 7.5 or
                      6.5 within 1%; any other value fails the run
``+revision=V``       expected REVISION, such as ``0x0500``; needed by every
                      run that reads REVISION
``+cases=DIR``        root of the case folders, ``tests/cases`` by default
====================  =========================================================

4. Runs
=======

The cases are listed below. Each exists at divider 15 and at divider 13.
Where the CLOCK write, the taps and their commit after a core reset outlast
the reset's quiet period (workload, restarts and gaps at divider 13, and
windows at both), the FFE starts after the commit, so that the first block
takes the committed taps.

===============  ==========================================================
Run              Content
===============  ==========================================================
workload         random PAM5 on all pairs, full rate, ``TAPS`` taps per pair
                 at their largest legal magnitude, maximum noise, 44 blocks,
                 ``rx_clk`` 8.001 ns (8.002 ns at divider 13) so the phase
                 drifts, and one REVISION read as the run starts
windows          traffic as in the workload case at ``W = T = 0`` from the
                 first run for 16 blocks, then at ``W = 0`` and ``T = 16``
                 from a restart, where every traceback starts at the fixed
                 edge of ``W = T = 16``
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
                 gives the expected value. LATENCY read among the refused
                 requests (0x0220, code 0), an unknown command to it
                 (code 1), reads of 0x009 and 0x00F and a write to 0x009
                 refused with code 2, then LATENCY read, written (refused
                 with code 4, with ``ERRORS.CMD`` clear before the write
                 and set after it in ERRORS reads) and read again. CLOCK
                 read after power-up (15, or 13 after the write that every
                 case at divider 13 begins with), writes of 14, 12 and 0
                 refused with code 3, the run's divider written with bit 4
                 set and read back without it. In mid-run the other
                 divider is written and read back, and the run goes on
                 with its own divider (at divider 13 the gap window of 15
                 would end it at once). The run's divider is then written
                 with every reserved bit set and again plainly, and read
                 back each time, before the next restart
restarts         96 restart commands, one at each of the 96 phases of a
                 block period, at varying distances from a low
                 ``ffe_valid`` cycle; every run's latency must be 544
gaps             96 single missing samples, one at each of the 96 block
                 phases, at every distance from 1 to 11 edges (1 to 4 at
                 divider 13) after a low ``ffe_valid`` cycle, each reported
                 and the run restarted; six samples lost between runs
                 whose low cycles fall within the gap window of another
                 low, which delay the next run's start and set no error
startloss        at ``W = 0``, ``T = 16`` and low noise, restarts whose
                 quiet period ends 1, 2 or 3 edges after a legal low
                 ``ffe_valid`` cycle. At each phase, 24 runs each lose one
                 sample, at positions 0 to 23 from the first sample at or
                 after the quiet end, and one run loses none. A loss
                 before the run's first sample only delays the start, and
                 a loss among its first samples ends the run by a gap.
                 ERRORS is read after each restart's runs and compared
                 with the model, then ``GAP`` is cleared. Every run lasts
                 until its first 40 decisions have left, and each must
                 leave at 544 cycles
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
                 decisions where long ones do not; then 96 blocks of coded
                 symbols at low noise in which half the samples carry one
                 pair sent at level 0 exactly on +32 or -32, so that every
                 engine, survivor state and pair decides subset B at both
                 ties on the decided path (at least once in each of the 256
                 combinations at either divider)
quiet            a BIST request that ends 25 edges after a core reset's
                 release; the run must still wait 64 edges from the release
===============  ==========================================================

Sign-off allows a bench twelve runs, so the eleven cases of release 1.2 keep
one run each at the divider of ``+period_ns``, and one more run plays the
cases that matter most at both dividers, startloss among them. The runs of ``design.json`` are
given below, and ``signoff/tcd_engine.toml`` gives the same list to its
chip bench. ``tb/run_bench.sh`` builds the bench in Verilator and runs them
all, with the period of the design description or of ``BENCH_PERIOD``.

=============================================  ============  =============  =====
``+test``                                      ``+divider``  ``+revision``  Parts
=============================================  ============  =============  =====
workload                                                     0x0500         1
resets                                                                      1
config                                                       0x0500         1
restarts                                                                    1
gaps                                                                        1
bist                                                                        1
count                                                                       1
overrun                                                                     1
stress                                                                      1
faults                                                                      1
quiet                                                                       1
workload,windows,config,resets,gaps,startloss  13,15         0x0500         12
=============================================  ============  =============  =====

The run times in Verilator on the release 1.3 RTL are given below.

===========================  ========  ========
Run                          7.5 ns    6.5 ns
===========================  ========  ========
the eleven single cases      3.0 s     2.9 s
both dividers, five cases    1.1 s     1.4 s
all twelve runs              4.1 s     4.3 s
===========================  ========  ========

Release 1.3 ran the same list with ``+revision=0x0200``, release 2.0 with
``+revision=0x0300`` and release 2.1 with ``+revision=0x0400``, each
without startloss. REVISION reads 0x0500 (base revision 5) since the input
stage's gap rule was mended, and ``tb/run_bench.sh`` then ran all twelve
runs in 4.6 s at 6.5 ns and 5.8 s at 7.5 ns, of which the run at both
dividers took 2.3 s and 3.2 s.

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

4.1 Checks Seen to Fail
-----------------------

Each check added for release 1.3 was seen to fail on a copy of the RTL with
one change, built outside the repository and run at both periods. The
changes and the first failure that each gave are listed below.

========================  ===============================  ==========================================
Change to the RTL         Runs that fail                   First failure
========================  ===============================  ==========================================
LATENCY reads 545         config, both dividers run        ``LATENCY read 0x0221 (545)``
CLOCK accepts 14          config, both dividers run        response 0x0008 to the write of 14, where
                                                           code 3 (0x3008) is expected
gap window 11 at          both dividers run at 7.5 ns,     workload at divider 13, no decision for
divider 13                every run at 6.5 ns              sample 88, because the design ended the
                                                           run at a legal low cycle
gap window 4 at           gaps at 7.5 ns, both dividers    gaps at divider 15, ERRORS reads 0 where
divider 15                run                              ``GAP`` is expected
gap window taken from     config at 6.5 ns, both           config at divider 13, no decision for
CLOCK in every cycle      dividers run                     sample 736 after the mid-run write of 15
REVISION base 3           workload, config, both           ``REVISION read 0x0300``, expected
                          dividers run                     0x0200; all pass with ``+revision=0x0300``
release 1.1's engine      both dividers run at 7.5 ns;     windows at divider 13, no decision for
(traceback at the end     config and stress as well at     sample 176
of the forward pass)      6.5 ns
========================  ===============================  ==========================================

The startloss case was seen to fail on the RTL with the input stage of
before the mended gap rule, built with ``BENCH_DESIGN`` and run with
``tb/run_bench.sh startloss``. At divider 13 it gave ``no latency from 500
to 600 fits the 16 decisions from rx edge 627``, and the part at divider 15
alone gave the same for rx edge 628 (sample 84 not listed), because that
stage starts the first run inside the window of a legal low. Every other
run of the list but overrun fails there too, since the start rule moves
run starts in every case with low cycles. On the RTL as it stands all
twelve runs pass.

The checks of the bench's own inputs fail as follows on the release 1.3 RTL.
A copy of the quiet case at divider 13 whose CLOCK write gives 15 fails with
``run starts at core edge 72 with CLOCK 15, but core_clk runs at divider
13``. ``+period_ns=7.0`` and ``+divider=14`` fail before any part starts. The
config case without ``+revision`` and the quiet case with it both fail.

4.2 Known Weaknesses
--------------------

The chip bench leaves the following unchecked.

- The throughput check counts exactly the cycles that the missing-decision
  check judges, so it cannot fail unless that check fails first. It gives a
  figure for every part, not a new check.
- Only the first part of a run starts from a random state. Later parts start
  from the state that a reset leaves.
- Restarts, bist, count, overrun, stress, faults and quiet run at the divider
  of ``+period_ns`` only, so at 7.5 ns they never run at divider 13.
- That CLOCK takes effect only at a run start shows through the gap window
  at divider 13. At divider 15 a mid-run write of 13 shortens the window to
  4 edges, which legal traffic never reaches, so an early take of the
  divider there would show only through the time base.
- No case runs ``rx_clk`` faster than 8.0 ns, and the workload and windows
  cases at divider 13 drift at 250 ppm instead of 125 ppm.
- No chip case starts a run with a CLOCK value that differs from the clock.
  At 6.5 ns with 15 in CLOCK no run starts at all, because every low cycle
  opens the window of 11 edges again before it closes. Only the model's
  self-test covers it.
- On the input stage before the gap rule was mended, startloss fails at its
  first run, which that stage starts inside the window of a legal low.
  The bench stops at its first failure, so the missing ``GAP`` and the
  latency of 545 that the old stage gives after a loss among a run's first
  samples were not reached there; the model of that stage misses the gap
  of sample 1286 at divider 15.
- A low ``ffe_valid`` cycle inside the gap window at the edge at which a
  restart or BIST ends the run sets ``ERRORS.GAP`` in the design, as the
  interface specification (section 4.2) says, where the model and the bench
  end the run first and set nothing. No case places a lost sample there.

5. Engine Bench
===============

The engine ``tcd_engine`` has a self-checking testbench of its own in
``tb/engine/``. It drives the engine's ports by the rules of section 9 of the
interface specification, takes its reference decisions from the model block
by block, and checks every output in every cycle. ``tb/engine/run_bench.sh``
builds it in Verilator and runs the ten runs of section 5.4, each a plusarg
``+test=NAME`` with ``+period_ns`` set from ``PERIOD_NS`` (7.5 by default).
Sign-off runs the same list with the ``core_clk`` period of the engine's
design description. The bench counts edges, not time, so it gives the same
result at 7.5 ns and at 6.5 ns. Each run simulates in about 0.1 s. The chip
bench of sections 1 to 4 counts as a second engine bench in sign-off, where
it reaches the engine through the top's ports.

5.1 Block Files
---------------

``model/make_engine_cases.py`` writes four block sets into
``tests/engine_cases/`` as ``workload.hex``, ``mixed.hex``, ``stress.hex``
and ``short.hex``. Each set is drawn from a fixed seed, so the files are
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
The short set holds 28 blocks of all four kinds. Blocks 0 to 3 are at
``W = T = 16``, blocks 4 to 11 at ``W = T = 0``, blocks 12 to 19 at ``W = 0``
and ``T = 16``, and blocks 20 to 27 at ``W = 16`` and ``T = 0``.

5.2 Drive
---------

The bench drives ``core_clk`` at the period of ``+period_ns`` and changes
the inputs at the falling edge. Every input that the next edge ignores takes
a random value in that cycle. This covers ``win_first`` without
``win_valid``, the block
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
  ``f + 3L + 3`` for a taken block. It takes no block at the first edge
  with ``ctl_enable`` high after a low or after a reset, and drops all work
  at an edge where ``mbist_en`` is high at that edge or the one before.
- ``dec_valid``, ``dec_last``, ``dec_data``, ``sts_overrun`` and
  ``mbist_fail`` are 0 a thirty-second of a period after ``core_rst_n``
  falls and at every check while it is low.
- The engine registers ``mbist_en``, so its BIST port follows the pin one
  edge late. A strobe at edge ``e`` acts only where ``mbist_en`` is high at
  edges ``e - 1`` and ``e``, which ignores a strobe at the first edge after
  a rise and takes one at the second. A BIST read that acts and whose
  ``mbist_data`` differs from the value last written to its address sets all
  three fail flags by edge ``e + 4``. No flag is set without such a read.
  After ``mbist_en`` falls, the flags hold at the first edge with it low and
  are 0 from the second.
- A block taken at edge ``f`` after which the engine takes no other
  ``win_first`` until its first decision is a lone block. By section 9.1 of
  the interface specification, ``dec_valid`` rises with that decision at
  edge ``f + T + 391`` for every ``W`` and ``T``. A traceback that starts at
  the end of the forward pass, as in release 1.1, comes ``3 (32 - W - T)``
  edges early. Each run prints the number of lone blocks it checked.
- A run passes once every taken block has been decided or dropped, and a
  watchdog fails it at its own edge limit.

``tb/engine/run_bench.sh`` also binds ``tb/engine/tcd_engine_probe.sv`` into
the engine control and passes ``+probe``. The probe records every edge at
which ``traceback_start`` is high, and the checker gives each start to the
oldest taken block that has none. Every block must start its traceback at
edge ``f + 387``, also where blocks follow each other, and must have started
it before its first decision. A start with no block waiting comes from
dropped work and is counted, not judged. Sign-off builds the bench without
the probe, because its bench may not reach into the design, and ``PROBE=0``
gives the same build. A run given ``+probe`` fails when no probe is bound.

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
           controller, its first write at the second edge with ``mbist_en``
           high, without a mismatch, then a wrong expected value on port A
           and on port B. Strobes with ``mbist_en`` low are ignored. At the
           first edge after a rise a write and a read with a wrong expected
           value are ignored, and at the second both act. After a fall the
           flags hold for one edge and a write at that edge is ignored. A
           block is decided after the test.
short      the short set at ``W = T = 0``: block 0 alone, blocks 4 to 11
           alone in the three gap patterns, block 1 alone, then blocks 4 to
           11 back to back with blocks 2, 3 and 0 among them. The run fails
           unless all ten blocks offered alone count as lone blocks.
tail       as the short run, with blocks 12 to 19 (``W = 0``, ``T = 16``)
warmup     as the short run, with blocks 20 to 27 (``W = 16``, ``T = 0``)
=========  ===================================================================

5.5 Mutants
-----------

The sign-off mutant check counts this bench and the chip bench together. On
release 2.1's RTL they catch 28 of 30 mutants overall and 18 of 20 in the
control (17 of 20 in 2.0, whose draw also had mutant 113). The survivors
of both releases are listed below with the reason each goes unseen; the
2.1 draw numbers the control survivors 94 and 98.

======  ================================  =====================================
Mutant  Change                            Reason
======  ================================  =====================================
2       ``read_done`` of the sample       the read register reloads, but with
        buffer stuck at 1                 read data that has not changed
7       test enable of a clock gate       shows only with ``test_mode`` high,
        stuck at 0                        where decisions are not defined
93      set condition of ``half_busy``    a forward pass outlasts the other
                                          half's traceback, so
                                          ``forward_busy`` already refuses
                                          every block that it would
96      ``capture_token`` without reset   the clock loads it with 0 during any
                                          legal reset, which is low at two
                                          edges or more
113     ``stage2_token`` without reset    as mutant 96 (2.0's draw only)
======  ================================  =====================================

5.6 Known Weaknesses
--------------------

The engine bench leaves the following unchecked.

- The BIST check accepts a fail flag as late as edge ``e + 4``, although the
  design sets it one edge earlier, so a flag delayed by one edge would pass.
- The traceback start is seen at the ports only through lone blocks. Where
  blocks follow each other, only the probe checks the start, and sign-off
  runs without it.
- The last decision of a block followed at once by the next comes 559 edges
  after its ``win_first`` in the tail and overrun runs, one edge inside the
  deadline of section 9.1 of the interface specification.
- A strobe at the last edge with ``mbist_en`` high is not run.
- No stuck cells are injected. A mismatch comes only from a read with a wrong
  expected value, which reaches all three macros at once, so a swap between
  fail-flag bits would go unseen.
- After an edge with ``mbist_en`` and ``ctl_enable`` both high, the outputs
  are not checked until ``ctl_enable`` has been low, so only the recovery is
  checked.
- A BIST read of a cell not written since the function last ran leaves the
  fail flags unchecked until ``mbist_en`` falls.
- ``scan_out`` is not checked.

6. Release 2.0
==============

6.1 Bench and Cases
-------------------

Release 2.0 is verified with the chip bench and the engine bench of release
1.3. The bench files in ``tb/`` are those of release 1.3 and are locked for
the 153.8 MHz grade, and sign-off's lock check finds none of its 25 locked
files missing or changed. The engine's RTL is unchanged, and the top's new stages
keep the cycle behaviour of every port, so the bench judges release 2.0 by
the same rules as release 1.3.

Only the case files changed. ``model/make_cases.py`` wrote them again for
REVISION 0x0300 and for the reset windows of section 2.3, and the model's
self-test passes 96 of 96. Sign-off runs the twelve runs of ``design.json``
at its ``core_clk`` of 6.5 ns, so the eleven single cases play at divider
13 and the last run plays five cases at both dividers. All twelve pass on
the RTL and on the top's synthesized and final netlists from four start
states each, and the engine bench's ten runs pass in the same way at the
engine level.

The bench was run once more at 7.5 ns, on the same RTL, with sign-off's
design and bench checks alone and a design description whose ``core_clk``
is 7.5 ns. The top's bench check passed 16 of 16 items, the twelve runs and
the checks of the applied clocks and reset, and the engine's passed 13 of
13, its ten runs and the same kind of checks. Sign-off takes the period
from ``design.json`` and does not repeat this run.

6.2 Whole-Chip Netlist Runs
---------------------------

The final netlists of both levels also run the chip bench as one chip, with
the engine's netlist in all four places (``check-chip-netlist``). At zero
delay all twelve runs pass at both dividers (``CHIP PASS``), with a
throughput of 100%, a latency of 544 cycles and a spread of 0 in the
workload run.

The runs with routed delays (``check-chip-sdf``) are made at the slow and
the fast corner with ``core_clk`` at 6.5 ns. Up to release 1.3 they were
made at the typical corner alone. Each corner plays the workload, bist and
faults runs and the run at both dividers, in its own folder
(``build/checks/chip/timed_slow`` and ``timed_fast``), and gives its own
verdict. Both must pass. The SDF of each level is written for one corner a
session, from that corner's Liberty, memory and engine views and the
sign-off parasitics. The inputs other than the clocks and resets are
delayed by that corner's mean ``core_clk`` arrival, which must lie inside
the period of ``design.json``.

In the clean run of release 2.0 all four runs passed at both corners
under that release's judge (``TIMED slow PASS`` and ``TIMED fast PASS``).
No violation fell on a synchronizer's first stage or outside the three
classes as that judge drew them. The slow corner listed 54 violations after
a reset assertion, all in the run at both dividers, and the fast corner
one. Froe-TCD Whole Chip: Final Netlist Simulation, section 7, gives the
runs in full, and section 7.2 below judges them again.

6.3 Judging the Timed Runs
--------------------------

A timed run passes when the bench passes and every timing-check violation
falls in one of the three classes of section 3. The rules below keep those
classes narrow.

- **Synchronizer first stages.** ``checks/sdf_sync_checks.py`` takes the
  data checks (setup and hold on ``D``) of the top's 24 synchronizer first
  stages off the top's SDF, and fails unless it finds every first stage that
  the netlist names. A sample inside the window then gives the old or the
  new value, as a resolved flop does, and not an unknown. With the checks in
  place, an unknown from a first stage of the Gray count at the fast corner
  was held by ``run_mature`` and then by the read side, and the resets part
  lost its decisions at rx edge 3021. The same run passed without the
  checks, with no other violation. The other checks of those cells stay.
- **Transients after a reset assertion.** A violation at most one core
  period of its own part after an assertion of either reset is listed with
  its delay after the assertion and its window, as section 3 gives. A run
  whose log lacks the chip monitor's assertion lines fails, as does a
  violation that cannot be placed in a part. The cases assert
  each reset at least 4.5 ns before the next edge of both clocks, so the
  ports have taken their reset values by the edge at which the bench checks
  them.
- **BIST results.** The chip monitor reads ``mbist_done`` and
  ``mbist_fail`` at the rising edge of ``core_clk``, a whole period after
  the registers that drive them change. At the slow corner the pins settle
  about 3.6 ns after the edge, which is after the falling edge at 6.5 ns,
  and a monitor that sampled at the falling edge counted 0 of the 6 failing
  tests of the faults run.

The planted fault of the timed check loads the ``rx_clk`` leaf net of
``u_rx_count.rx_count[4]`` a thousand times in the top's slow parasitics.
The net is found by the register that it clocks, since its name changes
with each layout, and the timed workload run must fail on it. On release
2.2's layout a hundred and three hundred times left the run passing, and a
thousand times ends it without a decision at rx edge 645.

6.4 Flat Timing of the Engine Boundary
--------------------------------------

The flat timing of both levels (``check-flat-top``) writes a table of the
engine boundary in func and bist at the slow corner. For every engine pin
class it gives the worst figure over the four engines against the engine's
own port budget. An input's figure is its arrival at the pin less the
engine's mean clock arrival, which is how the engine's constraints count the
top's share, and an output's figure is the time that the top takes after
the pin. The check fails on a class over its budget, on a class with no
timed path or no pin, on an engine pin that no class lists and on a table
that it cannot read. ``check-boundary-fault``, which loads the
``ctl_enable`` net of ``u_engine0`` a hundred times, fails it. The scan
classes carry chain data only in shift at 40 ns, where the sign-off of both
levels times them, so they are listed and not judged in func and bist.

The table of release 2.0 is given below, with the worse of func and bist in
each class. Func and bist give the same figures except in the output
control class, which takes 1.028 ns in func and 1.091 ns in bist.

==================  =========  =========  ========  =================================
Class               Figure     Budget     Margin    Worst pin
==================  =========  =========  ========  =================================
input window        1.686 ns   2.600 ns   +0.914    ``u_engine0/win_data[17]``
input control       1.517 ns   2.600 ns   +1.083    ``u_engine3/ctl_tail[4]``
input bist          1.728 ns   2.600 ns   +0.872    ``u_engine0/mbist_read``
input mbist_en      1.255 ns   3.900 ns   +2.645    ``u_engine2/mbist_en``
input core_rst_n    1.458 ns   3.250 ns   +1.792    ``u_engine2/core_rst_n``
output control      1.091 ns   2.600 ns   +1.509    ``u_engine1/sts_overrun`` (bist)
output decision     0.674 ns   2.600 ns   +1.926    ``u_engine1/dec_valid``
output bist         0.451 ns   2.600 ns   +2.149    ``u_engine2/mbist_fail[0]``
input, output scan  untimed    3.900 ns             listed, not judged
==================  =========  =========  ========  =================================

``make classes`` times the endpoint classes of the speed survey
(``checks/survey_classes.txt``) flat on the signed-off layouts, in func and
bist at the slow corner, and gives the endpoints, the failing endpoints and
the worst setup slack of each class. A class that matches no endpoint or has
no timed path stops the run, as a class named ``bogus`` did::

   FLAT ERROR: class bogus matches nothing

Its figures for release 2.0 are given in Froe-TCD Release 2.0: Records,
section 4.

6.5 Known Weaknesses
--------------------

Release 2.0 leaves the following unchecked.

- Sign-off plays restarts, bist, count, overrun, stress, faults and quiet
  at divider 13 only. Divider 15 is reached by the five cases of the run at
  both dividers, by the same run in the timed chip runs and by the one
  recorded run at 7.5 ns.
- No timed or gate-level run was made at 7.5 ns on the layouts of release
  2.0.
- The timed runs cover four of the twelve runs, at the slow and the fast
  corner. The typical corner is no longer simulated with delays.
- A timed run cannot show a slow path into a synchronizer's first stage,
  since its data checks are gone. Only the static bounds cover that path.
  The SDF edit, its expected count and the excused class all go by the
  instance name ``stage1``, so a register of another kind with that name
  would lose its data checks unseen.
- The transient class excuses any check within one core period after an
  assertion, and at a reset register within the clear delay and one period,
  also one on state that the reset does not clear, such as the
  setup check of ``u_reorder_ram1`` that failed 0.95 ns after a reset on
  release 1.3's layouts at the fast corner. The macro models' checks only
  report.
- Release 2.0's judge took the transient window from the run's slowest
  part, not from the part in which the violation falls. In the run at both
  dividers it accepted 13 setup checks of engine 2's macros 6.6 to 7.0 ns
  after an assertion in the resets part at divider 13, beyond its 6.5 ns
  period. Section 7.2 gives the judge that replaced it.
- Sign-off's mutant check of the top catches 26 of 30 mutants and 20 of 20
  in the control. The four survivors are those of release 1.3: the engine's
  traceback ``done`` never reset (7), the window unit's ``win_valid``
  compare stuck at 1 (9), the first stage of the ``mbist_en`` synchronizer
  never reset (18) and the engine's ``bist_enable`` never reset (23).

7. Release 2.1
==============

7.1 Bench and Cases
-------------------

Release 2.1 is verified with the same chip bench and engine bench, whose
files in ``tb/`` are still those of release 1.3. REVISION reads 0x0400
(base revision 4), so ``model/make_cases.py`` wrote the workload and config
cases again at both dividers, and every run of section 4 that reads
REVISION gives ``+revision=0x0400``.

The engine's registers that drive the macros' function ports have no reset
in release 2.1, for the reason given in section 7.2. These are the survivor
store's select, write, read and address registers and the sample buffer's
strobes and addresses. Each strobe is gated by ``run``, which the core reset
clears, so the strobes fall at the first edge after the reset and an access
that had started completes as it was set up (the Design Plan, section 4.5,
and the interface specification, section 9.3).

7.2 Reset Transients
--------------------

The judge of the timed runs takes the transient window from the part in
which a violation falls (section 3). Release 2.0's clean-run logs were
judged again by this rule, with the verdicts below.

=======  ================================  ========================================
Corner   Release 2.0's judge               Window of the part's own period
=======  ================================  ========================================
slow     PASS, 54 after an assertion       FAIL, 41 after an assertion, 13 others
fast     PASS, 1 after an assertion        PASS, 1 after an assertion
=======  ================================  ========================================

The 13 are setup checks of engine 2's macros in the resets part at divider
13, 6.6 to 7.0 ns after a core reset assertion in a part at 6.5 ns. The
``A_MEN`` and ``A_WEN`` pins of the survivor macros and ``A_ADDR`` of the
sample buffer changed 0.27 to 0.66 ns after the first macro clock edge
after the assertion, inside the hold window of that edge's access, because
the registers that drive them were cleared asynchronously. A write cut
short in this way leaves its word undefined, but the kit's macro model only
reports the check, so the simulation cannot show it. Release 2.1 removes
the cause in the design (section 7.1).

``check-transient-fault``, part of ``make checks-faults``, judges the bench
lines of release 2.0's run at both dividers at the slow corner with five of
its violations (``checks/transient_fault.txt``). One of them is a setup
check of engine 2's sample buffer 6.82 ns after a core reset assertion in
a part at 6.5 ns, which only the 7.5 ns window of the parts at divider 15
would excuse. A second copy replaces the violations by one setup check of
``u_input_stage.mature_seen``, a register with an asynchronous reset,
14.6 ns after a core reset assertion in a part at 6.5 ns, past the slow
corner's clear delay and one period. The case passes only when the judge
fails both runs on those checks.

7.3 Peak Power
--------------

The IR drop and current density check scales the currents of sign-off's
workload run to 1.25 times the workload's peak power. ``make peak-engine``
and ``make peak-top`` measure that peak. Each plays the workload run of the
level's sign-off activity run on the level's final netlist, with the value
changes of every net written to VCD. The run is cut into windows of one
block period (3,072 ns at either divider), stepped by 768 ns, and the power
of each window is computed from its own VCD with the libraries and the
typical parasitics of sign-off's power run. The highest window is the peak.

The measurement fails when the average of the windows differs from
sign-off's power figure by more than 3%, or when the simulated run ends
more than one step from sign-off's. The top counts each engine with the
engine's own measurement. Its peak is the highest window of its own cells
plus four times the engine's peak, wherever each falls, and only its own
cells are compared with sign-off's figure for them. On release 2.0's
layouts the engine peaked at 26.82 mW over an average of 25.01 mW (1.072
times), and the top at 122.66 mW.

``checks/ir_em.py`` takes the peak from the measured summary (``--peak``),
or from a stated figure (``--peak-basis-mw``) where none was measured, and
fails when it is given neither or both. It also fails on a summary that did
not pass or that was measured on another run. The drop at the workload is
judged against each budget, and the drop at 1.25 times peak against 1.25
times each budget. Every wire and via must stay under 60% of its DC limit
at 1.25 times peak. Release 2.0 took the workload's average as the peak.

7.4 Power Breakdown
-------------------

``make power-breakdown``, part of ``make checks``, breaks the power of each
level's sign-off run down in four tables: by unit, by clock gate, by cell
class and by macro access. It fails unless tables 1 and 3 each sum to the
run's power within 0.5%, and when it cannot read the run. The share of the
register clock pins is an estimate from the Liberty clock-pin energy of
each register, and the report marks it so.

7.5 Checks Seen to Fail
-----------------------

The fault cases of the checks of sections 7.2 to 7.4 are part of
``make checks-faults`` and are listed below. Each must end in failure.

=================================  ==========================================  ==============================
Fault case                         Input                                       Failure expected
=================================  ==========================================  ==============================
``check-transient-fault``          release 2.0's slow run at both dividers,    sample buffer check outside
                                   a sample buffer check 6.82 ns after an      its part's 6.5 ns window, and
                                   assertion at divider 13, and a reset        the register check outside its
                                   register's check 14.6 ns after one          clear delay and period
``peak-faults``                    the engine's windows against a copy of its  windows' average more than 3%
                                   run whose power figure is doubled           from sign-off's figure
``peak-faults``                    the engine's IR check without a peak        no peak given
IR cases of ``checks-faults``      every VDD current of the engine twenty      the IR check of the level,
                                   times over, and a VSS tap of the top cut    scaled to its measured peak
                                   off the grid
``check-power-breakdown-fault``    the engine's run without the power row of   table 1 and table 3 sums
                                   one survivor macro
=================================  ==========================================  ==============================

7.6 Known Weaknesses
--------------------

Release 2.1 leaves the following unchecked.

- The transient class still goes by time alone. Judged again, release
  2.0's slow run has six macro setup checks inside the 6.5 ns window, on the
  survivor0 macros of engines 0 and 3 and the sample buffer of engine 2,
  6.04 to 6.42 ns after the assertion, and all six are excused.
- The top's peak adds the highest window of its own cells to four engine
  peaks that need not coincide, so it can exceed what the chip draws in
  any one window.
- The peak is measured on the typical parasitics and with the workload run
  alone, and only the average of the windows is compared with sign-off.
- The register clock-pin share of the power breakdown is an estimate, and
  the sums of tables 1 and 3 do not check how power is split among rows.
