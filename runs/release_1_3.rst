..
   ===========================================================================
   release_1_3.rst -- release 1.3, new base layers at two core clock grades
   ===========================================================================

=====================================
Froe-TCD Release 1.3: Records
=====================================

1. Verdicts
===========

Release 1.3 is a new set of base layers for both levels, on the outlines,
pins and supply taps of release 1.0. It times the engine boundary at both
levels (design review rows H1, J4 and J5), moves ``LATENCY`` into the RTL,
and makes the function ready for a core clock of 6.5 ns beside 7.5 ns (rows
J1 to J3). It is signed off at 7.5 ns against the same locked limits as
release 1.2.

The runs below were made on the working build of commits a1b41f3 to a8ba29c
(engine layout, sign-off, top layout, sign-off, in that order). One clean
``make signoff`` of a fresh clone on an empty build folder has not been run
for this release yet, so release 1.3 is not marked at a commit.

====================================  ==============  ==============================================
Run                                   Verdict         Notes
====================================  ==============  ==============================================
tcd_engine, whole run, ``--record``   SIGNOFF PASS    29 checks passed, ``record`` written
froe_tcd, first whole run             SIGNOFF FAIL    ``crossings``: a crossing entry named
                                                      ``u_reorder_read.read_valid``, which the new
                                                      netlist no longer reaches from R0
froe_tcd, whole run after the fix     SIGNOFF PASS    30 checks passed, ``levels`` on the engine's
                                                      PASS, ``record`` written
engine project checks                 all pass but    floorplan: routed utilization 54.72%,
                                      one             over the check's 54.5%
top project checks                    all pass but    scan (21 chains), reset, flat timing (every
                                      one
                                                      mode, both corners), IR and current density,
                                                      trunk, netlist function, antennas, spares
                                                      (8 groups, 8 diode clusters, none in use),
                                                      whole-chip netlist at zero delay (12 runs,
                                                      both dividers); the SDF runs fail in two of
                                                      four (section 6)
hand-off views and their checks      all pass but    engine outline and pins against 1.0's record:
                                      one             270 pin differences (section 6)
``.ci/run``, a clean clone            passed          419 s with an empty HOME, at commit 2636c84;
                                                      455 s at ba4d3ef
====================================  ==============  ==============================================

The whole runs printed the lines below.

