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

Release 1.2's change sits in the spine: the spare groups in use and the
register block it feeds are shown in `runs/pictures/eco_spares.png`.

## Releases

Each release is named by its commit; the repository carries no release tag.

| Release | Commit | What it is |
|---|---|---|
| 1.2 | 734d840 | metal-only change on 1.1's base layers: `LATENCY` register at 0x007 for PTP, metal revision 1 (`REVISION` 0x0101) |
| 1.1 | fdf899c | REVISION register, spare cells and a timed capture mode in new base layers, on the 1.0 outlines, pins and taps; faults G1 to G6 fixed |
| 1.0 | 64a0833 | first signed-off release |

Each release stays buildable: check out its commit and run `make signoff`.
At release 1.2's commit, `make signoff` builds release 1.1 as well, since
1.2 is made on it.

Release 1.2 is commit 734d840. One clean `make signoff` in a fresh clone of
that commit on an empty build folder (5,932 s, exit status 0) rebuilt
release 1.1, ran the ECO on its routed top, and gave SIGNOFF PASS for the
engine, the 1.1 top and the ECO (`froe_tcd_eco`), with every project and view
check passing; `signoff run --release` of the ECO on that build gave SIGNOFF
PASS (`runs/release_1_2.rst`). The figures below come from that run. Later
commits change only documents and records, and add the make target of the
ECO's picture (`make picture-eco`, `runs/pictures/eco_spares.png`).

### What changed since 1.1, and how

Release 1.2 changes the metal and via layers alone:
- `LATENCY` (0x007) reads 544 (0x0220), the decoder's fixed latency in
  `rx_clk` cycles, so that the chip's PTP timestamps can be corrected by it.
  A write is refused with code 4 and sets `ERRORS.CMD`, as for `REVISION`.
- `REVISION` reads 0x0101: bit 0 of the metal revision moves to its tie-high
  on a new Metal2 bridge.
- 1.2's base layers are 1.1's. Before the ECO runs, the start database is
  compared with a record of 1.1's base layers (every instance's master,
  place and orientation, fillers included), written from the 1.1 layout by
  `checks/base_layers.py`; a cell moved by one site fails it. Sign-off's
  `[frozen]` check then finds 0 changes in base layers, pins and outline.
- 13 spare cells of the two groups nearest the packet decoder carry the new
  logic, mapped by hand (`flow/froe_tcd/metal_eco.tcl`); no cell is added,
  removed, moved or resized. 32 nets are rerouted, held below TopMetal1.
- Mask layers that change: Metal1 to Metal5 and Via1 to Via4 (nine masks);
  the base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are 1.1's.
- The RTL, model and testbench change is the patch `eco/release_1_2.patch`,
  which make applies to a copy of the sources, so the sources in `rtl/`,
  `model/` and `tb/` stay those of 1.1.

Faults of 1.1 (design review rows H1 and H2): the engines' `mbist_en` pin
feeds synchronous logic that neither level times, only the flat check
(H1, open: its fix needs new base layers; the constraint comment that called
the pin asynchronous is corrected, and the path is traced in the release
record); the runs table's flat rows now name their layouts and runs (H2).

## Targets and Results

The table gives each target of the requirements against the measured
figure of release 1.2. Unless a row says otherwise, the figures come from
the whole sign-off runs in the clean run above, recorded in
`runs/signoff.csv`: the engine's (`tcd_engine`, unchanged since 1.1) and the
ECO's (`froe_tcd_eco`). Flat timing, current density, the trunk, antennas
across the engines' edges and the spare cells come from the project's own
scripts in `checks/`, in the same run, on the ECO's layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% (patched RTL, both final netlists, whole chip) | bench `test=workload`, gatesim, `checks-eco` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0; `LATENCY` reads 0x0220 | as above, config run |
| Engine cells (estimate) | about 18,000 | 19,373 at `TAPS` = 2 | synthesis at 8 threads, `runs/rtl_freeze.rst` |
| Top cells of its own (estimate) | about 11,000 | 4,187 laid out (the patched RTL synthesizes to 4,202; estimate corrected to about 4,300) | as above |
| Spare cells (not in the rows above) | about 1% of the engine, 2% of the top | 320 in each engine, 168 at the top, 13 of them now in use | `check-spares`, `checks-eco` |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 54.38%, 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595 | `check-floorplan-final`, sign-off goals |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2), outline and pins of 1.0 | sign-off goals, `check-eco-outline` |
| Metal-only change | 0 cells added or removed; base layers, pins, outline kept | 0 added, removed, moved or resized; 32 nets rerouted (goal 40); `frozen` 0 changes | ECO sign-off `frozen`, `goals` |
| Setup slack, every mode and corner | at least 0 | engine +1.034 ns, top +0.690 ns (slow, through the new cells) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.114 ns, top +0.108 ns (fast) | whole sign-off runs |
| Capture mode | closed at slow and fast | engine recovery +3.772, hold +0.114 ns; top setup +0.835, hold +0.108 ns | whole sign-off runs |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top) | engine 0.056% / 0.075%, top 0.442% / 0.477%, both 0.498% / 0.552% (VDD / VSS) | sign-off `ir`, `checks-eco` |
| Current density | 48% of the DC limit at workload | engine 16.5% (VSS Metal1), top 19.9% (VSS Metal1) | `checks-eco` |
| DRC, LVS, antennas, router | none | 0 at both levels; 0 antenna markers across the engines' edges | whole sign-off runs, `checks-eco` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 85% (own bench); top 86.7%, 100% on the patched RTL | sign-off `mutants` |

