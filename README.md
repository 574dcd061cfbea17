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

The picture shows release 2.0's routed top from the clean run of commit
512bb83 (`make picture-top`); release 1.2's change in the spine is in
`runs/pictures/eco_spares.png`, drawn at commit 4c3a9f7.

## Releases

Each release is named by its commit; the repository carries no release tag.
The table gives the locked limits that each release was signed off against.

| Release | Commit | What it is | Signed off against |
|---|---|---|---|
| 2.0 | 512bb83 | the 153.8 MHz grade: 1.3's function at a core clock of 6.5 ns in new base layers, `REVISION` 0x0300; signed off with `--release` at both levels | the 6.5 ns limits (`core_clk` 6.5 ns, setup uncertainty 0.195 ns, crossings and asynchronous inputs bounded to 6.5 ns) |
| 1.3 | e4edf20 | new base layers: engine boundary timed at both levels, `LATENCY` in the RTL, `REVISION` 0x0200, CLOCK register for the two core clock grades (2 GHz / 15 and / 13) | the 7.5 ns limits, as 1.0 to 1.2 |
| 1.2 | 734d840 | metal-only change on 1.1's base layers: `LATENCY` register at 0x007 for PTP, metal revision 1 (`REVISION` 0x0101) | the 7.5 ns limits |
| 1.1 | fdf899c | REVISION register, spare cells and a timed capture mode in new base layers, on the 1.0 outlines, pins and taps; faults G1 to G6 fixed | the 7.5 ns limits |
| 1.0 | 64a0833 | first signed-off release | the 7.5 ns limits |

Each release stays buildable: check out its commit and run `make signoff`.
Release 1.3 builds from e4edf20 as before, but its comparison with the
locked limits (`signoff lock`) now fails, because the lock has moved to the
6.5 ns grade: both limits files differ (`runs/release_2_0.rst`, section 6).
At release 1.2's commit, `make signoff` builds release 1.1 as well and runs
the ECO. Main builds release 2.0.

Release 2.0 is commit 512bb83; the commits after it add only its records,
pictures and documents. One clean `make signoff` of that commit, in a fresh
clone on an empty build folder, ended with exit status 0 after 77 minutes:
SIGNOFF PASS at both levels, every project check and view check passing,
and both routed levels equal to the committed base-layer records.
`signoff run --release` then passed at both levels on the same build
(`runs/release_2_0.rst`).

### What changed since 1.3, and why

Every change has its reason in a class of the 1.3 speed survey
(`runs/release_1_3.rst`, section 5), a row of the design review
(`doc/design_review.rst`, rows L1 to L3) or a failing run of the release
record. No port's cycle behaviour changes, nor the register map, `LATENCY`,
the dividers or the BIST sequence at the ports; the specification derives
every new stage at both dividers (`doc/spec.rst`, sections 2.2, 4.2 to 4.6
and 6). No timing exception was added.
- Slicer: its own copies of `sample_valid`, `sample_first` and the block
  position, one set per pair, and its own tap copy loaded at every block
  start (survey classes 1 and 2, row L1).
- Read side: `R0` held in an `rx_clk` register loaded while the
  synchronized run flag is low, so the seek is an 8 ns `rx_clk` path and
  the crossing ends at that register (class 3, row L2).
- BIST: one stage on the free-running `core_clk` ahead of every engine and
  reorder collar, one copy each (class 4, row L3); the fail flags are taken
  beside each engine and collar one edge after they are set.
- Time base: the synchronized Gray count is decoded one edge later and the
  stamp moves one step, with `R0`'s constant part added there; the maturity
  compare is used one cycle later (classes 5, 6 and 8). `R0` keeps its value.
- Top placement: the reorder macros' capture registers sit under their
  output pins (class 7).
- Engine boundary: the buses to the engines leave from one register per
  engine, and each engine's reset from a stage of its own one core edge
  after the top's release, because the first 2.0 flat run had four input
  classes over the engine's 6.5 ns budgets. The flat check now reports every
  engine pin class against its budget, in func and bist.
- The engine is laid out again against its 6.5 ns budgets (RTL unchanged);
  the top's scan ports keep the tester's 3.0 ns in every mode.
- Whole-chip netlist runs with routed delays at the slow and fast corners
  (typical before). The cases assert each reset at least 4.5 ns before the
  next edge of both clocks (interface, section 6.4), the synchronizers'
  first stages have their data checks taken off the SDF, and the BIST
  monitor reads its pins a whole period after they change.

## Targets and Results

The table gives each target of the requirements against release 2.0's
figures from the clean `make signoff` of commit 512bb83. Sign-off figures
come from its whole runs, which equal those recorded in `runs/signoff.csv`;
flat timing, current density, the trunk, antennas across the engines' edges,
spare cells and the whole-chip netlist runs come from the project's own
scripts in `checks/` in the same run (`runs/release_2_0.rst`). Release 1.3's
figures, at 7.5 ns, are in `runs/release_1_3.rst`.