::

    SIGNOFF PASS tcd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL froe_tcd (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS froe_tcd: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
figures to ``runs/signoff.csv`` instead of comparing them.

2. What Changed Since 1.2, and Why
==================================

Every change below has its reason in a row of the design review.

- **BIST enable (H1, J4).** Each engine registers ``mbist_en`` in one
  flip-flop, reset to 0 and on chain 3, and every use takes that copy. The
  engine's port acts from the second edge after the pin changes. The top
  times ``bist_mode`` to the pin through the engine's timing view, and the
  top's max-delay and hold false path on the pin are gone.
- **Reset release (J5).** The engine times ``core_rst_n`` as a ``core_clk``
  input with half the period left to the top. Its views carry the recovery
  and removal checks of the registers behind the pin as setup and hold arcs,
  which the top's sign-off times, with no exception at either level.
- **Function.** ``LATENCY`` (0x007) reads 544 from the RTL and ``REVISION``
  reads 0x0200. The CLOCK register (0x008) gives the divider, 15 or 13; it
  sets the gap window (11 or 4 edges, J1) and the time base's sampling step
  (J3). Every traceback starts 387 cycles after ``win_first`` (J2).
- **Bench.** The chip bench takes its divider from ``+divider`` or from
  ``+period_ns`` and the expected ``REVISION`` from ``+revision``. One run
  plays workload, windows, config, resets and gaps at both dividers. The
  stress case carries zero-tie blocks that catch a tie mutant of the
  B slicer.
- **Constraints.** The receive count's path into its synchronizer is bounded
  to 2.0 ns, since the time base samples it at least 3.0 ns clear of the
  receive edge at either divider.
- **Flow.** After the antenna rounds the top's route is run again from its
  wires while a fault other than the revision bridges remains. In this
  layout a knot at the pin edge of ``u_reorder_ram1`` (``bist_mode`` against
  the ``B_WEN`` tie) stayed after those rounds and closed in the ECO stage's
  route, which ended with 0 violations.

3. Engine Boundary
==================

The engine's own sign-off times both pins against their budgets, and the
top's sign-off times its paths into the pins through the engine's view. The
worst figures over every mode are listed below (func and bist, slow for
setup and recovery, fast for hold and removal).

===================================  ==============  ==============  ==============
Check                                ``tcd_engine``  ``froe_tcd``    flat
===================================  ==============  ==============  ==============
``core_rst_n`` recovery (setup arc)  +1.072 ns       +1.369 ns       +1.370 ns
``core_rst_n`` removal (hold arc)    +0.163 ns       +1.150 ns       +1.151 ns
``mbist_en`` setup                   +1.669 ns       +1.959 ns       +1.962 ns
``mbist_en`` hold                    +0.156 ns       +0.681 ns       +0.682 ns
===================================  ==============  ==============  ==============

The flat column is the project's flat timing (``check-flat-top``), which
reports the worst paths through the engine pins as ordinary timed paths:
from ``u_core_reset.stage2`` to the ``RESET_B`` pins of the engines'
registers, and from ``u_bist_controller.bist_mode`` to each engine's
``bist_enable`` register. The engine's own column is at the pins' budgets,
whose worst removal is inside the engine, between the port and the nearest
register.

The engine's budgets leave the top 3.75 ns (``core_rst_n``) and 4.5 ns
(``mbist_en``) after the mean clock arrival at the engine's registers. The
engine's slack at those budgets allows an arrival up to 4.82 ns and 6.17 ns,
and the top's slack against the views puts the arrival about 1.37 ns and
1.96 ns earlier, at about 3.45 ns and 4.21 ns, inside both budgets. This is
derived from the two sign-off slacks, which use the same uncertainty; the
arrival itself was not reported by a run of its own. In shift and capture the
top's reset bypass drives the pins from the ``core_rst_n`` port, which the
top bounds as an asynchronous input.

4. Before and After
===================

The table compares release 1.2 (clean run of commit 734d840) with release
1.3 (the working-build runs of section 1).

================================  ======================  ======================
Figure                            Release 1.2             Release 1.3
================================  ======================  ======================
engine setup, hold                +1.034, +0.114 ns       +0.995, +0.123 ns
top setup, hold                   +0.690, +0.108 ns       +0.677, +0.116 ns
engine power at the workload      21.30 mW                21.45 mW
top power at the workload         94.96 mW                96.00 mW
engine synthesized cells          19,373                  19,610
top synthesized cells             4,202 (patched RTL)     4,250
engine routed utilization         54.38%                  54.72%
engine wire length                1,335,950 um            1,316,370 um
top wire length                   731,975 um              735,463 um
engine IR drop, VDD / VSS         0.056% / 0.075%         0.078% / 0.056%
top IR drop, VDD / VSS            0.442% / 0.477%         0.447% / 0.482%
flat insertion, skew              2.180 ns, 0.453 ns      2.202 ns, 0.280 ns
flat setup, hold                  +0.025 ns, +0.108 ns    +0.677 ns, +0.116 ns
================================  ======================  ======================

5. Speed Survey at 6.5 ns
=========================

The routed layouts of this release were timed flat at a core clock of
6.5 ns by ``make survey``: the project's flat timing script with
``FROE_CORE_PERIOD`` at 6.5, so the setup uncertainty is 0.195 ns, the
crossings and asynchronous inputs are bounded to 6.5 ns, and the FFE and
configuration inputs keep their 3.2 and 3.4 ns input delays, as plan
section 12's table gives. It ran func and bist at the slow corner, on the
sign-off runs' netlists and parasitics. This is a survey, not a sign-off.

The engine alone passes with +0.024 ns (func, ``u_branch_unit``
``branch_metric[169]``) and no failing endpoint. Flat, both levels have 27
failing setup endpoints, the same in func and bist, and every one lies in
the top's own logic, so the top level fails where the flat design does. No
path into or inside an engine fails. The classes are listed below with
their worst paths and the change that each would need.

==========================================  =========  ========  ==========================================
Class (start unit to end unit)              Endpoints  Worst     Worst path, and the change it needs
==========================================  =========  ========  ==========================================
``u_input_stage`` to ``u_reorder_read``     11         -0.323    ``output_start[6]`` to ``block[1]``, the
                                                                 R0 crossing under its bound of one core
                                                                 period. A copy of R0 registered on
                                                                 ``core_clk`` beside the read side, taken
                                                                 before the run flag rises, shortens the
                                                                 wire under the bound.
``u_input_stage`` to ``u_slicer``           6          -0.273    ``sample_valid`` to ``history[6]``, a
                                                                 high-fanout enable: duplicate the register
                                                                 beside the slicer.
``u_rx_count`` to ``u_input_stage``         1          -0.148    ``core_count[0]`` to ``run_mature``: the
                                                                 wrapped distance and its compare can take
                                                                 one more cycle, since maturity is not
                                                                 needed within a cycle.
``u_input_stage`` to ``u_input_stage``      8          -0.110    ``sample_count[0]`` to ``output_start[12]``,
                                                                 the R0 sum: compute the constant part at
                                                                 the stamp step and add the count at the
                                                                 start step.
``u_rx_count`` to ``u_rx_count``            1          -0.082    the Gray to binary conversion of the
                                                                 synchronized count: register the Gray
                                                                 value and convert in the next cycle.
==========================================  =========  ========  ==========================================

These changes were worked out from the paths and have not been tried. Each
must keep the ports' cycle behaviour, which the locked bench of the next
release checks. The survey did not time the
top level alone against the engine's views at 6.5 ns, nor the fast corner
or the test modes, and the engine's margin of +0.024 ns leaves it no room
for the next layout pass.

6. Failed or Unchecked
======================

- No clean ``make signoff`` of a fresh clone has been run for release 1.3,
  and no ``signoff run --release`` of either level. The figures above come
  from the working build.
- The engine's routed utilization is 54.72%, over the 54.5% that the
  floorplan check allows around the 54% of the requirements. The synthesized
  engine grew by 237 cells, and the layout added 379 more drive-1 buffers
  than release 1.1's (setup rebuffering, fanout of the registered BIST
  enable and hold at the two timed pins), on the unchanged outline.
