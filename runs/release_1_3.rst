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

Release 1.3 is commit e4edf20. Its figures come from one clean
``make signoff`` of that commit in a fresh clone on an empty build folder,
which synthesized and laid out both levels, signed each off with a whole
run, ran the project's own checks, built and checked the hand-off views and
compared both routed levels with the committed base-layer records. The run
took 79 minutes and ended with exit status 0. The release runs
(``signoff run --release``) of both levels followed on the same build, each
with a folder of its own.

====================================  ==============  ==============================================
Run                                   Verdict         Notes
====================================  ==============  ==============================================
tcd_engine, whole run                 SIGNOFF PASS    30 checks passed, figures equal to
                                                      runs/signoff.csv
froe_tcd, whole run                   SIGNOFF PASS    31 checks passed, levels on the engine's PASS
project checks, both levels           all pass        floorplan (utilization 54.31%), scan (21
                                                      chains), four-state reset, flat timing (every
                                                      mode, both corners), IR and current density,
                                                      trunk, netlist function, antennas, spares (all
                                                      unused), whole-chip netlist at zero delay (12
                                                      runs) and with SDF (4 runs)
hand-off views and their checks       all pass        LEF against GDS, outline and pins against
                                                      release 1.0's record at both levels, Liberty
                                                      and SDC of every corner
base-layer comparison                 match           both routed levels equal the committed records
tcd_engine, --release                 SIGNOFF PASS    30 checks passed, 8 min 42 s; the kit's extra
                                                      DRC rules left out above 10,000 cells
froe_tcd, --release                   SIGNOFF PASS    31 checks passed
make survey at 6.5 ns                 survey          section 5
.ci/run, a clean clone                passed          577 s with an empty HOME, at commit e4edf20;
                                                      failed at 6e1f181 (section 6.3)
====================================  ==============  ==============================================

The whole runs printed the lines below.

::

    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults
    TIMED PASS
    BASE LAYERS MATCH: 62409 instances on 217 rows and 3 off them, as in checks/release_1_3_engine_base_layers.txt
    BASE LAYERS MATCH: 39324 instances on 448 rows and 6 off them, as in checks/release_1_3_top_base_layers.txt
    SIGNOFF PASS tcd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS froe_tcd: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

2. What Changed Since 1.2, and Why
==================================

Every change below has its reason in a row of the design review or in a run
of this record.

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
  reads 0x0200. The CLOCK register (0x008) gives the divider, 15 or 13. It
  sets the gap window (11 or 4 edges, J1) and the time base's sampling step
  (J3). Every traceback starts 387 cycles after ``win_first`` (J2).
- **Bench.** The chip bench takes its divider from ``+divider`` or from
  ``+period_ns`` and the expected ``REVISION`` from ``+revision``. One run
  plays workload, windows, config, resets and gaps at both dividers. The
  stress case carries zero-tie blocks that catch a tie mutant of the
  B slicer. Each case asserts a reset between 10% and 60% of both clocks'
  periods after an edge and releases it between 40% and 90% (section 6.1).
- **Constraints.** The receive count's path into its synchronizer is bounded
  to 2.0 ns, since the time base samples it at least 3.0 ns clear of the
  receive edge at either divider.
- **Engine layout.** The engine's pins are placed from the record of release
  1.0's abstract, as the top's are. Synthesis buffers are removed ahead of
  the timing-driven placement, tie cells are shared by up to 8 loads within
  a 30 um square, and hold is repaired with 0.05 ns of margin after routing
  (0.1 ns before). Section 6.2 gives the figures that led to each.
- **Top layout.** After the antenna rounds the top's route runs again from
  its wires while a fault other than the revision bridges remains.

3. Engine Boundary
==================

The engine's own sign-off times both pins against their budgets, and the
top's sign-off times its paths into the pins through the engine's view. The
worst figures over func and bist are listed below, slow for setup and
recovery and fast for hold and removal, from the clean run's timing tables.

===================================  ==============  ==============  ==============
Check                                ``tcd_engine``  ``froe_tcd``    flat
===================================  ==============  ==============  ==============
``core_rst_n`` recovery (setup arc)  +1.347 ns       +1.465 ns       +1.466 ns
``core_rst_n`` removal (hold arc)    +0.106 ns       +0.859 ns       +0.859 ns
``mbist_en`` setup                   +1.563 ns       +2.940 ns       +2.941 ns
``mbist_en`` hold                    +0.229 ns       +0.792 ns       +0.792 ns
===================================  ==============  ==============  ==============

The flat column is the project's flat timing (``check-flat-top``), which
reports the worst paths through the engine pins as ordinary timed paths:
from ``u_core_reset.stage2`` to the ``RESET_B`` pins of the engines'
registers, and from ``u_bist_controller.bist_mode`` to each engine's
``bist_enable`` register. The engine's column is at the pins' budgets.
Its worst removal is inside the engine, between the port and the nearest
register.

