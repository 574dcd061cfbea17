..
   ===========================================================================
   interface.rst -- ports, registers and configuration packets
   ===========================================================================

====================================
Froe-TCD Trellis Decoder: Interface
====================================

1. Conventions
==============

A cycle is one rising edge of the clock named. A transfer on a valid/ready
link happens at an edge where both are high. Edge ``c + n`` is the ``n``-th
edge of the same clock after edge ``c``. Multi-bit values are two's
complement where signed. Decision words are 12 bits, pair A in bits 2:0,
B in 5:3, C in 8:6 and D in 11:9, each a 3-bit level from -2 to +2.

2. Top-Level Ports
==================

The ports of ``froe_tcd`` are listed below by interface.

=================  =====  ======  ==========  ======  =================================================
Port               Dir    Width   Clock       Edge    Function
=================  =====  ======  ==========  ======  =================================================
core_clk           in     1                   south   core clock, 6.5 or 7.5 ns
core_rst_n         in     1       async       south   core reset, active low
rx_clk             in     1                   east    receive clock, 8.0 ns
rx_rst_n           in     1       async       east    receive reset, active low
ffe_valid          in     1       core_clk    west    sample valid
ffe_data           in     32      core_clk    west    samples, pair A in 7:0 to pair D in 31:24
pcs_valid          out    1       rx_clk      east    decision valid
pcs_data           out    12      rx_clk      east    decision word
cfg_in_valid       in     1       core_clk    south   request word valid
cfg_in_ready       out    1       core_clk    south   request word taken
cfg_in_data        in     16      core_clk    south   request word
cfg_out_valid      out    1       core_clk    south   response word valid
cfg_out_ready      in     1       core_clk    south   response word taken
cfg_out_data       out    16      core_clk    south   response word
mbist_en           in     1       static      south   BIST mode; a rise starts one test
mbist_done         out    1       core_clk    south   test finished, held while ``mbist_en`` is high
mbist_fail         out    1       core_clk    south   any macro failed, valid with ``mbist_done``
scan_en            in     1       static      south   scan shift enable
test_mode          in     1       static      south   test mode, opens every clock gate
scan_in            in     21      shift       south   chain inputs
scan_out           out    21      shift       south   chain outputs
=================  =====  ======  ==========  ======  =================================================

Scan bits ``4e`` to ``4e + 3`` are engine ``e``'s chains, bits 16 to 19 the
top's ``core_clk`` chains and bit 20 its ``rx_clk`` chain. In the RTL the
scan outputs are tied low; the chains are stitched in the layout.

3. FFE Hand-Off
===============

The FFE is fed from the receive clock and hands its samples to the core
clock. The latency of section 7 counts from the following hand-off, which
the testbench's FFE model reproduces:

1. At ``rx_clk`` edge ``n`` the FFE takes sample ``n`` from its source into
   the next entry of a four-entry ring, filled in the order that samples are
   taken, and inverts a toggle flag, both on ``rx_clk``. A sample that the
   source drops is not taken and does not toggle the flag.
2. Two ``core_clk`` flip-flops synchronize the flag, and a third holds the
   synchronized value of the cycle before.
3. At each ``core_clk`` edge at which the second and third flip-flops differ
   (before the edge), the next sample in order is loaded from the ring into
   the output register and ``ffe_valid`` is high for the cycle after that
   edge; otherwise ``ffe_valid`` is low for that cycle.

A sample is transferred at the ``core_clk`` edge at which ``ffe_valid`` is
high. The pattern of low cycles follows from the two clocks, as listed
below.

=======  ==========  ======================  ===================  =====================================
Divider  core_clk    16 core periods equal   ``ffe_valid`` low    Low cycles apart
=======  ==========  ======================  ===================  =====================================
15       7.5 ns      15 receive periods      1 cycle in 16        15 or 16, 17 at the clocks' tolerance
13       6.5 ns      13 receive periods      3 cycles in 16       5 or 6
=======  ==========  ======================  ===================  =====================================

Each clock must lie within ±100 ppm of its nominal frequency, which is the
clocks' tolerance in the table. IEEE 802.3, clause 40, gives the symbol
clock as 125.00 MHz ± 0.01%.

