# Froe-TCD

Froe-TCD is the trellis decoder of a 1000BASE-T receiver in IHP SG13G2.
Equalized 4D symbols from the FFE are cut into overlapping 96-symbol blocks
and decoded by four identical engines, each an 8-state Viterbi decoder with
per-survivor decision feedback of two postcursor taps per pair. The
decisions are put back in order and leave for the PCS at one symbol per
receive-clock cycle, at a fixed latency of 544 cycles. The core clock runs
at 153.8 MHz (2 GHz / 13, 6.5 ns) or at 133.3 MHz (2 GHz / 15, 7.5 ns), and
the receive clock at 125 MHz. The design has two levels: the engine
partition `tcd_engine`, placed four times, and the top `froe_tcd`, with 14
SRAM macros in all.

![Routed top, final layout](runs/pictures/top_route.png)

The picture shows release 2.2's routed top from the clean run cloned at commit
e3efdb2 (`make picture-top`); release 1.2's change in the spine is in
`runs/pictures/eco_spares.png`, drawn at commit 4c3a9f7.

## Releases

Each release is named by its commit; the repository carries no release tag.
The table gives the locked limits that each release was signed off against.

| Release | Commit | What it is | Signed off against |
|---|---|---|---|
| 2.2 | 658d882 | a sample lost among a run's first samples ends the run with `ERRORS.GAP`, every SRAM input keeps the flow's hold margin of 0.1 ns, and the outputs take their reset values within 3.91 ns; `REVISION` 0x0500, new base layers | the 6.5 ns limits with the power goals, as 2.1 |
| 2.1 | a0f1e7d | power recovery at the 153.8 MHz grade: 2.0's function and clocks, engine 21.34 mW and top 100.74 mW at the workload, `REVISION` 0x0400, new base layers; signed off with `--release` at both levels | the 6.5 ns limits with the power goals: engine at most 22.3 mW, top at most 102.5 mW |
| 2.0 | 512bb83 | the 153.8 MHz grade: 1.3's function at a core clock of 6.5 ns in new base layers, `REVISION` 0x0300; signed off with `--release` at both levels | the 6.5 ns limits (`core_clk` 6.5 ns, setup uncertainty 0.195 ns, crossings and asynchronous inputs bounded to 6.5 ns), without power goals |
| 1.3 | e4edf20 | new base layers: engine boundary timed at both levels, `LATENCY` in the RTL, `REVISION` 0x0200, CLOCK register for the two core clock grades (2 GHz / 15 and / 13) | the 7.5 ns limits, as 1.0 to 1.2 |
| 1.2 | 734d840 | metal-only change on 1.1's base layers: `LATENCY` register at 0x007 for PTP, metal revision 1 (`REVISION` 0x0101) | the 7.5 ns limits |
| 1.1 | fdf899c | REVISION register, spare cells and a timed capture mode in new base layers, on the 1.0 outlines, pins and taps; faults G1 to G6 fixed | the 7.5 ns limits |
| 1.0 | 64a0833 | first signed-off release | the 7.5 ns limits |

Each release stays buildable: check out its commit and run `make signoff`.
Release 2.0 builds from 512bb83 as before, but its comparison with the
locked limits (`signoff lock`) fails, because both locked limits files
carry the power goals of release 2.1. Release 1.3 builds from e4edf20 and
its lock comparison fails too, since the lock moved to the 6.5 ns grade. At
release 1.2's commit, `make signoff` builds release 1.1 as well and runs
the ECO. Main builds release 2.2.

Release 2.2 is commit 658d882; the commits after it add only its records,
pictures and documents. One clean `make signoff` in a fresh clone on an
empty build folder, cloned at e3efdb2, took 55 minutes and exited 0: SIGNOFF
PASS at both levels with the power goals met, and every project check and
view check passing, the base-layer comparison included. The commits from
e3efdb2 to 658d882 change only documents and three fault cases of
`make checks-faults`, which `make signoff` does not run; `make
checks-faults` then passed on a build whose sign-off figures and check
outputs equal the clean run's. `signoff run --release` passed at both
levels on the clean build (`runs/release_2_2.rst`, section 1).