The project's own checks on the ECO's layout in the same run: flat setup
+0.025 ns (bist, slow, into `u_engine0`'s control through `mbist_en`, the
path of row H1; +0.064 ns on 1.1) and hold +0.108 ns over every mode; flat
core-clock insertion 2.180 ns (at most 5.1) and skew 0.453 ns (at most 0.8);
top taps 7.42 to 8.07 mA each; scan shift through all 21 chains; whole-chip
netlist runs pass with throughput 100%, latency 544, spread 0, `REVISION`
0x0101 and `LATENCY` 0x0220, a write to `LATENCY` refused; the top's
hand-off views agree with flat timing within 8.9 ps, and its abstract equals
1.1's.

## Status

Release 1.2 is marked at commit 734d840: SIGNOFF PASS for the engine, the 1.1
top and the ECO in every mode (func, shift, bist and capture), in one clean
`make signoff` with every project check passing, and in the ECO's release
run. The figures of this README come from that run.

Closed:
- Specification, interface, test plan, design review with rows R1 to R12,
  F1 to F9, C1 to C4, E1 to E5, G1 to G6 and H1 to H2, and integration
  notes (`doc/`). The interface's register map says from which release each
  register exists, and the specification records the changes made on metal.
- Bit-exact reference model, the chip bench's eleven cases and the engine
  bench's block files (`model/`, `tests/`), with release 1.2's changes as a
  patch (`eco/`).
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2.
- Two self-checking benches: the chip bench (`tb/`) and the engine's own
  bench at its ports (`tb/engine/`). Every run passes on the RTL and on the
  final netlists, release 1.2's on the patched copy.
- Both levels laid out to GDS on the 1.0 outlines and signed off at 1.1; the
  top changed on metal alone at 1.2 and signed off again, on the unchanged
  engine.
- The metal-only change flow, run once end to end: the start proved to be
  1.1's by a base-layer record, spare cells rewired by a script, only the
  touched nets routed again, antennas by jumpers, sign-off's `[frozen]`
  check and goals of 0 cells added or removed.
- Hand-off views of both levels and of the ECO's top, with their checks, EM
  and IR reports, and a whole-chip netlist simulation with the four
  engines' final netlists.

Open:
- H1: the engines' `mbist_en` pin feeds synchronous logic that only the
  flat check times (+0.025 ns on 1.2), and the top's false path on its hold
  has no proof or assertion beyond that check's hold timing (+0.881 ns on
  1.1). The fix, a register at the engine's input, needs new base layers.
- DRC ran without density rules, and the block has no metal fill; both are
  left to the chip (`doc/integration.rst`). The engine's release run also
  left out the kit's extra DRC rules, as sign-off does above 10,000 cells.
- Removal checks from the top's reset synchronizer into the engines'
  registers are left out of both levels' views and are timed only in the
  flat check (`runs/views.rst`).
- Every figure of the top that rests on the engine abstract or the SRAM
  models' single power figure is an estimate (`runs/em_ir.rst`).
- The antenna diodes on the engine inputs are endpoints of the `core_rst_n`
  bound in sign-off's reports, which shows as the engine's worst shift and
  capture "setup" (+7.418 ns); harmless.

## Using the Repository

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench, coverage and mutants at both levels, the engine through
placement with its constraint, floorplan and scan checks, equivalence of the
placed engine with the RTL, the early sign-off of every level, and the
design and bench checks of release 1.2's patched sources. `make`
alone rebuilds every result from the committed files, and `make signoff`
rebuilds both levels to GDS, runs the whole sign-off of each, then the
project's own checks, and builds and checks the hand-off views; it then runs
release 1.2's ECO on the rebuilt top, its whole sign-off, its checks and
views, and compares its mask layers with 1.1's. A stage reruns only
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
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts, the metal ECO of release 1.2 |
| `eco/` | release 1.2's change to the RTL, model and bench, as a patch |
| `tools/` | tool commands, synthesis script, versions |
| `checks/` | the project's own checks: scan shift, reset, flat timing, IR and current density, trunk, antennas, netlist function, whole-chip netlist, views |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design description of the engine level |
| `runs/` | run records and layout pictures |
