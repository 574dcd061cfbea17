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

![Routed engine partition](runs/pictures/engine_route.png)

## Targets and Results

The table gives each target of the requirements against the measured
figure, with the commit and run that gave it. Figures marked *open* are
not yet measured.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% | b2ac352, bench `test=workload` (RTL) |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 | b2ac352, bench `test=workload` (RTL) |
| Engine cells (estimate) | about 18,000 | 19,542 | b3b9d15, `runs/synthesis.rst` |
| Top cells of its own (estimate) | about 11,000 | 4,226 (estimate corrected) | b3b9d15, `runs/synthesis.rst` |
| Engine outline at 54%, 1.6:1 | | 1350.24 x 846.72 um, 51.6% | b6e467e, `runs/engine_signoff.rst` |
| Engine setup slack, slow corner, every mode | at least 0 | +0.955 ns | b6e467e, `runs/engine_signoff.rst` |
| Engine hold slack, every mode and corner | at least 0 | +0.123 ns | b6e467e, `runs/engine_signoff.rst` |
| Engine static IR drop | 0.6% of the rail | 0.026% VDD, 0.027% VSS | b6e467e, `runs/engine_signoff.rst` |
| Engine DRC, LVS, antennas | none | 0, 0, 0 | b6e467e, `runs/engine_signoff.rst` |
| Top timing, IR, DRC, LVS | | *open* | |
| Flat insertion delay and skew | 5.1 ns, 0.8 ns | *open* | |
| Current density | 48% of DC limit at workload | *open* | |

## Status

Closed:
- Specification, interface, test plan and review table (`doc/`).
- Bit-exact reference model and the six testbench cases (`model/`, `tests/cases/`).
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2.
- Self-checking testbench (`tb/`): all six runs pass on the RTL at both levels.
- Constraints by mode for both levels (`constraints/`).
- Engine: floorplan, grid, scan, placement, clock tree, routing, GDS and views; its whole sign-off run is OPEN with only the mutant scores open.
- Top: floorplan, grid, scan and placement.

Open (each stands in `signoff/pending` with its figure where sign-off measures it):
- Mutant scores of the bench at the engine level (80% of 85, control 65% of 70).
- Top clock trunk, routing, GDS and its sign-off run.
- The project's own scripts: scan shift simulation, four-state reset check, flat timing, IR and current density, clock trunk report.
- Coverage and the RTL freeze.

The design is not signed off.

## Using the Repository

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench and mutants at both levels, the engine through
placement with its constraint, floorplan and scan checks, equivalence of the
placed engine with the RTL, and the early sign-off of every level. `make`
alone rebuilds every result from the committed files. A stage reruns only
when the content of its inputs changes.

Tools the project needs:
- `signoff`, the sign-off command installed on the machine, configured in
  `signoff/` for each level. Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/`, whose `README.rst` gives their versions and the step each runs.
- OpenROAD, KLayout and Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the Repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface, test plan, design review |
| `rtl/` | RTL: `common/`, `engine/`, `top/` |
| `tb/` | testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run records and layout pictures |
