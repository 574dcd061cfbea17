# Froe-TCD

Froe-TCD is the trellis decoder of a 1000BASE-T receiver in IHP SG13G2.
Equalized 4D symbols from the FFE are cut into overlapping 96-symbol blocks
and decoded by four identical engines, each an 8-state Viterbi decoder with
per-survivor decision feedback of two postcursor taps per pair. The
decisions are put back in order and leave for the PCS at one symbol per
receive-clock cycle, at a fixed latency of 544 cycles. The core clock runs
at 133.3 MHz and the receive clock at 125 MHz. The design has two levels:
the engine partition `tcd_engine`, placed four times, and the top
`froe_tcd`, with 14 SRAM macros in all.

![Routed top, final layout](runs/pictures/top_route.png)

The picture shows release 1.3's routed top from the clean run of commit
e4edf20 (`make picture-top`); release 1.2's change in the spine is in
`runs/pictures/eco_spares.png`, drawn at commit 4c3a9f7.

## Releases

Each release is named by its commit; the repository carries no release tag.

| Release | Commit | What it is | Locked limits |
|---|---|---|---|
| 1.3 | e4edf20 | new base layers: engine boundary timed at both levels, `LATENCY` in the RTL, `REVISION` 0x0200, CLOCK register for the two core clock grades (2 GHz / 15 and / 13); signed off at 7.5 ns, with `--release` at both levels | those of 1.0 to 1.2, unchanged |
| 1.2 | 734d840 | metal-only change on 1.1's base layers: `LATENCY` register at 0x007 for PTP, metal revision 1 (`REVISION` 0x0101) | the same |
| 1.1 | fdf899c | REVISION register, spare cells and a timed capture mode in new base layers, on the 1.0 outlines, pins and taps; faults G1 to G6 fixed | the same |
| 1.0 | 64a0833 | first signed-off release | the same |

Each release stays buildable: check out its commit and run `make signoff`.
At release 1.2's commit, `make signoff` builds release 1.1 as well, since
1.2 is made on it, and runs the ECO. Main builds release 1.3 and no longer
carries 1.2's patch, ECO stage or ECO checks; the general metal-change
pieces stay (spare cells and their check, the revision trial, the
base-layer and mask-layer comparisons).

Release 1.3 is commit e4edf20; the commits after it add only its records
and documents. One clean `make signoff` of that commit, in a fresh clone on
an empty build folder, ended with exit status 0: SIGNOFF PASS at both
levels, every project check and view check passing, and both routed levels
equal to the committed base-layer records. `signoff run --release` then
passed at both levels on the same build (`runs/release_1_3.rst`).

### What changed since 1.2, and why

Every change has its reason in a row of the design review
(`doc/design_review.rst`, rows H1 and J1 to J5):
- The engine registers `mbist_en` at its input, so both levels time the
  BIST enable as an ordinary `core_clk` path (H1); the engine's BIST port
  acts from the second edge after the pin changes (J4).
- The release of `core_rst_n` into the engines is timed for recovery and
  removal at both levels through arcs in the engine's timing views, with no
  exception on the pin (J5).
- The CLOCK register (0x008) gives the core clock divider, 15 or 13, which
  sets the input stage's gap window and its time base sampling step (J1,
  J3). Every traceback starts at the fixed cycle that `W` = `T` = 16 gives
  (J2), so the latency stays 544 with no spread at both dividers.
- `LATENCY` moves from 1.2's patch into the RTL, and `REVISION` reads
  0x0200. The chip bench runs at both dividers and passes unchanged under a
  `core_clk` of 7.5 or 6.5 ns in `design.json`.
- The bench's cases change each reset well inside both clocks' periods, so
  that the whole-chip runs with routed delays take the same release edge as
  the bench (interface section 6.4).
- The engine's pins are placed from release 1.0's record, as the top's are.
  Shared tie cells and a hold margin of 0.05 ns after routing bring the
  engine's routed utilization to 54.31%.

## Targets and Results

The table gives each target of the requirements against release 1.3's
figures from the clean `make signoff` of commit e4edf20. Sign-off figures
come from its whole runs, which equal those recorded in `runs/signoff.csv`;
flat timing, current density, the trunk, antennas across the engines' edges,
spare cells and the whole-chip netlist runs come from the project's own
scripts in `checks/` in the same run (`runs/release_1_3.rst`). Release 1.2's
figures are in `runs/release_1_2.rst`.

