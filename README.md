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

The picture shows release 2.1's routed top from the clean run of commit
a0f1e7d (`make picture-top`); release 1.2's change in the spine is in
`runs/pictures/eco_spares.png`, drawn at commit 4c3a9f7.

## Releases

Each release is named by its commit; the repository carries no release tag.
The table gives the locked limits that each release was signed off against.

| Release | Commit | What it is | Signed off against |
|---|---|---|---|
| 2.1 | a0f1e7d | power recovery at the 153.8 MHz grade: 2.0's function and clocks, engine 21.34 mW and top 100.74 mW at the workload, `REVISION` 0x0400, new base layers; signed off with `--release` at both levels | the 6.5 ns limits with the power goals: engine at most 22.3 mW, top at most 102.5 mW |
| 2.0 | 512bb83 | the 153.8 MHz grade: 1.3's function at a core clock of 6.5 ns in new base layers, `REVISION` 0x0300; signed off with `--release` at both levels | the 6.5 ns limits (`core_clk` 6.5 ns, setup uncertainty 0.195 ns, crossings and asynchronous inputs bounded to 6.5 ns), without power goals |
| 1.3 | e4edf20 | new base layers: engine boundary timed at both levels, `LATENCY` in the RTL, `REVISION` 0x0200, CLOCK register for the two core clock grades (2 GHz / 15 and / 13) | the 7.5 ns limits, as 1.0 to 1.2 |
| 1.2 | 734d840 | metal-only change on 1.1's base layers: `LATENCY` register at 0x007 for PTP, metal revision 1 (`REVISION` 0x0101) | the 7.5 ns limits |
| 1.1 | fdf899c | REVISION register, spare cells and a timed capture mode in new base layers, on the 1.0 outlines, pins and taps; faults G1 to G6 fixed | the 7.5 ns limits |
| 1.0 | 64a0833 | first signed-off release | the 7.5 ns limits |

Each release stays buildable: check out its commit and run `make signoff`.
Release 2.0 builds from 512bb83 as before, but its comparison with the
locked limits (`signoff lock`) now fails, because both locked limits files
carry the power goals (`runs/release_2_1.rst`, section 1). Release 1.3
builds from e4edf20 and its lock comparison fails too, since the lock moved
to the 6.5 ns grade. At release 1.2's commit, `make signoff` builds release
1.1 as well and runs the ECO. Main builds release 2.1.

Release 2.1 is commit a0f1e7d; the commits after it add only its records,
pictures and documents. One clean `make signoff` in a fresh clone on an
empty build folder (cloned at 8f663e2, whose sources a0f1e7d keeps; the
commits between change only `runs/signoff.csv` and the top's base-layer
record) took 79 minutes: SIGNOFF PASS at both levels with the power goals
met, and every project check and view check passing. It ended with exit
status 2 on one item, the top's base-layer comparison, whose committed
record had been written from a top layout that was later taken back;
with the record of a0f1e7d the comparison matches at both levels on the same
clean build. `signoff run --release` then passed at both levels on that
build (`runs/release_2_1.rst`, section 1). No second clean run was made.

### What changed since 2.0, and why

Every change has its reason in a line of the power breakdown
(`runs/release_2_1.rst`, section 2), a row of the design review
(`doc/design_review.rst`, rows N1 to N5) or a failing run of the release
record. No port's cycle behaviour changes, nor the register map, `LATENCY`,
the dividers or the BIST sequence at the ports; the specification derives
every new condition (`doc/spec.rst`, sections 4.5 and 6). No timing
exception was added, and the top's RTL changed only in `REVISION`.
- Engine macros' BIST inputs: the collars take the BIST address and data
  only while the engine's registered `mbist_en` is high, so the macros'
  BIST pins stand still outside BIST (2.12 mW of the engine's 2.0 figure).
  The collars, the spine stage and the fail flags stay on the free-running
  clock (row N1).
- Survivor writes: the survivor macros are not selected for the warm-up
  symbols' writes, which the traceback never reads; the cycles keep the
  forward pass's slot (about 0.7 mW).
- The registers that drive the engine macros' function ports have no reset
  and fall through `run` at the first edge after a reset, so that a reset
  no longer cuts a macro access short (13 memory checks in 2.0's slow timed
  run, now judged against the part's own 6.5 ns period).
- The engine's floorplan takes its die from release 1.0's outline record.
- A top tree without drive-16 cells was tried (0.49 mW less) and taken back:
  it lengthened the core reset's path to the outputs, and the slow timed run
  failed (`runs/release_2_1.rst`, section 6.3).
- Checks: the power breakdown, the peak power over one block period, the
  IR and current-density check scaled to 1.25 times that peak (row N5), and
  the timed runs' judge with each part's own core period.

### Power before and after

| Level | Release 2.0 | Release 2.1 | Goal |
|---|---|---|---|
| Engine, workload | 24.79 mW | 21.34 mW (-13.9%) | at most 22.3 mW |
| Top, workload | 113.88 mW | 100.74 mW (-11.5%) | at most 102.5 mW |
| Top's own cells | 14.72 mW | 15.39 mW | (13.3 mW in the plan's split) |
| Engine peak over a block period | 26.82 mW | 23.27 mW | |
| Top peak over a block period | 122.66 mW | 109.16 mW | |

## Targets and Results

The table gives each target of the requirements against release 2.1's
figures from the clean `make signoff` of commit a0f1e7d. Sign-off figures
come from its whole runs, which equal those recorded in `runs/signoff.csv`;
flat timing, the peak power, current density, the trunk, antennas across
the engines' edges, spare cells and the whole-chip netlist runs come from
the project's own scripts in `checks/` in the same run
(`runs/release_2_1.rst`). Release 2.0's figures are in
`runs/release_2_0.rst`.

| Target | Limit | Measured, release 2.1 | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% at both core clock dividers (RTL, both final netlists, whole chip at zero delay and with routed delays at the slow and fast corners) | bench, gatesim, `check-chip-netlist` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 at both dividers and every `W`, `T`; `LATENCY` reads 0x0220 | as above, config and windows cases |
| Core clock | 6.5 ns (2 GHz / 13) | signed off at 6.5 ns | whole sign-off runs |
| Power at the workload | engine 22.3 mW, top 102.5 mW (locked goals) | engine 21.34 mW, top 100.74 mW | sign-off `power`, `goals` |
| Engine cells (estimate) | about 18,000 | 19,419 at `TAPS` = 2 | synthesis at 8 threads |
| Top cells of its own (estimate) | about 11,000 | 5,297 (estimate corrected to about 4,300 at 1.1; 2.0 added the per-engine copies) | as above |
| Spare cells (not in the rows above) | about 1% of the engine, 2% of the top | 320 in each engine, 168 at the top, all unused | `check-spares` |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 54.18% (check allows 53.5 to 54.5), 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595, pins and outline of 1.0 | `check-floorplan-final`, sign-off goals, `check-views-outline` |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2), outline and pins of 1.0 | sign-off goals, `check-views-outline` |
| Setup slack, every mode and corner | at least 0 | engine +0.378 ns, top +0.004 ns (slow, on `rx_clk`) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.086 ns, top +0.113 ns (fast) | whole sign-off runs |
| Engine boundary | timed at both levels, no exception, inside the engine's budgets | every input class 0.98 ns or more inside its budget and every output class 1.18 ns or more, in func and bist (flat) | `check-flat-top` |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top), 2% at 1.25 x peak | engine 0.050% / 0.070%, top 0.457% / 0.494%, both 0.507% / 0.564% (VDD / VSS); both 0.679% / 0.754% at 1.25 x peak | sign-off `ir`, `check-ir` |
| Current density | 60% of the DC limit at 1.25 x peak (48% at workload while the peak was taken as the average) | engine 13.5%, top 22.2% (VSS Metal1); 18.3% and 29.7% at 1.25 x peak | `check-ir` |
| DRC, LVS, antennas, router | none | 0 at both levels | whole sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 90%; top 86.7%, 100% | sign-off `mutants` |