4. Runs
=======

4.1 Start
---------

A run starts with the first sample transferred at or after the edges given
below, while ``mbist_en`` is low and the gap window of section 4.3 is
closed.

=============================  ==============================================
Event                          First sample of the next run
=============================  ==============================================
``core_rst_n`` released        edge ``r + 64``, ``r`` the first edge with ``core_rst_n`` high
gap detected at edge ``g``     edge ``g + 16``
restart command                edge ``c + 16``, ``c`` the transfer of its second word
``mbist_en`` falls             edge ``b + 16``, ``b`` the first edge with ``mbist_en`` low
=============================  ==============================================

The edge counts are the same at both dividers. Where several of these events
meet, the next run starts after the latest of their edges. Samples before
that edge are discarded. The samples of a run are numbered from 0.

4.2 End
-------

A run ends at the edge of a gap, at edge ``c + 1`` of a restart command, at
a core reset, and at edge ``m + 1`` for BIST, ``m`` being the first edge with
``mbist_en`` high. The sample at edge ``m`` still joins the run, because
``mbist_en`` passes a two-stage synchronizer. The engines drop all work of
the run. ``pcs_valid`` is low at the sixth ``rx_clk`` edge after the run
ends at the latest. Before then it may still rise, when the run ends just
before its output start, and every decision given is correct.

A gap sets ``ERRORS.GAP``, and a restart, a reset and BIST set nothing. A
low at the edge at which a restart or BIST ends the run still completes a
gap. The next run then follows the latest of the edges of section 4.1 (a
gap at ``c + 1`` gives ``c + 17``, for example).

4.3 Gaps
--------

Every low cycle of ``ffe_valid``, in a run or out of one, opens the gap
window: a low at edge ``e`` opens edges ``e + 1`` to ``e + G``, and each low
replaces the window of the low before it. ``G`` is 11 at divider 15 and 4 at
divider 13, taken from the run's divider for a low in a run and from the
divider that CLOCK holds at edge ``e`` for a low outside one (section 8.7).

During a run, ``ffe_valid`` low at an edge inside the window of the low
before it is a gap, and the run ends at that edge. A run starts only after
the window has closed, so its first low never completes a gap. A low before
the run's first sample, such as that of a sample lost in the quiet period,
delays the start until the window closes and sets nothing. A sample lost in
a run, among its first samples or later, adds a low within ``G`` edges of a
legal low of the same run, so it always ends the run by a gap.

4.4 Windows and taps
--------------------

``W``, ``T`` and ``DIVIDER`` are read together when a run starts and hold for
the whole run. A write to WINDOW or CLOCK that takes effect at edge ``s + 1``
or earlier, ``s`` being the transfer of the run's first sample, applies to
that run, and a later one applies from the next run. A tap commit whose
second word transfers at edge ``c`` applies to every block whose first
sample transfers at edge ``c + 8`` or later, in the engine and in the
tentative slicer, and to no block whose first sample transfers at edge
``c + 2`` or earlier; between those edges the order is free. Writes to the
tap shadow registers never reach a block until a commit.

5. Configuration Links
======================

5.1 Packets
-----------

Every request is two words on ``cfg_in`` and gets one response of two words
on ``cfg_out``, in order. The word formats are given below.

==========  =========  ==========================================================
Word        Bits       Content
==========  =========  ==========================================================
request 0   15:12      command: 1 write, 2 read; any other is refused
request 0   11:0       register address
request 1   15:0       write data; ignored by a read
response 0  15:12      code (table below)
response 0  11:0       the request's address
response 1  15:0       read data; 0 for a write or a refused request
==========  =========  ==========================================================

The response codes are the following.

=====  ===================================================================
Code   Meaning
=====  ===================================================================
0      done
1      unknown command
2      no register at that address
3      value out of range (``W`` or ``T`` above 16, ``DIVIDER`` not 13 or 15); nothing is written
4      write to a read-only register; nothing is written
=====  ===================================================================

Where several codes apply, the lowest is given. A refused request (codes 1
to 4) sets ``ERRORS.CMD``.

