..
   ===========================================================================
   checks_engine.rst -- checks beside sign-off on the routed engine
   ===========================================================================

==============================================
Froe-TCD Engine Layout: Checks Beside Sign-Off
==============================================

1. Result
=========

The checks in ``checks/`` measure what the sign-off command leaves out. They
were run with ``make checks-engine`` on the engine's sign-off run of
``build/layout/eco.def`` (``build/signoff/tcd_engine``) and took 24 s on 4
threads. Every check passes, with the figures below.

=================================  ==========================  ===============
Figure                             Engine                      Limit
=================================  ==========================  ===============
scan bits wrong, 4 chains          0 of 1,027                  0
unknown reset samples, RTL         0 of 2,551                  0
unknown reset samples, netlist     0 of 577                    0
worst setup slack, flat            +0.803 ns                   0
worst hold slack, flat             +0.098 ns                   0
core_clk insertion delay           1.335 ns                    5.1 ns
core_clk skew                      0.236 ns                    0.8 ns
IR drop, VDD and VSS               0.025% and 0.027%           1.6% with top
worst supply wire, via and tap     9.0%, 0.85% and 1.3%        48%
trunk width away from pins         0.40 um                     0.40 um
worst trunk wire and via           4.8%                        48%
netlist throughput                 100%                        100%
netlist latency and spread         544 and 0 cycles            544 and 0
netlist BIST run                   passes                      passes
=================================  ==========================  ===============

Current densities are given as shares of the layer's DC limit. The make
targets are ``check-scan-engine``, ``check-reset-rtl``,
``check-reset-engine``, ``check-flat-engine``, ``check-ir-engine``,
``check-trunk-engine`` and ``check-netlist-engine``.

The sign-off run is older than some bench and top RTL edits
(``tb/tcd_bist_driver.sv``, ``tb/tcd_case_pkg.sv``, ``tb/tcd_ffe_model.sv``,
``rtl/top/tcd_bist_controller.sv``) and than the current
``build/layout/tcd_engine.gds``. ``checks/run_ready.py`` lists them. Its DEF
is unchanged, so the layout checks stand, and the netlist figures of
section 7 are those of the bench at the time of the run.

2. Scan Shift
=============

``checks/scan_shift.py`` writes a testbench for the final netlist that holds
``test_mode``, ``scan_en`` and ``core_rst_n`` high and runs the clock at the
40 ns shift period. Every ``scan_in`` bit gets its own random sequence of
660 bits, and each ``scan_out`` bit must repeat it, delayed by the length
that ``build/layout/scan_chains.txt`` gives the chain. The run is four-state
from an unknown start, so a chain that is cut or crossed gives wrong or
unknown bits.

The cells are the typical Liberty read by Yosys, with the clock gate
``sg13g2_slgcp_1`` written by hand (``checks/sg13g2_slgcp_1.v``), since the
Liberty read leaves integrated clock gates out. These models update their
flip-flops with non-blocking assignments, so zero-delay clock buffers cause
no race. The macros are the kit's own models.

::

   SCAN chain 0: 403 flops, 257 bits out, 0 wrong
   SCAN chain 1: 403 flops, 257 bits out, 0 wrong
   SCAN chain 2: 403 flops, 257 bits out, 0 wrong
   SCAN chain 3: 404 flops, 256 bits out, 0 wrong
   SCAN PASS: 4 chains

The placed top netlist (``build/layout_top/froe_tcd.v``) with four copies of
the final engine netlist was run the same way as a preview, and all 21
chains (16 of the engines, four of 217 to 218 flops and one of 108 flops on
``rx_clk``) shifted without a wrong bit in 1.5 s.

3. Reset
========

``checks/reset_top_tb.sv`` and ``checks/reset_engine_tb.sv`` start from
unknown values everywhere. The resets fall at time 0, and the clocks start
10 ns later, so at the first sample (1 ns) only the asynchronous clears can
have made the outputs known. Each control output is then sampled 1 ns after
every clock edge through both resets together, each reset alone at the
minimum length of 32 ns and an overlapping pair. At the top these are
``cfg_in_ready``, ``cfg_out_valid``, ``pcs_valid``, ``mbist_done``,
``mbist_fail`` and the engines' ``dec_valid``, ``dec_last``, ``sts_busy`` and
``sts_overrun``, and at the engine its own five control outputs.