The project's own checks in the same run: flat setup +0.004 ns and hold
+0.086 ns over every mode, flat core-clock insertion 2.001 ns (at most 5.1)
and skew 0.278 ns (at most 0.8); peak power over one block period 23.27 mW
for the engine and 109.16 mW for the top; top taps 8.18 to 8.98 mA each at the workload; scan shift
through all 21 chains; four-state reset.

## Status

Release 2.1 (commit a0f1e7d) is the last release marked, signed off at
6.5 ns with the power goals by a clean run and by the release runs of both
levels.

Closed:
- Specification, interface, test plan, design review with rows R1 to R12,
  F1 to F9, C1 to C4, E1 to E5, G1 to G6, H1 to H2, J1 to J5, L1 to L3 and
  N1 to N5, and integration notes (`doc/`).
- Power at 6.5 ns: both levels at least 10% under release 2.0 at the
  workload, from the breakdown's lines (`runs/release_2_1.rst`, section 2).
- Timing at 6.5 ns at both levels and flat, with the engine boundary inside
  the engine's budgets.
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2, at two core clock
  grades; bit-exact model, chip bench cases at both dividers and the engine
  bench's block files (`model/`, `tests/`).
- Two self-checking benches, the chip bench (`tb/`, locked at release 1.3's)
  and the engine's own bench (`tb/engine/`).
- Both levels laid out again on the 1.0 outlines, pins and taps. Base-layer
  records of both routed levels (`checks/release_2_1_*_base_layers.txt`),
  which `make signoff` compares against a rebuild.
- Whole-chip runs with routed delays at the slow and fast corners, judged
  with each part's own core period after a reset assertion.

Open (also listed in `runs/release_2_1.rst`, section 6.4):
- The top's own cells draw 15.39 mW, 0.67 mW more than in 2.0 and over the
  13.3 mW of the plan's split, though the top's total meets its goal: its
  tree came out larger with 2.0's options, and its free-running registers
  would need enables in the top's RTL.
- The top's setup slack is +0.004 ns, on an `rx_clk` path into the read
  side (+0.289 ns in 2.0), and the core reset's untimed clear reaches
  `cfg_in_ready` 4.12 ns after the pin at the slow corner, against the
  4.5 ns that the cases leave.
- Most of the engine's gain is in the macros' BIST inputs, which the engine
  bench drives at random outside BIST; in the chip the BIST controller holds
  them still, so the chip's real draw falls less than the top's figure.
- Mutant 18 of the top's draw (the `mbist_en` synchronizer's first stage
  without reset) survives; the three other survivors (7, 9 and 23) are those
  of release 1.3.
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
both routed levels with release 2.1's base-layer records. `make classes`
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
| `tb/` | chip testbench, locked with its list of open items (`tb/pending`); `tb/engine/` the engine's own bench |
| `model/` | reference model and case generator |
| `tests/` | generated cases of both benches |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, versions |
| `checks/` | the project's own checks: scan shift, reset, flat timing, power breakdown, peak power, IR and current density, trunk, antennas, netlist function, whole-chip netlist, views |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design description of the engine level |
| `runs/` | run records and layout pictures |