5.2 Flow control
----------------

The decoder takes one request at a time. ``cfg_in_ready`` is high while it
waits for a request word and low from the transfer of a request's second word
until the transfer of the response's second word, and rises after that edge.
The first response word is valid no later than edge ``c + 4``, where ``c``
is the transfer of the request's second word, and the request takes effect
(a register write, a commit, a restart) at edge ``c + 1``. A valid response
word holds until it is taken. The second word is valid from the edge after
the first word transfers. While ``cfg_out_ready`` is low the response waits
and further requests wait in turn.

6. Resets
=========

6.1 Each reset alone
--------------------

=============  =============================================================
Reset          Effect
=============  =============================================================
core_rst_n     clears the input stage, window unit, slicer, engines, packet
               decoder and registers (taps 0, ``W = T = 16``), BIST controller
               and reorder write side; clears the ``rx_clk`` cycle count
               through its own synchronizer on ``rx_clk``; the read side
               sees the run flag fall and drops ``pcs_valid``
rx_rst_n       clears the read side and output stage; ``pcs_valid`` is low
               until the read side rejoins the run at the first block whose
               first decision the PCS takes at ``rx_clk`` edge ``e + 8`` or
               later, ``e`` being the first ``rx_clk`` edge with ``rx_rst_n``
               high, with the same latency as before; the core side and the
               count go on
=============  =============================================================

6.2 Ports during reset
----------------------

No port takes a transfer while the logic behind it is in reset.
``cfg_in_ready`` and ``cfg_out_valid`` are low from the assertion of
``core_rst_n`` and at edges ``r`` to ``r + 2``, where ``r`` is the first edge
with ``core_rst_n`` high. ``cfg_in_ready`` rises after edge ``r + 2``, so the
first word can transfer at edge ``r + 3`` and a word offered earlier waits. Samples are discarded as section 4.1
says. ``pcs_valid`` is low while ``rx_rst_n`` is low and until the rejoin.
``mbist_done`` and ``mbist_fail`` are low during a core reset.

6.3 Minimum length
------------------

Each reset must be held low for at least 4 ``rx_clk`` periods (32 ns) in
functional and BIST modes. That covers both two-stage synchronizers of the
slower clock and the count's reset synchronizer, and every pipeline that a
reset clears is cleared asynchronously. The resets may overlap in any way.

6.4 Reset timing
----------------

Both resets are asynchronous, and the rules above count from the edge at
which the chip takes the change. A release less than the clock insertion (up
to 2.2 ns at the slow corner) after an edge at the pins may be taken at that
edge, so ``r`` is then one edge earlier than the first edge with the reset
high at the pins. At the slow corner the outputs take their reset values
within 4.5 ns of an assertion at the pins. The path through the
synchronizers, the reset tree, the port registers and the output buffers is
at most 3.91 ns, and the rest is margin. An assertion less than 4.5 ns
before an edge may not have reached the ports at that edge. A release later
in the period and an assertion earlier give exactly the edges of sections
4.1 and 6.2.

7. Output and Latency
=====================

``pcs_valid`` is high, one decision a cycle, from the output start of a run
until the run ends. The decision of sample ``s`` of a run (``s >= W``) is taken
from ``pcs_data`` by the PCS at the ``rx_clk`` edge 544 cycles after the edge
at which the FFE took the sample (section 3), so it is launched one edge
before. ``pcs_data`` is 0 while ``pcs_valid`` is low.
The first ``W`` samples of each run are never decided. A wrong block tag on
the read side ends the run's output and sets ``ERRORS.TAG``. ``pcs_valid``
then stays low until the next run, or until an ``rx_rst_n`` lets the read
side rejoin the same run at a block start.

8. Registers
============

8.1 Register map
----------------

The registers are 16 bits wide. Reserved bits read 0 and ignore writes. The
map is given below, with the release in which each register first appears.