The RTL passes with 2,551 samples and the final engine netlist with 577, all
known. The placed top netlist with the final engines also passes as a
preview.

4. Flat Timing
==============

``checks/flat_timing.tcl`` reads each level's final netlist and sign-off
parasitics, each engine copy under its instance name, and the level's SDC
of one mode. It runs once for each mode and corner. On the engine alone the
root is its own ``core_clk`` pin. The worst slacks are listed below.

=======  =================  =================
Mode     slow               fast
=======  =================  =================
func     +0.803 / +0.413    +2.221 / +0.098
shift    +3.587 / +0.357    +6.018 / +0.098
bist     +0.803 / +0.357    +2.208 / +0.123
=======  =================  =================

Each cell gives setup and then hold slack in ns. The worst setup path ends
at ``u_branch_unit.branch_metric[49]`` and the worst hold path at
``u_control.taps[45]``.

These slacks are 150 ps (setup) and 25 ps (hold) below sign-off's. The
script reads the kit's Liberty (revision 0.1.4), as the flow does, while
sign-off reads the flow platform's copy (revision 0.1.3). With that copy
the same script gives +0.953 and +0.449 ns at the slow corner in func mode,
within 2 ps of sign-off's +0.955 and +0.450 ns.

The clock is measured from the ``core_clk`` pin to every register and
macro clock pin at the slow corner. Insertion is the latest arrival, and
skew the spread of the midpoints between early and late arrival, so that
the 5% derates do not count as skew.

===============================  ==========  ======  =================
Figure                           Engine      Limit   Engine budget
===============================  ==========  ======  =================
insertion delay                  1.335 ns    5.1 ns  2.5 ns
skew, macros included            0.236 ns    0.8 ns  0.3 ns
===============================  ==========  ======  =================

The tree has 1,617 sinks in func mode, 1,621 in shift mode and 1,501 in
BIST mode.

The sample buffer's ``B_CLK`` is reached first and
``u_traceback.dec_data[3]`` last. Shift mode reaches the four gated BIST
clock pins as well, and BIST mode closes the functional gates of some
registers, so the counts differ.

5. IR Drop and Current Density
==============================

``checks/ir_em.py`` reads sign-off's ``ir/NET.current.csv`` and
``NET.voltage.csv``, the supply wires, vias and pins of ``final.def``, the
supply pins of the cells and macros from their LEF, and the
``DCCURRENTDENSITY`` limits of the kit's technology LEF. A wire segment is
measured at its narrowest cross-section. A via resistor is charged to the
nearest via array of its cut layer, whose current is divided by its cuts.
A tap is a supply pin on the top layer, and its current is the sum over the
segments that cross its edge. Each is held to 48% of its DC limit at the
workload's power of 17.6 mW.

=====  =========  ===========================  ===========================  =====================
Rail   Drop       Worst wire                   Worst via                    Worst tap
=====  =========  ===========================  ===========================  =====================
VDD    0.306 mV   Metal1 at (848.61, 378.23),  Via4 at (603.12, 325.08),    TopMetal1 at (495.12,
       (0.025%)   0.26 um, 15.7 uA, 6.1%       7 cuts, 23.9 uA, 0.85%       423.36), 0.59 mA, 1.3%
VSS    0.319 mV   Metal1 at (672.31, 404.21),  Via4 at (801.12, 381.78),    TopMetal1 at (585.12,
       (0.027%)   0.26 um, 23.3 uA, 9.0%       7 cuts, 22.8 uA, 0.82%       423.36), 0.59 mA, 1.3%
=====  =========  ===========================  ===========================  =====================