| Target | Limit | Measured, release 1.3 | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% at both core clock dividers (RTL, both final netlists, whole chip at zero delay and with SDF) | bench, gatesim, `check-chip-netlist` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 at both dividers and every `W`, `T`; `LATENCY` reads 0x0220 | as above, config and windows cases |
| Engine cells (estimate) | about 18,000 | 19,610 at `TAPS` = 2 | synthesis at 8 threads |
| Top cells of its own (estimate) | about 11,000 | 4,250 (estimate corrected to about 4,300 at 1.1) | as above |
| Spare cells (not in the rows above) | about 1% of the engine, 2% of the top | 320 in each engine, 168 at the top, all unused | `check-spares` |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 54.31% (check allows 53.5 to 54.5), 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595, pins and outline of 1.0 | `check-floorplan-final`, sign-off goals, `check-views-outline` |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2), outline and pins of 1.0 | sign-off goals, `check-views-outline` |
| Setup slack, every mode and corner | at least 0 | engine +1.052 ns, top +0.533 ns (slow) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.069 ns, top +0.124 ns (fast) | whole sign-off runs |
| Engine boundary | timed at both levels, no exception | reset release: engine recovery +1.347, removal +0.106 ns; top +1.465, +0.859 ns. `mbist_en`: engine +1.563, +0.229 ns; top +2.940, +0.792 ns | whole sign-off runs |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top) | engine 0.061% / 0.054%, top 0.442% / 0.477%, both 0.503% / 0.531% (VDD / VSS) | sign-off `ir`, `check-ir` |
| Current density | 48% of the DC limit at workload | engine 14.2% (VDD Metal1), top 16.8% (VDD TopMetal2) | `check-ir` |
| DRC, LVS, antennas, router | none | 0 at both levels | whole sign-off runs |
| Power at the workload | as the locked limits | engine 21.27 mW, top 94.99 mW | sign-off `power` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 85%; top 86.7%, 100% | sign-off `mutants` |

The project's own checks in the same run: flat setup +0.532 ns and hold
+0.076 ns over every mode, flat core-clock insertion 2.110 ns (at most 5.1)
and skew 0.302 ns (at most 0.8); top taps 7.45 to 8.08 mA each; scan shift
through all 21 chains; four-state reset.

## Status

Release 1.3 (commit e4edf20) is the last release marked, signed off at
7.5 ns by a clean run and by the release runs of both levels.

Closed:
- Specification, interface, test plan, design review with rows R1 to R12,
  F1 to F9, C1 to C4, E1 to E5, G1 to G6, H1 to H2 and J1 to J5, and
  integration notes (`doc/`).
- H1: the engines' `mbist_en` is registered at the engine's input and timed
  at both levels with no exception (`runs/release_1_3.rst`, section 3).
- The reset release into the engines is timed for recovery and removal at
  both levels with no hold exception on the engine pin.
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2, at two core clock
  grades; bit-exact model, chip bench cases at both dividers and the engine
  bench's block files (`model/`, `tests/`).
- Two self-checking benches, the chip bench (`tb/`) and the engine's own
  bench (`tb/engine/`); every run passes at `+period_ns` 7.5 and 6.5. A run
  sends an unknown command to 0x007.
- Mutants drawn over the whole RTL again: engine 28 of 30, top 26 of 30;
  the tie mutant of the B slicer that survived the first draw is caught by
  the stress case's new zero-tie blocks.
- Both levels laid out again on the 1.0 outlines, pins and taps, and the
  engine's routed utilization is 54.31%. Base-layer records of both routed
  levels (`checks/release_1_3_*_base_layers.txt`), which `make signoff`
  compares against a rebuild.
- The whole-chip runs with SDF pass in all four runs, once the bench's cases
  change each reset clear of the clock insertion (`runs/release_1_3.rst`,
  section 6.1).

Open:
- Timing at 6.5 ns is the next release's work: the survey on the final layouts finds
  29 failing flat endpoints, 27 in the top's own logic and 2 from its BIST
  controller into an engine, worst -0.438 ns; the engine alone passes with
  +0.082 ns
  (`runs/release_1_3.rst`, section 5).
- Mutant 18 of the top's draw (the `mbist_en` synchronizer's first stage
  without reset) survives, since the interface gives BIST timing only to
  3,000 cycles.
- The engine boundary arrivals against the port budgets are derived from
  the two levels' slacks, not reported by a run of their own.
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
both routed levels with release 1.3's base-layer records. `make survey`
times the signed-off layouts flat at a core clock of 6.5 ns. A stage reruns
only when the content of its inputs changes.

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
| `tb/` | chip testbench; `tb/engine/` the engine's own bench |
| `model/` | reference model and case generator |
| `tests/` | generated cases of both benches |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, versions |
| `checks/` | the project's own checks: scan shift, reset, flat timing, IR and current density, trunk, antennas, netlist function, whole-chip netlist, views |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design description of the engine level |
| `runs/` | run records and layout pictures |