=========  ===========  ======  =======  ============================================
Address    Name         Access  Release  Content
=========  ===========  ======  =======  ============================================
0x000      ID           RO      1.0      bits 15:4 0x7C0, bits 3:0 ``TAPS``
0x001      CONTROL      WO      1.0      bit 0 restart, bit 1 commit taps; reads 0
0x002      WINDOW       RW      1.0      bits 4:0 ``W``, bits 12:8 ``T``; reset 0x1010
0x003      STATUS       RO      1.0      live state (section 8.2)
0x004      ERRORS       RW1C    1.0      sticky errors (section 8.3)
0x005      BIST         RO      1.0      bits 13:0 fail per macro, bit 15 done
0x006      REVISION     RO      1.1      base and metal revision (section 8.5)
0x007      LATENCY      RO      1.2      decoder latency, 0x0220 (section 8.6)
0x008      CLOCK        RW      1.3      bits 3:0 ``DIVIDER``; reset 0x000F (section 8.7)
0x010 +i   TAP i        RW      1.0      shadow taps ``2i`` (bits 7:0), ``2i+1`` (15:8)
=========  ===========  ======  =======  ============================================

Tap addresses run from 0x010 to ``0x010 + 2*TAPS - 1``. Every other address
above 0x008 is refused with code 2. A release older than a register refuses
its address with code 2 as well, as release 1.1 does for 0x007 and release
1.2 for 0x008. Tap ``n`` is pair ``floor(n / TAPS)`` (A = 0) at delay ``(n
mod TAPS) + 1``, an 8-bit two's complement number in sample units per level.
A write of 1 to CONTROL bit 1 copies every shadow tap into the pending set in
one cycle (section 4.4); a write of 1 to bit 0 ends the run (section 4.2).
Both bits together commit first and then restart.

8.2 STATUS
----------

=====  ===========  ===================================================
Bit    Name         Set while
=====  ===========  ===================================================
0      RUN          a run is active on the core side
1      OUT          the read side gives decisions (synchronized)
2      BIST_BUSY    the BIST controller runs
3      BIST_DONE    the test has finished and ``mbist_en`` is high
4      BIST_FAIL    the finished test found a fault
=====  ===========  ===================================================

8.3 ERRORS
----------

Each bit is set by its event and cleared by writing 1 to it. When an event
and a clearing write meet in one cycle the bit stays set. A read returns the
bits as they were before the edge at which the read takes effect, so an error
raised in that cycle shows in the next read. A gap at edge ``g`` sets GAP at
edge ``g + 2``, and a refused request sets CMD at its edge ``c + 1``.

=====  ===========  ===================================================
Bit    Name         Set by
=====  ===========  ===================================================
0      GAP          an input gap (section 4.3)
1      TAG          a wrong block tag on the read side
2      OVERRUN      a block that reached a busy engine, or two engines
                    writing one reorder macro at once
3      CMD          a refused request
=====  ===========  ===================================================

8.4 BIST
--------

A rise of ``mbist_en`` ends any run and starts one March C- test of all 14
macros, which ends within 3,000 cycles. ``mbist_done`` then rises and stays
high, with ``mbist_fail``, until ``mbist_en`` falls, and both are low at edge
``b + 2``, ``b`` being the first edge with ``mbist_en`` low. ``mbist_en``
high at the release of ``core_rst_n`` counts as a rise. The BIST register
keeps the result until the next test or a core reset. A test clears the
register at edge ``m + 2``, ``m`` being the first edge with ``mbist_en``
high, and a test cut short leaves it clear. Its fail bits are, from bit
0: engine 0's sample buffer, survivor macro 0 and survivor macro 1, the same
for engines 1 to 3 (bits 3 to 11), then reorder macros 0 and 1 (bits 12 and
13). The links stay in service during a test.

8.5 REVISION
------------