### What changed since 2.1, and why

The reasons and the runs are in `runs/release_2_2.rst`. No port's cycle
behaviour changes outside the run start and the gap rule, nor the register
map, `LATENCY`, the dividers or the BIST sequence at the ports, and no
timing exception was added. The changes went into one new layout of both
levels, so no ECO script or metal patch was written for this release.
- Gap rule: every low `ffe_valid` cycle loads the gap window, in a run or
  out of one, and a run starts only once the window has closed. Before, a
  run that began 1 to 3 edges after a legal low at divider 15 and lost one
  of its first three samples saw no gap, and the samples before the loss
  left at 545 cycles. A low before the first sample now only delays the
  start until its gap window has closed, so a sample lost in the quiet
  period never ends the run that follows (Interface, sections 4.1 and 4.3;
  design plan, section 4.2; design review, row R11).
- The chip bench, the model and every case follow the rule, and the new
  case `startloss` loses one sample at each of the first 24 positions after
  quiet periods that end 1 to 3 edges after a legal low. It fails on
  release 2.1's input stage.
- Hold margin: all six hold repairs of both levels keep the flow's 0.1 ns
  beyond the Liberty, set once with its reason in `flow/lib/kit.tcl`. The
  engine's route and ECO stages had used 0.05 ns since release 1.3, and 2.1
  kept +0.086 ns at a survivor macro's input. The flat timing check now
  fails when any SRAM input of either level keeps less than that margin at
  the fast corner in any mode.
- Reset clear: the top's placement puts both reset synchronizers and the
  `mbist_en` synchronizer beside their pins and the output stage's
  registers beside their `pcs_` pins. On the first layout of this release
  the clear reached `pcs_data` 5.15 ns and `mbist_fail` 5.23 ns after the
  reset pin, over the 4.5 ns of interface 6.4, and the slow whole-chip run
  failed; it now takes at most 3.91 ns, and the flat timing check fails
  above 4.5 ns.
- Timed runs: the judge gives a register with an asynchronous reset one
  core period after the latest arrival of the reset's clear (7.6 ns after
  the pin at the slow corner), since the reset holds it cleared; macros and
  registers without a reset keep one period after the assertion. A
  whole-chip run may take 2,400 s.
- `REVISION` reads 0x0500 (base revision 5).
- The interface, design plan and integration notes state the outcomes that
  they had left open (the run end by BIST at edge `m + 1`, a gap on a run's
  end edge, the edge at which a run takes WINDOW and CLOCK, `pcs_valid`
  after a run end, when `ERRORS` bits are set, the second response word,
  the BIST outputs around a test, the rejoin after `rx_rst_n`), the clocks'
  tolerance of 100 ppm and the FFE's `rx_clk` arrival as a chip constraint.

## Targets and Results

The table gives each target of the requirements against release 2.2's
figures from the clean `make signoff` cloned at commit e3efdb2. Sign-off figures
come from its whole runs, which equal those recorded in `runs/signoff.csv`;
flat timing, the reset clear, hold into the SRAMs, the peak power, current
density, the trunk, antennas across the engines' edges, spare cells and the
whole-chip netlist runs come from the project's own scripts in `checks/` in
the same run (`runs/release_2_2.rst`). Release 2.1's figures are in
`runs/release_2_1.rst`.