The engine's budgets leave the top 3.75 ns (``core_rst_n``) and 4.5 ns
(``mbist_en``) after the mean clock arrival at the engine's registers. The
top's slack against the views shows its arrival inside those budgets, and
the engine's slack shows the engine meeting them. The arrival itself was
derived from the two slacks and not reported by a run of its own. In shift
and capture the top's reset bypass drives the pins from the ``core_rst_n``
port, which the top bounds as an asynchronous input.

4. Before and After
===================

The table compares release 1.2 (clean run of commit 734d840) with release
1.3 (clean run of commit e4edf20).

================================  ======================  ======================
Figure                            Release 1.2             Release 1.3
================================  ======================  ======================
engine setup, hold                +1.034, +0.114 ns       +1.052, +0.069 ns
top setup, hold                   +0.690, +0.108 ns       +0.533, +0.124 ns
engine power at the workload      21.30 mW                21.27 mW
top power at the workload         94.96 mW                94.99 mW
engine synthesized cells          19,373                  19,610
top synthesized cells             4,202 (patched RTL)     4,250
engine routed utilization         54.38%                  54.31%
engine wire length                1,335,950 um            1,345,204 um
top wire length                   731,975 um              743,508 um
engine IR drop, VDD / VSS         0.056% / 0.075%         0.061% / 0.054%
top IR drop, VDD / VSS            0.442% / 0.477%         0.442% / 0.477%
flat insertion, skew              2.180 ns, 0.453 ns      2.110 ns, 0.302 ns
flat setup, hold                  +0.025 ns, +0.108 ns    +0.532 ns, +0.076 ns
================================  ======================  ======================

5. Speed Survey at 6.5 ns
=========================

The routed layouts of this release were timed flat at a core clock of
6.5 ns by ``make survey`` on the clean run's build: the project's flat
timing script with ``FROE_CORE_PERIOD`` at 6.5, so the setup uncertainty is
0.195 ns, the crossings and asynchronous inputs are bounded to 6.5 ns, and
the FFE and configuration inputs keep their 3.2 and 3.4 ns input delays, as
plan section 12's table gives. It ran func and bist at the slow corner, on
the sign-off runs' netlists and parasitics. This is a survey, not a
sign-off.

The engine alone passes with +0.082 ns (func and bist, ``u_branch_unit``
``branch_metric[49]``). Flat, both levels have 29 failing setup endpoints,
the same in func and bist. Every one but two lies in the top's own logic;
the two others run from the top's BIST controller into an engine's BIST
register. No functional path into or inside an engine fails. The classes are
listed below with their worst paths and the change that each would need.

==========================================  =========  ========  ==========================================
Class (start unit to end unit)              Endpoints  Worst     Worst path, and the change it needs
==========================================  =========  ========  ==========================================
``u_input_stage`` to ``u_slicer``           8          -0.438    ``sample_first`` to ``history[9]``, a
                                                                 high-fanout enable of the slicer's
                                                                 history: duplicate the register beside
                                                                 the slicer.
``u_window_unit`` to ``u_slicer``           3          -0.369    ``ctl_taps[16]`` to ``history[3]``: the
                                                                 taps are static during a run, so register
                                                                 a copy beside the slicer.
``u_input_stage`` to ``u_reorder_read``     11         -0.315    ``output_start[1]`` to ``block[1]``, the
                                                                 R0 crossing under its bound of one core
                                                                 period: a copy of R0 registered on
                                                                 ``core_clk`` beside the read side, taken
                                                                 before the run flag rises.
``u_bist_controller`` to an engine          2          -0.190    ``bist_address[5]`` to ``u_engine1``
                                                                 ``bist_address[5]``: register the address
                                                                 once more at the spine, since a BIST step
                                                                 takes several cycles.
``u_rx_count`` to ``u_rx_count``            1          -0.163    the Gray to binary conversion of the
                                                                 synchronized count: register the Gray
                                                                 value and convert in the next cycle.
``u_rx_count`` to ``u_input_stage``         1          -0.120    ``core_count[0]`` to ``run_mature``: the
                                                                 wrapped distance and its compare can take
                                                                 one more cycle.
``u_reorder_ram0`` read to its capture      2          -0.028    ``A_DOUT[6]`` to ``a_capture[6]``: place
                                                                 the capture registers at the macro's pins.
``u_window_unit`` to ``u_input_stage``      1          -0.021    ``ctl_warmup[2]`` to ``output_start[14]``,
                                                                 the R0 sum: compute the constant part at
                                                                 the stamp step.
==========================================  =========  ========  ==========================================

These changes were worked out from the paths and have not been tried. Each
must keep the ports' cycle behaviour, which the locked bench of the next
release checks. The first 1.3 layouts, before the engine and top
were laid out again, gave 27 failing endpoints, worst -0.323 ns. The survey did not time the top level
alone against the engine's views at 6.5 ns, nor the fast corner or the test
modes.

6. Runs That Decided, Failed or Went Unchecked
==============================================

6.1 Whole-chip runs with routed delays
--------------------------------------

