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

## Releases

Each release is named by its commit; the repository carries no release tag.

| Release | Commit | What it is |
|---|---|---|
| 1.1 | fdf899c | REVISION register, spare cells and a timed capture mode in new base layers, on the 1.0 outlines, pins and taps; faults G1 to G6 fixed |
| 1.0 | 64a0833 | first signed-off release |

Each release stays buildable: check out its commit and run `make signoff`.

Release 1.1 is commit fdf899c. One clean `make signoff` in a fresh clone of
that commit on an empty build folder (3,779 s, exit status 0) gave SIGNOFF
PASS at both levels with every project and view check passing, and
`signoff run --release` on that build gave SIGNOFF PASS at both levels
(`runs/release_1_1.rst`). The figures below come from that run. Later
commits change only documents and records.

An earlier design, commit 4eae94c, passed the same runs, but its metal
revision trial then shorted: the router had run another net's Metal2 wire on
the track between the buffer's via and the tie-high's, where the other bridge
must go. Release 1.1 keeps that path of every bit free of wires by routing
blockages that are taken out after the last route; its trial changes only
Metal2, the netlist reads 0x0101, and sign-off's LVS of the edited layout
passes.

### What changed since 1.0, and why

Every later change to the function is to be made on metal and via layers
alone, and 1.0 could not do that (design review, rows E1 to E5):
- `REVISION` (0x006) reads base revision 1 and metal revision 0 (0x0100).
  Each metal revision bit comes from a tie-high and tie-low pair beside the
  buffer that it feeds, joined by a hand-drawn Metal2 bridge; a trial in a
  scratch copy moves a bit on Metal2 alone (see above).
- Spare groups: 20 in each engine on an even grid (no site more than 151 um
  from one), 8 at the top (6 up the spine on `core_clk`, 2 beside the output
  stage on `rx_clk`) and 8 clusters of spare antenna diodes in the channels.
  Each group has logic cells, two delay cells, two diodes, a scan flip-flop
  on the tree and on a chain of its clock, and its own tie-low.
- Capture mode at both levels: `test_mode` 1, `scan_en` 0, `mbist_en` 0,
  both clocks at 40 ns, with crossing entries of its own.

Faults of 1.0 fixed (rows G1 to G5): no tag is claimed (G1); the engine's
east VSS strap that carried no current is gone with the empty rows under
the sample buffer's halo, and the engine's current check holds every
supply pin to a share of the mean (G2); the hand-off SDCs are
self-contained (G3); the flow no longer buffers `test_mode` for a bound that
no mode has (G4); the capture cycle is timed (G5).

## Targets and Results

The table gives each target of the requirements against the measured
figure of release 1.1. Unless a row says otherwise, the figures come from
the whole sign-off runs of both levels in the clean run above, recorded in
`runs/signoff.csv`. Flat timing, current density, the trunk, antennas
across the engines' edges and the spare cells come from the project's own
scripts in `checks/`, in the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% (RTL, both final netlists, whole chip) | bench `test=workload`, gatesim, `check-chip-netlist` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 | as above |
| Engine cells (estimate) | about 18,000 | 19,373 at `TAPS` = 2 | synthesis at 8 threads, `runs/rtl_freeze.rst` |
| Top cells of its own (estimate) | about 11,000 | 4,187 (estimate corrected to about 4,300) | as above |
| Spare cells (not in the rows above) | about 1% of the engine, 2% of the top | 320 in each engine, 168 at the top | `check-spares` |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 54.38%, 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595, spares counted | `check-floorplan-final`, sign-off goals |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2), outline and pins of 1.0 | sign-off goals, `check-views-outline` |
| Setup slack, every mode and corner | at least 0 | engine +1.034 ns, top +0.835 ns (slow) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.114 ns, top +0.108 ns (fast) | whole sign-off runs |
| Capture mode | closed at slow and fast | engine recovery +3.772, hold +0.114 ns; top setup +0.835, hold +0.108 ns | whole sign-off runs |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top) | engine 0.056% / 0.075%, top 0.442% / 0.477%, both 0.498% / 0.552% (VDD / VSS) | sign-off `ir`, `check-ir-top` |
| Current density | 48% of the DC limit at workload | engine 16.5% (VSS Metal1), top 19.9% (VSS Metal1) | `check-ir-engine`, `check-ir-top` |
| DRC, LVS, antennas, router | none | 0 at both levels; 0 antenna markers across the engines' edges | whole sign-off runs, `check-antenna-top` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 85% (own bench); top 86.7%, 100% | sign-off `mutants` |

