..
   ===========================================================================
   checks_top.rst -- checks beside sign-off on the routed top
   ===========================================================================

===========================================
Froe-TCD Top Layout: Checks Beside Sign-Off
===========================================

1. Result
=========

The top-level checks were run with ``make checks-top`` on the top's sign-off
run of ``build/layout_top/eco.def`` (``build/signoff/froe_tcd``), with the
four engine copies taken from the engine's run of ``runs/checks_engine.rst``.
They took 40 s on 4 threads. Every check passes, with the figures below.
The sign-off run itself ended FAIL in DRC, LVS, crossings, mutants and
levels, none of which these checks touch.

=================================  ==========================  ===============
Figure                             Top with four engines       Limit
=================================  ==========================  ===============
scan bits wrong, 21 chains         0 of 6,431                  0
unknown reset samples, netlist     0 of 2,551                  0
worst setup slack, flat            +0.594 ns                   0
worst hold slack, flat             +0.063 ns                   0
core_clk insertion delay           2.048 ns                    5.1 ns
core_clk skew                      0.242 ns                    0.8 ns
IR drop of both levels, VDD        0.201%                      1.6%
IR drop of both levels, VSS        0.251%                      1.6%
worst supply wire, via and tap     24.6%, 4.1% and 6.4%        48%
trunk width away from pins         0.40 um                     0.40 um
worst trunk wire and via           7.3%                        48%
netlist throughput                 100%                        100%
netlist latency and spread         544 and 0 cycles            544 and 0
netlist BIST run                   passes                      passes
=================================  ==========================  ===============

The make targets are ``check-scan-top``, ``check-reset-top``,
``check-flat-top``, ``check-ir-top``, ``check-trunk-top`` and
``check-netlist-top``.

2. Scan Shift
=============

The top's final netlist was simulated with four copies of the engine's
final netlist. Bits 0 to 15 are the engines' chains, of 403 and 404 flops,
bits 16 to 19 the top's ``core_clk`` chains and bit 20 its ``rx_clk``
chain, with the lengths of ``build/layout_top/scan_chains.txt``.

::

   SCAN chain 16: 217 flops, 443 bits out, 0 wrong
   SCAN chain 17: 217 flops, 443 bits out, 0 wrong
   SCAN chain 18: 217 flops, 443 bits out, 0 wrong
   SCAN chain 19: 218 flops, 442 bits out, 0 wrong
   SCAN chain 20: 108 flops, 552 bits out, 0 wrong
   SCAN PASS: 21 chains

3. Reset
========

The bench of the RTL check (``checks/reset_top_tb.sv``) ran on the final
netlists of both levels. All 21 control outputs, the engines' included,
were known in each of 2,551 samples from 1 ns after the resets fell.

4. Flat Timing
==============

Both levels were read flat, the top's parasitics as they are and the
engine's once under each of ``u_engine0`` to ``u_engine3``. Every driven net
carries parasitics. The 37 drivers without them are buffers whose outputs
are open, 16 of them in the engines. The worst slacks are listed below.

=======  =================  =================
Mode     slow               fast
=======  =================  =================
func     +0.594 / +0.312    +2.692 / +0.063
shift    +0.721 / +0.312    +4.733 / +0.063
bist     +0.594 / +0.312    +2.692 / +0.063
=======  =================  =================

Each cell gives setup and then hold slack in ns. The worst setup path ends
at ``u_slicer.history[10]`` and the worst hold path at the port
``cfg_out_data[6]``. In shift mode the worst setup path is a clock crossing
into ``u_reorder_read.block[0]``, bounded to 7.5 ns in every mode.

Sign-off's top run, with the engines as timing views, gives +0.856 ns
setup and +0.134 ns hold. Read with the flow platform's Liberty, as
sign-off reads it, the flat run gives +0.854 ns at the same endpoint, so
the lower flat slack comes from the Liberty revision alone
(``runs/checks_engine.rst``, section 4). No path into, out of or inside an
engine is worse than the top's own.

The SDC's bound on the engines' ``core_rst_n`` and ``mbist_en`` pins names
hierarchical pins, at which no path ends in a flat netlist, so the reset
release into the engine registers is timed as recovery against
``core_clk``. It meets with the slack above.