REVISION gives the revision of the silicon. The base revision is a constant
of the RTL. Each bit of the metal revision is the output of a buffer
(``u_metal_revision.u_bit0`` to ``u_bit3``) whose input is wired to one of a
pair of tie cells placed beside it, the tie-low cell ``u_low0`` to ``u_low3``
or the tie-high cell ``u_high0`` to ``u_high3``. A change on one metal or via
layer can move the input to the other cell and flip the bit. Release 1.1 has
every buffer wired to its tie-low cell and reads 0x0100. Release 1.2 moves
bit 0 to its tie-high cell ``u_high0`` by a new Metal2 bridge, leaves bits
1 to 3 on their tie-low cells, and reads 0x0101. Release 1.3 has base
revision 2 with every buffer on its tie-low cell, and reads 0x0200. Release
2.0 has base revision 3 with every buffer on its tie-low cell, and reads
0x0300, release 2.1 has base revision 4 and reads 0x0400, and release 2.2
has base revision 5 and reads 0x0500. No reset, mode or command changes the
register.

The fields are listed below.

=====  ===========  ===================================================
Bits   Name         Content
=====  ===========  ===================================================
15:8   BASE         base revision, 3 in release 2.0, 2 in 1.3, 1 before
7:4                 reserved
3:0    METAL        metal revision, 1 in release 1.2 and 0 in the others
=====  ===========  ===================================================

8.6 LATENCY
-----------

LATENCY reads 0x0220 (544), the fixed latency of section 7 in ``rx_clk``
cycles. It counts from the ``rx_clk`` edge at which the FFE takes a sample
(section 3) to the edge at which the PCS takes that sample's decision from
``pcs_data``. The value is a constant of the design, the same in every run
and at both dividers, and no reset or command changes it. The chip's PTP
timestamping reads it to correct each timestamp by the decoder's latency.

A read gives code 0 and leaves ``ERRORS`` unchanged. A write is refused with
code 4 and sets ``ERRORS.CMD``, as a write to REVISION does.

8.7 CLOCK
---------

CLOCK holds the divider of the PHY's 2 GHz synthesizer that gives
``core_clk``. Software must write the divider of the clock actually fed to
``core_clk``: 15 at 7.5 ns and 13 at 6.5 ns. ``rx_clk`` stays at 8.0 ns
with both. The gap rule (section 4.3) and the input stage's time base follow
the divider, and the latency of section 7 is the same with both. The fields
are listed below.

=====  ===========  ===================================================
Bits   Name         Content
=====  ===========  ===================================================
15:4                reserved
3:0    DIVIDER      core clock divider, 13 or 15; reset 15
=====  ===========  ===================================================

A write whose bits 3:0 are 13 or 15 is taken, and bits 15:4 are ignored. A
write of any other value in bits 3:0 is refused with code 3, writes nothing
and sets ``ERRORS.CMD``. A read returns the stored ``DIVIDER`` with 0 in
bits 15:4. A run takes ``DIVIDER`` together with ``W`` and ``T``, at the
edge given in section 4.4, and keeps it to its end. A core reset sets 15.

9. Engine Ports
===============

The engine ``tcd_engine`` has the ports below, all on ``core_clk``.

=============  =====  ============  ==============================================
Port           Dir    Width         Function
=============  =====  ============  ==============================================
core_clk       in     1             core clock
core_rst_n     in     1             the top's synchronized core reset
win_valid      in     1             a sample of one of this engine's blocks
win_first      in     1             with ``win_valid``: the block's first sample
win_data       in     32            sample, broadcast
win_seed       in     ``12*TAPS``   seed, broadcast, valid with ``win_first``
dec_valid      out    1             a decision
dec_last       out    1             with ``dec_valid``: the block's first decided symbol
dec_data       out    12            decision word
ctl_taps       in     ``32*TAPS``   tap ``n`` in bits ``8n+7 : 8n``
ctl_warmup     in     5             ``W``
ctl_tail       in     5             ``T``
ctl_enable     in     1             low: drop all work and stay idle
sts_overrun    out    1             one-cycle pulse: ``win_first`` met a busy half
mbist_en       in     1             BIST mode, registered at the input (section 9.4)
mbist_addr     in     8             BIST address
mbist_data     in     1             background, written and expected on every bit
mbist_write    in     1             BIST write strobe
mbist_read     in     1             BIST read strobe
mbist_port     in     1             sample buffer port: 0 A, 1 B
mbist_fail     out    3             sticky: sample buffer, survivor 0, survivor 1
scan_en        in     1             scan shift enable
test_mode      in     1             test mode
scan_in        in     4             chain inputs
scan_out       out    4             chain outputs, tied low in the RTL
=============  =====  ============  ==============================================