| Target | Limit | Measured, release 2.0 | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% at both core clock dividers (RTL, both final netlists, whole chip at zero delay and with routed delays at the slow and fast corners) | bench, gatesim, `check-chip-netlist` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 at both dividers and every `W`, `T`; `LATENCY` reads 0x0220 | as above, config and windows cases |
| Core clock | 6.5 ns (2 GHz / 13) | signed off at 6.5 ns; the locked bench also passes with `design.json` at 7.5 ns (top 16 of 16, engine 13 of 13) | whole sign-off runs, `signoff run --only design,bench` |
| Engine cells (estimate) | about 18,000 | 19,446 at `TAPS` = 2 | synthesis at 8 threads |
| Top cells of its own (estimate) | about 11,000 | 5,297 (estimate corrected to about 4,300 at 1.1; 2.0 adds the per-engine copies) | as above |
| Spare cells (not in the rows above) | about 1% of the engine, 2% of the top | 320 in each engine, 168 at the top, all unused | `check-spares` |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 54.25% (check allows 53.5 to 54.5), 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595, pins and outline of 1.0 | `check-floorplan-final`, sign-off goals, `check-views-outline` |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2), outline and pins of 1.0 | sign-off goals, `check-views-outline` |
| Setup slack, every mode and corner | at least 0 | engine +0.125 ns, top +0.097 ns (slow) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.081 ns, top +0.116 ns (fast) | whole sign-off runs |
| Engine boundary | timed at both levels, no exception, inside the engine's budgets | every input class 0.87 ns or more inside its budget and every output class 1.50 ns or more, in func and bist (flat) | `check-flat-top` |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top) | engine 0.067% / 0.076%, top 0.520% / 0.559%, both 0.587% / 0.635% (VDD / VSS) | sign-off `ir`, `check-ir` |
| Current density | 48% of the DC limit at workload | engine 17.6% (VSS Metal1), top 26.3% (VSS Metal1) | `check-ir` |
| DRC, LVS, antennas, router | none | 0 at both levels | whole sign-off runs |
| Power at the workload | as the locked limits | engine 24.79 mW, top 113.88 mW | sign-off `power` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 85%; top 86.7%, 100% | sign-off `mutants` |

The project's own checks in the same run: flat setup +0.096 ns and hold
+0.081 ns over every mode, flat core-clock insertion 2.076 ns (at most 5.1)
and skew 0.311 ns (at most 0.8); top taps 9.36 to 9.68 mA each; scan shift
through all 21 chains; four-state reset.

## Status

Release 2.0 (commit 512bb83) is the last release marked, signed off at
6.5 ns by a clean run and by the release runs of both levels.

Closed:
- Specification, interface, test plan, design review with rows R1 to R12,
  F1 to F9, C1 to C4, E1 to E5, G1 to G6, H1 to H2, J1 to J5 and L1 to L3,
  and integration notes (`doc/`).
- Timing at 6.5 ns: every class of the 1.3 survey is fixed at its cause,
  with no failing endpoint left (`runs/release_2_0.rst`, section 4).
- The engine boundary arrivals are reported by the flat run against the
  engine's budgets, and every class meets its budget.
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2, at two core clock
  grades; bit-exact model, chip bench cases at both dividers and the engine
  bench's block files (`model/`, `tests/`).
- Two self-checking benches, the chip bench (`tb/`, locked at release 1.3's)
  and the engine's own bench (`tb/engine/`), passing at 6.5 ns and, once
  recorded, at 7.5 ns.
- Both levels laid out again on the 1.0 outlines, pins and taps, and the
  engine's routed utilization is 54.25%. Base-layer records of both routed
  levels (`checks/release_2_0_*_base_layers.txt`), which `make signoff`
  compares against a rebuild.
- Whole-chip runs with routed delays at the slow and fast corners.

Open (also listed in `runs/release_2_0.rst`, section 6):
- Mutant 18 of the top's draw (the `mbist_en` synchronizer's first stage
  without reset) survives, since the interface gives BIST timing only to
  3,000 cycles. The three other survivors of the top's draw (7, 9 and 23)
  are those of release 1.3.
- The timed whole-chip runs take the max value of each SDF triple for hold
  too, and the synchronizers' first stages have no data checks in them, so
  metastability is not simulated.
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
both routed levels with release 2.0's base-layer records. `make classes`
reports the speed survey's endpoint classes on the signed-off layouts, and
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
| `tb/` | chip testbench, locked with its list of open items (`tb/pending`); `tb/engine/` the engine's own bench |
| `model/` | reference model and case generator |
| `tests/` | generated cases of both benches |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, versions |
| `checks/` | the project's own checks: scan shift, reset, flat timing, IR and current density, trunk, antennas, netlist function, whole-chip netlist, views |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design description of the engine level |
| `runs/` | run records and layout pictures |