| Target | Limit | Measured, release 2.2 | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% at both core clock dividers (RTL, both final netlists, whole chip at zero delay and with routed delays at the slow and fast corners) | bench, gatesim, `check-chip-netlist` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 at both dividers and every `W`, `T`, also after a sample lost among a run's first samples (`startloss`); `LATENCY` reads 0x0220 | as above, config, windows and startloss cases |
| Core clock | 6.5 ns (2 GHz / 13) | signed off at 6.5 ns | whole sign-off runs |
| Power at the workload | engine 22.3 mW, top 102.5 mW (locked goals) | engine 21.41 mW, top 100.65 mW | sign-off `power`, `goals` |
| Engine cells (estimate) | about 18,000 | 19,419 at `TAPS` = 2 | synthesis at 8 threads |
| Top cells of its own (estimate) | about 11,000 | 5,298 (estimate corrected to about 4,300 at 1.1; 2.0 added the per-engine copies) | as above |
| Spare cells (not in the rows above) | about 1% of the engine, 2% of the top | 320 in each engine, 168 at the top, all unused | `check-spares` |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 54.31% (check allows 53.5 to 54.5), 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595, pins and outline of 1.0 | `check-floorplan-final`, sign-off goals, `check-views-outline` |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2), outline and pins of 1.0 | sign-off goals, `check-views-outline` |
| Setup slack, every mode and corner | at least 0 | engine +0.352 ns, top +0.247 ns (slow) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.123 ns, top +0.112 ns (fast) | whole sign-off runs |
| Hold into the SRAMs | the flow's margin of 0.1 ns at the fast corner in every mode | at least +0.123 ns at every SRAM input of both levels, flat | `check-flat-engine`, `check-flat-top` |
| Reset values at the outputs | within 4.5 ns of an assertion at the pins, slow corner (interface 6.4) | at most 3.91 ns (`cfg_out_data[15]`), 33 outputs | `check-flat-top` |
| Engine boundary | timed at both levels, no exception, inside the engine's budgets | every input class 0.89 ns or more inside its budget and every output class 0.38 ns or more, in func and bist (flat) | `check-flat-top` |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top), 2% at 1.25 x peak | engine 0.050% / 0.067%, top 0.485% / 0.509%, both 0.535% / 0.576% (VDD / VSS); both 0.716% / 0.770% at 1.25 x peak | sign-off `ir`, `check-ir` |
| Current density | 60% of the DC limit at 1.25 x peak (45% at workload for the top, 44% for the engine) | engine 13.7%, top 18.4%; 18.5% and 24.6% at 1.25 x peak | `check-ir` |
| DRC, LVS, antennas, router | none | 0 at both levels | whole sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 90%; top 86.7%, 100% | sign-off `mutants` |

The project's own checks in the same run: flat setup +0.247 ns and hold
+0.121 ns over every mode, flat core-clock insertion 1.983 ns (at most 5.1)
and skew 0.286 ns (at most 0.8); peak power over one block period 23.34 mW
for the engine and 109.10 mW for the top; top taps 8.18 to 8.82 mA each at
the workload; scan shift through all 21 chains; four-state reset.

## Status

Release 2.2 (commit 658d882) is the last release marked, signed off at
6.5 ns with the power goals by a clean run and by the release runs of both
levels.

Closed:
- Specification, interface, test plan, design review with rows R1 to R12,
  F1 to F9, C1 to C4, E1 to E5, G1 to G6, H1 to H2, J1 to J5, L1 to L3 and
  N1 to N5, and integration notes (`doc/`), with the outcomes that the
  interface had left open stated.
- A sample lost anywhere in a run, among its first samples too, ends the
  run with `ERRORS.GAP`, and every decision leaves at 544 cycles
  (`runs/release_2_2.rst`, section 2).
- Hold into every SRAM of both levels at least 0.1 ns at the fast corner
  in every mode, the flow's margin, checked flat (section 3).
- Power at 6.5 ns within the locked goals at both levels.
- Timing at 6.5 ns at both levels and flat, with the engine boundary inside
  the engine's budgets.
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2, at two core clock
  grades; bit-exact model, chip bench cases at both dividers and the engine
  bench's block files (`model/`, `tests/`).
- Two self-checking benches, the chip bench (`tb/`) and the engine's own
  bench (`tb/engine/`).
