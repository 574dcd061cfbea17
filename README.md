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
figure, with the commit whose files made it and the run that gave it.
Sign-off figures are the `signoff` command's; flat timing, current density
and the trunk come from the project's own scripts in `checks/`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% (RTL and both final netlists) | 3469335, bench `test=workload`, gatesim |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 | 3469335, bench `test=workload`, gatesim |
| Engine cells (estimate) | about 18,000 | 19,542 at `TAPS` = 2 | b3b9d15, `runs/synthesis.rst` |
| Top cells of its own (estimate) | about 11,000 | 4,226 (estimate corrected) | b3b9d15, `runs/synthesis.rst` |
| Engine utilization, 1.6:1 | 54% | 51.6%, 1350.24 x 846.72 um, aspect 1.595 (*open*) | b6e467e, `runs/engine_signoff.rst` |
| Top die | | 3132.00 x 1791.72 um, 5.61 mm2 | 3469335, `runs/top_signoff.rst` |
| Setup slack, slow corner, every mode | at least 0 | engine +0.955 ns, top +0.532 ns, flat +0.284 ns | b6e467e, 3469335, `runs/*_signoff.rst`, `make check-flat-top` |
| Hold slack, slow and fast, every mode | at least 0 | engine +0.123 ns, top +0.139 ns, flat +0.070 ns | as above |
| Core-clock insertion, flat | at most 5.1 ns | 2.036 ns | 3469335, `make check-flat-top` |
| Core-clock skew, flat | at most 0.8 ns | 0.306 ns | 3469335, `make check-flat-top` |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top) | engine 0.026% / 0.027%, top 0.486% / 0.825%, both 0.511% / 0.852% | 3469335, sign-off `ir`, `make check-ir-top` |
| Supply current density | 48% of DC limit at workload | worst wire 29.3%, via 25.0%, tap 29.3% (VSS, TopMetal2) | 3469335, `make check-ir-top` |
| Clock trunk width and current | twice minimum width, 48% | double width from pin through two levels in each engine; worst 6.84% | 3469335, `make check-trunk-top` |
| DRC, LVS, antennas, router | none | 0 at both levels | b6e467e, 3469335, whole sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | fdf9c10, `--only coverage` |
| Mutants | 85%, control 70% | top 86.7%, 100%; engine 90%, 65% (*open*) | fdf9c10, `--only mutants` |

## Status

The RTL is frozen at commit abac7db (`runs/rtl_freeze.rst`).

Closed:
- Specification, interface, test plan and review table (`doc/`).
- Bit-exact reference model and the eleven testbench cases (`model/`, `tests/cases/`).
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2.
- Self-checking testbench (`tb/`): every run passes on the RTL and on both final netlists.
- Constraints by mode for both levels (`constraints/`).
- Both levels floorplanned, placed with scan, clock trees built, routed and streamed to GDS, with the engine's views for the top.
- Whole sign-off runs: the engine ends OPEN on its control mutant score alone; the top ends OPEN on its levels check alone, which waits on the engine's run.
- The project's own checks (`checks/`): scan shift, four-state reset, flat timing, IR and current density, clock trunk and netlist function pass.

Open, each in `signoff/pending` with its figure:
- The engine's control mutant score, 65% against 70%: seven survivors that no port of the chip shows.
- The engine's routed utilization, 51.6% against 54%: the outline is re-sized from the measured cell growth at the next layout pass.

The design is not signed off: no level gives SIGNOFF PASS yet.

## Using the Repository

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench, coverage and mutants at both levels, the engine through
placement with its constraint, floorplan and scan checks, equivalence of the
placed engine with the RTL, and the early sign-off of every level. `make`
alone rebuilds every result from the committed files, and `make signoff`
rebuilds both levels to GDS, runs the whole sign-off of each and then the
project's own checks. A stage reruns only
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
| `checks/` | the project's own checks: scan shift, reset, flat timing, IR and current density, trunk, netlist function |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design description of the engine level |
| `runs/` | run records and layout pictures |