Every segment of both rails lies on a drawn shape. The worst wires are
slanted links by which the analysis joins a cell's terminal to the rail.
They are measured across the cell's own pin finger (0.26 um), which
overstates the density of the rail itself (0.44 um, at most 6.7%). The drops
equal sign-off's. Once the top is
signed off, ``check-ir-top`` adds the engine's drop to the top's and holds
the sum to 1.6%.

6. Clock Trunk
==============

``checks/clock_trunk.py`` takes the first two levels of the engine's tree,
the port net ``core_clk`` and the root buffer's net ``clknet_0_core_clk``.
Widths come from the net's rule in ``final.def``, and capacitance from the
three sign-off parasitics files plus the load pins' Liberty capacitance.

The current judged is ``C * V * f`` at 133.3 MHz, at the corner where it is
largest (fast, 1.32 V). It is the charge that flows each way in a cycle,
and every segment is taken to carry the whole net's charge. The current
reverses every half cycle, which wears a wire less than direct current of
the same mean, so holding it to the DC limit errs on the safe side. The kit
gives no RMS or peak limit. Both are listed for a 66 ps transition (the
typical clock slew of sign-off), for the case that a later kit adds them.

==================  ========  ========  ========  =========  =======  ========
Net                 C (pF)    Iavg mA   Ipk mA    Irms mA    Taper    Worst %
==================  ========  ========  ========  =========  =======  ========
core_clk            0.0119    0.0021    0.236     0.031      0.84 um  0.52
clknet_0_core_clk   0.1188    0.0190    2.144     0.285      1.26 um  4.75
==================  ========  ========  ========  =========  =======  ========

Both nets carry the rule ``clock_double``, 0.40 um on Metal2 to Metal5.
The router tapers them to the default 0.20 um only at pin access, for at
most 1.26 um (the limit in the script is 2 um), and the worst share of the
DC limit is taken at those tapers.

7. Netlist Function
===================

Sign-off's gatesim already runs every bench run on the final netlist, from
three random starts and from all ones, with all four engine copies replaced
by it. Each workload run prints its figures into its log, and
``checks/netlist_function.py`` reads them with the gatesim items of
``report.json``.

===========  ============  ==============  =======  ========
Start        Throughput    Latency         Spread   BIST
===========  ============  ==============  =======  ========
seed1 to 3   100%          544 cycles      0        pass
ones         100%          544 cycles      0        pass
===========  ============  ==============  =======  ========

8. Faults
=========

``make checks-faults`` gives each check a scratch copy with one fault and
passes only if every check fails on it. Its last run found all nine.

=============  ===============================================  =========================================
Check          Fault                                            Output
=============  ===============================================  =========================================
scan           ``SCD`` of chain 1's 200th flop tied low         chain 1: 139 of 257 bits wrong
scan           ``SCD`` of the 100th flops of chains 0 and 3     chains 0 and 3: 119 and 118 bits wrong
               exchanged
reset          ``cfg_in_ready`` left out of the packet          ``cfg_in_ready`` unknown in 20 samples
               decoder's reset (RTL)
reset          ``RESET_B`` of ``u_traceback.dec_valid`` tied    ``dec_valid`` unknown at 1.0 ns
               high (netlist)
flat timing    ``clknet_0_core_clk`` 1000 times its             insertion 94.7 ns, setup -7.96 ns, hold
               capacitance                                      -8.50 ns
flat timing    parasitics file missing                          ``FLAT ERROR: missing parasitics`` in
                                                                every session
IR and EM      every VDD current 20 times                       VDD wire at 121.0% of the DC limit
trunk          ``clock_double`` at 0.20 um on Metal5            both nets under twice the minimum width
netlist        ``final/test=bist`` marked failed                ``NETLIST FAIL: final/test=bist fail``
=============  ===============================================  =========================================

9. Open and Unchecked
=====================

- The same checks on the top with its four engines are recorded in
  ``runs/checks_top.rst``.
- Current density is static. The via figures charge merged resistors of the
  analysis to one via array, which can only overstate them.
- The flat timing reads the kit's Liberty, so its slacks sit below
  sign-off's by the revision difference of section 4.
