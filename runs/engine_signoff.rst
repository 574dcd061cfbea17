..
   ===========================================================================
   engine_signoff.rst -- tcd_engine sign-off of the routed layout
   ===========================================================================

=======================================
Froe-TCD Engine Layout: Sign-Off Run
=======================================

1. Verdict
==========

The whole sign-off of ``signoff/tcd_engine.toml`` on ``build/layout/eco.def``
and ``build/layout/tcd_engine.gds`` ends OPEN. All 27 checks that apply
pass, and the only open check is the mutant score of the chip bench, which
is listed in ``signoff/pending``. The main figures are given below.

=====================================  ==========================  ===========
Figure                                 Value                       Limit
=====================================  ==========================  ===========
worst setup slack (func, slow)         +0.955 ns                   0
worst hold slack (shift, fast)         +0.123 ns                   0
clock arrival at slow, typ, fast       1.21, 0.77, 0.52 ns
clock skew                             0.083 ns
port skew                              0.046 ns                    0.5 ns
clock slew at typical                  66 ps                       150 ps
IR drop, VDD and VSS                   0.026% and 0.027%           0.6%
router violations                      0                           0
DRC markers, 862 rules                 0                           0
LVS faults                             0                           0
antenna violations                     0                           0
power at the workload                  17.6 mW
outline                                1350.24 x 846.72 um
utilization                            51.6%
=====================================  ==========================  ===========

Setup and hold slack at every mode and corner is listed below.

=======  =================  =================  =================
Mode     slow               typ                fast
=======  =================  =================  =================
func     +0.955 / +0.450    +1.967 / +0.251    +2.280 / +0.123
shift    +3.609 / +0.450    +5.146 / +0.251    +6.029 / +0.123
bist     +0.955 / +0.374    +1.967 / +0.241    +2.280 / +0.131
=======  =================  =================  =================

Each cell gives setup and then hold slack in ns. The figures are recorded in
``runs/signoff.csv``.

2. Configuration
================

The first run stopped every layout check at reading the DEF:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The layout is made with the kit's own technology LEF, whose TopVia1 and
TopVia2 rules are named ``viaTop1Array`` and ``viaTop2Array``. Sign-off
reads the flow platform's copy by default, in which they are ``viagen56``
and ``viagen67``, with other enclosures, and where TopMetal1 has another
pitch and no wide-wire spacing table. The configuration therefore names the
kit's technology and cell LEF under ``[platform]``, so that sign-off checks
the layout against the rules that it was routed to.

The same run found two more gaps in the configuration, which were mended
as follows.

- The bench, coverage and mutant runs did not build, since the chip bench
  holds the top's reorder macro. ``RM_IHPSG13_2P_256x16_c2_bm_bist`` now has
  a ``[[macro]]`` entry, which the engine needs as a model only.
- 214 crossings from ``core_rst_n`` had no entry. The engine's reset is the
  top's, already released on ``core_clk`` by its synchronizer, and is listed
  as a ``[[crossing]]`` of scheme ``other`` with that reason.

3. Open and Unchecked
=====================

- The chip bench catches 24 of 30 engine mutants (80%, at least 85) and 13
  of 20 in the control logic (65%, at least 70). Both rows stand in
  ``signoff/pending``.
- DRC ran without the density rules, and the SRAMs are black boxes in DRC
  and LVS. The IR drop is static, fed at the engine's own TopMetal1 pins.
- The crossing entry for ``core_rst_n`` is taken on its reason and is not
  verified at this level.