- Both levels laid out again on the 1.0 outlines, pins and taps. Base-layer
  records of both routed levels (`checks/release_2_2_*_base_layers.txt`),
  which `make signoff` compares against a rebuild.
- Whole-chip runs with routed delays at the slow and fast corners, judged
  with each part's own core period after a reset assertion.

Open (also listed in `runs/release_2_2.rst`, section 7):
- The top's own cells draw 15.01 mW, over the 13.3 mW of the plan's split,
  though the top's total meets its goal: its free-running registers would
  need enables in the top's RTL.
- Most of the engine's power gain of release 2.1 is in the macros' BIST
  inputs, which the engine bench drives at random outside BIST; in the chip
  the BIST controller holds them still, so the chip's real draw falls less
  than the top's figure.
- The core reset's clear reaches the last engine register 7.59 ns after the
  pin at the slow corner, more than one core period. The timed runs' judge
  allows a register with an asynchronous reset one period after that
  arrival; macros and registers without a reset keep one period after the
  assertion.
- Mutant 18 of the top's draw (the `mbist_en` synchronizer's first stage
  without reset) survives; the three other survivors (7, 9 and 23) are those
  of release 1.3.
- The model and the chip bench end a run by a restart or BIST before they
  look for a gap at that edge, so they expect no `ERRORS.GAP` for a low at
  the run's end edge, which the design and interface 4.2 count; no case
  places a loss there.
- On release 2.1's input stage the `startloss` case fails at its first run,
  because the run starts elsewhere; the missing gap and the latency of 545
  were not reached in that simulation, only by the model of that rule.
- The input stage's comment on the gap window says that a run starts `G`
  edges or more after the last low; the design starts it more than `G`
  edges after, as interface 4.3 says. The comment is one edge short and
  was left as it stands, since release 2.2's RTL is kept unchanged.
- The timed whole-chip runs take the max value of each SDF triple for hold
  too, judge reset transients by time alone, and have no data checks on the
  synchronizers' first stages, so metastability is not simulated.
- DRC ran without density rules, and the block has no metal fill; both are
  left to the chip (`doc/integration.rst`). The release runs also left out
  the kit's extra DRC rules, as sign-off does above 10,000 cells.
- Every figure of the top that rests on the engine abstract or the SRAM
  models' single power figure is an estimate (`runs/em_ir.rst`).

## Using the Repository

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench, coverage and mutants at both levels, the engine through
placement with its constraint, floorplan and scan checks, equivalence of the
placed engine with the RTL, and the early sign-off of every level. `make`
alone rebuilds every result from the committed files, and `make signoff`
rebuilds both levels to GDS, runs the whole sign-off of each, then the
project's own checks, builds and checks the hand-off views, and compares
both routed levels with release 2.2's base-layer records. `make classes`
reports the speed survey's endpoint classes on the signed-off layouts,
`make power-breakdown` breaks each level's workload power down by unit,
clock gate, cell class and macro, `make peak-engine peak-top` measures the
peak power over one block period that the IR check scales to, and
`make survey` times the layouts flat at the core clock `SURVEY_PERIOD`
(6.5 ns unless set). A stage reruns only when the content of its inputs
changes.

Tools the project needs:
- `signoff`, the sign-off command installed on the machine, configured in
  `signoff/` for each level. Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/`, whose `README.rst` gives their versions and the step each runs.
- OpenROAD, KLayout (also for the kit's antenna deck) and Verilator, and
  the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the Repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface, test plan, design review, integration notes |
| `rtl/` | RTL: `common/`, `engine/`, `top/` |
| `tb/` | chip testbench with the list of open items that sign-off reads (`tb/pending`); `tb/engine/` the engine's own bench |
| `model/` | reference model and case generator |
| `tests/` | generated cases of both benches |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, versions |
| `checks/` | the project's own checks: scan shift, reset, flat timing, power breakdown, peak power, IR and current density, trunk, antennas, netlist function, whole-chip netlist, views |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design description of the engine level |
| `runs/` | run records and layout pictures |
