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
The run is of the layout with the first ``core_clk`` trunk buffer over the
port (``runs/top_route.rst``, section 2), and the sign-off run ended OPEN
with only ``levels`` open. The checks took 42 s on 4 threads. Every check
passes, with the figures below.

=================================  ==========================  ===============
Figure                             Top with four engines       Limit
=================================  ==========================  ===============
scan bits wrong, 21 chains         0 of 6,431                  0
unknown reset samples, netlist     0 of 2,551                  0
worst setup slack, flat            +0.284 ns                   0
worst hold slack, flat             +0.070 ns                   0
core_clk insertion delay           2.036 ns                    5.1 ns
core_clk skew                      0.306 ns                    0.8 ns
IR drop of both levels, VDD        0.511%                      1.6%
IR drop of both levels, VSS        0.852%                      1.6%
worst supply wire, via and tap     29.3%, 25.0% and 29.3%      48%
trunk width away from pins         0.40 um                     0.40 um
worst trunk wire and via           6.8%                        48%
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
func     +0.284 / +0.352    +2.806 / +0.070
shift    +0.284 / +0.352    +4.608 / +0.070
bist     +0.284 / +0.352    +2.806 / +0.070
=======  =================  =================

Each cell gives setup and then hold slack in ns. The worst setup path in
every mode is the clock crossing into ``u_reorder_read.block[0]``, bounded
to 7.5 ns, and the worst hold path ends at the port ``cfg_out_data[1]``.

Sign-off's top run, with the engines as timing views, gives +0.532 ns
setup at the same endpoint and +0.139 ns hold. The flat run reads the
kit's Liberty, not the flow platform's copy (``runs/checks_engine.rst``,
section 4), and this difference has not been measured again on this
layout.

The SDC's bound on the engines' ``core_rst_n`` and ``mbist_en`` pins names
hierarchical pins, at which no path ends in a flat netlist, so the reset
release into the engine registers is timed as recovery against
``core_clk``. It meets with the slack above.

The ``core_clk`` tree, from the top's pin to every register and macro clock
pin of both levels, measures as follows at the slow corner.

===============================  ==========  ======  =================
Figure                           Flat        Limit   Budget
===============================  ==========  ======  =================
insertion delay                  2.036 ns    5.1 ns  4.0 ns
skew, macros included            0.306 ns    0.8 ns  0.8 ns
===============================  ==========  ======  =================

The budget is the top trunk's and the engine tree's share together. The tree
has 7,359 sinks in every mode. The engines' BIST clock gates take their
enable from top registers, which case analysis does not reach, so they
count as clocked in each mode. The latest sink is
``u_window_unit.ctl_taps[20]``, and the widest pair runs from the port A
clock of ``u_reorder_ram0`` to ``u_engine2/u_traceback.dec_data[3]``.

5. IR Drop and Current Density
==============================

The top is fed at the ten ``TopMetal2`` points per rail that its sign-off
configuration names. Each is taken as a square as wide as its narrowest
wire, and its current is the sum over the segments that cross its edge.
The engines' drop from ``runs/checks_engine.rst`` is added to the top's.

=====  =======================  ===================  ===================  ===================
Rail   Drop                     Worst wire           Worst via            Worst tap
=====  =======================  ===================  ===================  ===================
VDD    5.833 mV (0.486%),       TopMetal2 at         TopVia2 at           TopMetal2 at
       with engine 0.511%       (1566.75, 1782.36),  (342.00, 12.24),     (1566.00, 1789.72),
                                3.00 um, 8.36 mA,    3 cuts, 5.21 mA,     3.00 um, 8.36 mA,
                                17.4%                17.4%                17.4%
VSS    9.896 mV (0.825%),       TopMetal2 at         TopVia2 at           TopMetal2 at
       with engine 0.852%       (1584.75, 1780.10),  (360.00, 1770.48),   (1584.00, 1789.72),
                                3.00 um, 14.06 mA,   3 cuts, 7.50 mA,     3.00 um, 14.06 mA,
                                29.3%                25.0%                29.3%
=====  =======================  ===================  ===================  ===================

The worst wires are the ``TopMetal2`` straps next to the north taps, which
carry the most current. The worst VSS drop lies at ``u_engine2``.

6. Clock Trunk
==============

At the top the trunk is every net from the ``core_clk`` pin to the four
engine clock pins. Each engine's first two levels are checked in its own run
(``runs/checks_engine.rst``, section 6).

==================  ========  ========  ========  =========  =======  ========
Net                 C (pF)    Iavg mA   Ipk mA    Irms mA    Taper    Worst %
==================  ========  ========  ========  =========  =======  ========
core_clk            0.0203    0.0036    0.450     0.057      0.96 um  0.89
clk_spine1954       0.0336    0.0059    0.745     0.094      0.00 um  1.48
clk_spine1953       0.0829    0.0133    1.674     0.211      1.38 um  3.32
clk_spine1952       0.0363    0.0064    0.807     0.102      0.25 um  1.60
clk_centre1951      0.0836    0.0147    1.857     0.234      1.21 um  3.68
clk_east1948        0.0586    0.0103    1.300     0.164      1.10 um  2.58
clk_west1947        0.0622    0.0109    1.381     0.174      1.10 um  6.84
==================  ========  ========  ========  =========  =======  ========

On the layout before the first trunk buffer was moved, the check failed on
the pin net, whose 10.56 um jog on ``Metal5`` next to the port pin was
written as taper. The fix is described in ``runs/top_route.rst``, section 2.

=====================================  ==================  ==================
Pin net ``core_clk``                   Before              After
=====================================  ==================  ==================
longest stretch at the default width   10.56 um, Metal5    0.96 um, Metal4
check                                  TRUNK FAIL          TRUNK PASS
=====================================  ==================  ==================

Peak and RMS currents are given for the top's typical clock slew of 59 ps.
Every net carries ``clock_double``. The worst share lies at the 1.10 um
Metal1 taper into the west branch buffer. The capacitance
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