- The engine boundary arrivals of section 3 are derived from slacks, not
  reported by a run of their own.
- The engine's pins are not at release 1.0's places: the view check of the
  outline and pins (``check-views-outline``) finds 270 differences in the
  engine's LEF, with its outline unchanged. The engine flow places its pins
  with ``place_pins`` in the two regions of the east edge, which kept 1.0's
  places through release 1.1 but not with this netlist. The top's outline and
  pins match 1.0's record, so the chip sees no change, but the engine level
  misses the release's rule. The fix is to place the engine's pins from the
  record, as the top's flow already does, and lay both levels out again.
- The hand-off views of both levels pass their Liberty and SDC checks
  (``make views checks-views``), apart from the engine outline check above.
- The whole-chip runs with SDF (typical corner, ``check-chip-netlist``)
  fail in two of four runs. ``bist`` and ``faults`` pass, with 0 timing-check
  violations after the first reset. The workload run stops with "cfg_in_ready
  1, cfg_out_valid 0 at core edge 11, under 3 edges after core reset", and
  the run at both dividers with "cfg_in_ready 1, cfg_out_valid 0 at core edge
  1972 during core reset" in its resets case at divider 13. The zero-delay
  runs of the same netlists pass. These checks of the ports around a core
  reset are new in this release's bench; whether the bench samples those
  ports without allowing for the delays of the routed netlist, or the
  netlist misbehaves, has not been analysed yet.
- Mutant 18 of the top's draw (the ``mbist_en`` synchronizer's first stage
  without reset) survives: it shows only as a BIST start one edge earlier
  when ``mbist_en`` is high at the reset release, and the interface gives the
  BIST timing to 3,000 cycles, not to the cycle.