The project's own checks in the same run: flat setup +0.064 ns and hold
+0.108 ns over every mode; flat core-clock insertion 2.180 ns (at most
5.1) and skew 0.459 ns (at most 0.8); top taps 7.42 to 8.07 mA each; engine
supply pins 42.0% to 143.9% of their rail's mean; clock trunks at twice the
minimum width beyond their pin accesses; spare flip-flops on tree leaves
with room and on chains; whole-chip netlist runs pass with throughput 100%,
latency 544, spread 0, REVISION 0x0100; the hand-off views agree with flat
timing within 10.9 ps, and their abstracts with 1.0's outline and pins.

## Status

Release 1.1 is marked at commit fdf899c: SIGNOFF PASS at both levels in
every mode (func, shift, bist and capture), in one clean `make signoff`
with every project check passing, and in the release runs. The figures of
this README come from that run.

Closed:
- Specification, interface, test plan, design review with rows R1 to R12,
  F1 to F9, C1 to C4, E1 to E5 and G1 to G6, and integration notes
  (`doc/`).
- Bit-exact reference model, the chip bench's eleven cases and the engine
  bench's block files (`model/`, `tests/`).
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2, and the
  `REVISION` register with its metal revision ties.
- Two self-checking benches: the chip bench (`tb/`) and the engine's own
  bench at its ports (`tb/engine/`). Every run passes on the RTL and on the
  final netlists.
- Both levels laid out to GDS on the 1.0 outlines, the engine at 54% in its
  1,094,000 um2 goal with the spare cells counted, both signed off.
- Spare groups at both levels, with their flip-flops on the trees and the
  chains, pictured in `runs/pictures/engine_spares.png` and
  `runs/pictures/top_spares.png`.
- A trial edit of one metal revision bit on Metal2 alone, read back by a
  netlist simulation and judged by sign-off's LVS (`make revision-trial`,
  `runs/release_1_1.rst`); it is not released. On release 1.1 it passes
  LVS; at 4eae94c it shorted (see above).
- Hand-off views (`make views`) with self-contained SDCs and their checks,
  EM and IR reports, and a whole-chip netlist simulation of the top with the
  four engines' final netlists.

Open:
- DRC ran without density rules, and the block has no metal fill; both are
  left to the chip (`doc/integration.rst`). The engine's release run also
  left out the kit's extra DRC rules, as sign-off does above 10,000 cells.
- Removal checks from the top's reset synchronizer into the engines'
  registers are left out of both levels' views and are timed only in the
  flat check (`runs/views.rst`).
- Every figure of the top that rests on the engine abstract or the SRAM
  models' single power figure is an estimate (`runs/em_ir.rst`).
- The metal-only change flow itself (a changed netlist on the 1.1
  database, judged by sign-off's `[frozen]` check) is the next piece of work
  and is not in this release. A change there that runs the router must first
  put back the Metal2 blockages over the unused revision bridges
  (`reserve_revision_bridges`), which the release's database no longer holds.

## Using the Repository

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench, coverage and mutants at both levels, the engine through
placement with its constraint, floorplan and scan checks, equivalence of the
placed engine with the RTL, and the early sign-off of every level. `make`
alone rebuilds every result from the committed files, and `make signoff`
rebuilds both levels to GDS, runs the whole sign-off of each, then the
project's own checks, and builds and checks the hand-off views. A stage reruns only
when the content of its inputs changes.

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