The ``core_clk`` tree, from the top's pin to every register and macro clock
pin of both levels, measures as follows at the slow corner.

===============================  ==========  ======  =================
Figure                           Flat        Limit   Budget
===============================  ==========  ======  =================
insertion delay                  2.048 ns    5.1 ns  4.0 ns
skew, macros included            0.242 ns    0.8 ns  0.8 ns
===============================  ==========  ======  =================

The budget is the top trunk's and the engine tree's share together. The tree
has 7,359 sinks in every mode. The engines' BIST clock gates take their
enable from top registers, which case analysis does not reach, so they
count as clocked in each mode. The latest sink is
``u_engine2/u_branch_unit.b_nonzero[21]``, and the sample buffer of
``u_engine1`` is reached first.

5. IR Drop and Current Density
==============================

The top is fed at the ten ``TopMetal2`` points per rail that its sign-off
configuration names. Each is taken as a square as wide as its narrowest
wire, and its current is the sum over the segments that cross its edge.
The engines' drop from ``runs/checks_engine.rst`` is added to the top's.

=====  ===================  ==============================  ==============================  ==============================
Rail   Drop                 Worst wire                      Worst via                       Worst tap
=====  ===================  ==============================  ==============================  ==============================
VDD    2.110 mV (0.176%),   Metal1 at (1351.20, 903.42),    TopVia2 at (1566.00, 12.24),    TopMetal2 at (1566.00,
       with engine 0.201%   0.44 um, 70.1 uA, 15.9%         3 cuts, 1.23 mA, 4.1%           1789.72), 3.00 um, 2.39 mA,
                                                                                            5.0%
VSS    2.687 mV (0.224%),   Metal1 at (1368.00, 907.20),    TopVia2 at (1584.00, 1770.48),  TopMetal2 at (1584.00,
       with engine 0.251%   0.44 um, 108 uA, 24.6%          3 cuts, 1.12 mA, 3.7%           1789.72), 3.00 um, 3.06 mA,
                                                                                            6.4%
=====  ===================  ==============================  ==============================  ==============================

The worst wires are rails in the spine, next to its densest cells. The
north taps carry the most current.

6. Clock Trunk
==============

At the top the trunk is every net from the ``core_clk`` pin to the four
engine clock pins. Each engine's first two levels are checked in its own run
(``runs/checks_engine.rst``, section 6).

==================  ========  ========  ========  =========  =======  ========
Net                 C (pF)    Iavg mA   Ipk mA    Irms mA    Taper    Worst %
==================  ========  ========  ========  =========  =======  ========
core_clk            0.0207    0.0036    0.475     0.059      0.96 um  0.91
clk_spine2106       0.0321    0.0057    0.737     0.091      0.25 um  1.41
clk_spine2105       0.0966    0.0155    2.015     0.250      1.26 um  3.86
clk_spine2104       0.0386    0.0068    0.885     0.110      0.84 um  1.70
clk_centre2103      0.0804    0.0142    1.845     0.229      0.96 um  3.54
clk_west2099        0.0655    0.0115    1.502     0.186      1.10 um  7.20
clk_east2100        0.0663    0.0117    1.522     0.189      1.10 um  7.30
==================  ========  ========  ========  =========  =======  ========

Peak and RMS currents are given for the top's typical clock slew of 58 ps.
Every net carries ``clock_double``. The worst shares lie at the 1.10 um
Metal1 tapers into the buffers that drive the engine pins. The capacitance
includes the engines' ``core_clk`` pins at 14.1 fF each, from the engine's
typical timing view.

7. Netlist Function
===================

The top's gatesim runs the bench on the top's final netlist with the
engines as RTL. All four starts of the workload give a throughput of 100%,
a latency of 544 cycles and a spread of 0, and the BIST run passes. The
engine's final netlist was run inside the top's RTL by the engine's own
sign-off, so each level's netlist is covered once.

8. Open and Unchecked
=====================

- No bench run covers the final netlists of both levels together.
- The flat timing reads the kit's Liberty, as the engine check does, and
  not the flow platform's copy that sign-off reads.
- The flat run finds the engines' BIST gates clocked in every mode, so the
  insertion and skew include the BIST clock pins even in func mode.