9.1 Blocks
----------

A block arrives as ``L = W + 96 + T`` cycles with ``win_valid`` high, not
necessarily consecutive, the first with ``win_first`` at edge ``f``. Sample
``i`` of the block (the first is 0) arrives no later than edge ``f + 2i``.
``ctl_taps``, ``ctl_warmup``, ``ctl_tail`` and ``win_seed`` are sampled at
the ``win_first`` edge, where ``W`` and ``T`` are at most 16. The 96
decisions of a block leave at most one a cycle, in reverse order, the last
with ``dec_last``, and the last of them no later than 560 cycles after
``win_first``. ``dec_last`` and ``dec_data`` are 0 while ``dec_valid`` is low.

The forward pass of a taken block holds the engine from edge ``f`` to edge
``f + 3L + 3``. Its traceback starts at edge ``f + 387`` whatever ``W`` and
``T`` are, unless the block is dropped first. If the engine takes no other
``win_first`` before the block's first decision, ``dec_valid`` rises with
that decision at edge ``f + T + 391``. A ``win_first`` at edge ``e`` has the
outcome of the first row below that applies.

=================================================================  =====================================
Condition at edge ``e``                                            Outcome
=================================================================  =====================================
``win_valid`` low                                                  ignored
``ctl_enable`` low at edge ``e``, or low or in reset at ``e - 1``  no block; the sample is ignored
a forward pass holds the engine                                    refused: ``sts_overrun`` is high for
                                                                   the cycle after edge ``e``, and the
                                                                   sample is dropped
otherwise                                                          the block is taken
=================================================================  =====================================

``sts_overrun`` is low in every other cycle. A sample without ``win_first``
goes to the taken block whose window is still open, up to its ``L``-th
sample, also after a refused ``win_first``, so a block that an early
``win_first`` cuts into is completed by the samples that follow. Any other
sample is ignored.

9.2 Run Ends and Modes
----------------------

At the first edge with ``ctl_enable`` low the engine drops all work. No
decision of that work leaves from the next cycle on, and its forward pass no
longer holds the engine. The window unit keeps ``ctl_enable`` low for at
least 4 cycles at every run end, and a shorter low has the same effect.

``mbist_en`` is high only while ``ctl_enable`` is low, because BIST ends the
run. Where both are high at an edge, the decisions and ``sts_overrun`` are
undefined until ``ctl_enable`` has been low at an edge.

Decisions are defined only with ``test_mode`` and ``scan_en`` low, because
``test_mode`` opens every clock gate, which changes the function.

9.3 Reset
---------

``core_rst_n`` may be asserted at any time. It is released just after an
edge, once it has been low at two edges or more. From its assertion on,
before the next edge, ``dec_valid``, ``dec_last``, ``dec_data``,
``sts_overrun`` and ``mbist_fail`` are 0, and they stay 0 while it is low,
whatever the other inputs do. The reset drops all work and clears the BIST
flags, and the macros keep their contents: no access that had started is
cut short, since the macros' function strobes fall at an edge. A reset
during BIST may leave the word of the BIST access in flight undefined,
which the next BIST writes again. The first edge with
``core_rst_n`` high takes no block (section 9.1).

9.4 BIST
--------

The engine registers ``mbist_en`` at its input in one flip-flop, which
``core_rst_n`` resets to 0, and every part of the engine takes that copy.
Each strobe acts on all three macros at ``mbist_addr``, on the sample buffer
through the port that ``mbist_port`` selects. A strobe at edge ``e`` acts on
the macros at edge ``e + 1`` when ``mbist_en`` was high at edges ``e - 1``
and ``e``, and is ignored otherwise, so strobes act from the second edge
after ``mbist_en`` rises. A read is compared with the ``mbist_data`` of its
own strobe, and a mismatch sets the macro's fail flag by edge ``e + 4`` when
``mbist_en`` is still high at edge ``e + 2``. The flags are 0 from the second
edge with ``mbist_en`` low on.