On the first 1.3 layouts the whole-chip runs with SDF (typical corner)
failed in two of four runs, on the bench's checks of the configuration
ports around a core reset. ``bist`` and ``faults`` passed.

::

    BENCH FAIL: workload at divider 15: cfg_in_ready 1, cfg_out_valid 0 at core edge 11, under 3 edges after core reset
    BENCH FAIL: resets at divider 13: cfg_in_ready 1, cfg_out_valid 0 at core edge 1972 during core reset

The cases kept each reset change only 10% of a period clear of both clocks'
edges. The workload case released ``core_rst_n`` at 60,800 ps, 0.8 ns after
``core_clk`` edge 8 at the pins. The clock reaches the reset synchronizer
more than 0.8 ns later, so the netlist took the release at edge 8, while the
bench counted ``r`` from edge 9 and saw ``cfg_in_ready`` rise at edge 11. The
resets case asserted the reset at 12,816,800 ps, 1.2 ns before edge 1972,
and the assertion had not reached ``cfg_in_ready`` through the reset tree
and output buffer by that edge. Both are the bench's timing, not the
design's: a release inside the clock insertion is taken one edge early by
any synchronizer, and the zero-delay runs of the same netlists passed.

The case generator now asserts each reset between 10% and 60% of both
clocks' periods after an edge and releases it between 40% and 90%, which at
6.5 ns keeps a release 2.6 ns after an edge and an assertion 2.6 ns before
one. The interface, section 6.4, states the rule for an asynchronous release.
The bench itself and its checks did not change. With the regenerated cases
all four SDF runs pass (``TIMED PASS``, 4 runs in 934 s in the clean run), and so do the 12 zero-delay runs, the
RTL bench at both levels and the model's self-test.

6.2 Engine utilization and pins
-------------------------------

The first 1.3 engine layout was routed at 54.72% utilization, over the
54.5% that the floorplan check allows around the 54% of the requirements,
and its pins had moved from release 1.0's places (270 differences in the
outline and pin check of its view). The engine flow had placed its pins with
``place_pins``, which kept 1.0's places through release 1.1 but not with
this netlist. It now places every pin from the record, as the top's flow
does.

The area came from two places. Synthesis ties the reset pins of the 1,399
registers without reset, and about 440 macro pins, to one tie cell. Repair
gave each macro pin a tie cell of its own and drove the 1,399 reset pins
through a tree of 315 buffers and inverters from one tie cell. This was read
in release 1.2's routed engine, and the first 1.3 layout came from the same
flow. The ECO stage then added 249 hold buffers for 27 endpoints whose slack
was already at least +0.048 ns, to reach its 0.1 ns margin. The engine flow
now shares a tie cell among at most 8 loads within a 30 um square, under
dont_touch so that repair keeps the nets whole, and repairs hold after
routing with 0.05 ns of margin. Synthesis buffers are removed ahead of the
timing-driven placement. Each step was tried on a copy of the engine's
build.

================================  ==============  ==============  ==============
Engine layout                     Utilization     Setup (flow)    Hold (flow)
================================  ==============  ==============  ==============
first 1.3 layout                  54.72%          +1.06 ns        +0.14 ns
pins from the record              54.75%          +0.92 ns        +0.13 ns
and buffers removed, hold 0.05    54.63%          +0.93 ns        +0.10 ns
and tie cells shared              54.31%          +1.10 ns        +0.07 ns
================================  ==============  ==============  ==============

6.3 Other runs that failed
--------------------------

- The engine's first whole run on the new layout passed every check but
  ``record``, since its wire length had moved 2.2% from the recorded figure
  (1.3452e+06 against 1.3164e+06 um). A whole run with ``--record`` then
  wrote the new figures and ended SIGNOFF PASS.
- The top's first whole run on the new layout ran while the engine's folder
  held that failing report, so it failed ``levels`` only.
- ``.ci/run`` failed at commit 6e1f181 on ``check-constraints``: the shared
  tie cells were made after the placement's ``global_connect``, so 898 of
  their supply pins were open in the placed database. Later stages joined
  them, so the routed engine was unchanged (same DEF, base layers match)
  once ``global_connect`` followed the sharing, and CI passed.

6.4 Unchecked and open
----------------------

- Mutant 18 of the top's draw (the ``mbist_en`` synchronizer's first stage
  without reset) survives: it shows only as a BIST start one edge earlier
  when ``mbist_en`` is high at the reset release, and the interface gives the
  BIST timing to 3,000 cycles, not to the cycle.
- The engine boundary arrivals of section 3 are derived from slacks, not
  reported by a run of their own.
- DRC ran without density rules and the block has no metal fill. The
  release runs left out the kit's extra DRC rules, as sign-off does above
  10,000 cells.
- The top's power and IR figures rest on the engine abstract and the SRAM
  models' single power figure, so they are estimates.
- The whole-chip SDF runs are at the typical corner only, and their timing
  checks on synchronizer first stages are allowed by name (33 in the
  workload run, 264 in the run at both dividers).
