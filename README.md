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

![Routed top, second pass](runs/pictures/top_route.png)

## Targets and Results

The table gives each target of the requirements against the measured
figure. Unless a row says otherwise, the figures come from the whole
sign-off runs of both levels on the second-pass layouts (flow of commit
91c883a, runs recorded in `runs/signoff.csv` at commit eabed59, summary in
`runs/closure.rst`). Flat timing, current density and the trunk come from
the project's own scripts in `checks/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% (RTL, both final netlists, whole chip) | bench `test=workload`, gatesim, `check-chip-netlist` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 | as above |
| Engine cells (estimate) | about 18,000 | 19,373 at `TAPS` = 2 | synthesis at 8 threads, `runs/rtl_freeze.rst` |
| Top cells of its own (estimate) | about 11,000 | 4,170 (estimate corrected to about 4,300) | as above |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 53.90%, 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595 | `check-floorplan-final`, sign-off goals |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2) | sign-off goals |
| Setup slack, every mode and corner | at least 0 | engine +0.587 ns, top +0.732 ns (slow, func) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.112 ns, top +0.128 ns (fast) | whole sign-off runs |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top) | engine 0.067% / 0.092%, top 0.438% / 0.473% (VDD / VSS) | sign-off `ir` |
| DRC, LVS, antennas, router | none | 0 at both levels | whole sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 85% (own bench); top 86.7%, 100% | sign-off `mutants` |

The project's own checks on the same layouts (`runs/closure.rst`, section 3):
flat setup +0.587 ns and hold +0.083 ns over every mode; flat core-clock
insertion 2.069 ns (at most 5.1) and skew 0.215 ns (at most 0.8); IR of both
levels 0.505% / 0.565% at workload (1.6%); worst current density 21.4% of the
DC limit (48%); top taps 7.29 to 8.01 mA each; whole-chip netlist runs pass
with throughput 100%, latency 544, spread 0. The engine's clock trunk check
fails (below).

## Status

Both levels give SIGNOFF PASS on the second-pass layouts (runs above). The
RTL was frozen at abac7db and changed once after it, for two findings on
the first layout (`runs/rtl_freeze.rst`).

Closed:
- Specification, interface, test plan, design review with rows R1 to R12
  and F1 to F9, and integration notes (`doc/`).
- Bit-exact reference model, the chip bench's eleven cases and the engine
  bench's block files (`model/`, `tests/`).
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2.
- Two self-checking benches: the chip bench (`tb/`) and the engine's own
  bench at its ports (`tb/engine/`). Every run passes on the RTL and on the
  final netlists.
- Both levels laid out to GDS, the engine at 54% in its 1,094,000 um2 goal
  and the die inside its 5,420,000 um2 goal, both signed off.
- One set of Liberty files, the kit's, for every timing run (`runs/liberty.rst`).
- Top supply taps drawn as wide as their straps, so that every tap carries
  its share (VSS drop 0.825% before, 0.473% after).
- Hand-off views (`make views`) with their checks, and a whole-chip netlist
  simulation of the top with the four engines' final netlists.

Open:
- The engine's clock trunk check fails: the first 15.54 um of the
  `core_clk` port net are at minimum width (`signoff/pending`, `engine_trunk`).
- The Liberty-against-flat-timing check of the views fails: the engine's
  timing views are written from the flow's nominal extraction, which differs
  from sign-off's per-corner parasitics by up to 238 ps at the slow corner
  on the first-pass layout (`runs/views.rst`). The top is timed by those
  views in sign-off; flat timing across both levels stands beside it.
- `make signoff` from a clean checkout (commit 0491a9f, 26.7 minutes): both
  levels SIGNOFF PASS; it exits with status 2 on the engine trunk and view
  Liberty checks above (`runs/closure.rst`, section 4).
- Release 1.0 (`signoff run --release`, tag v1.0) was not run.
- DRC ran without density rules, and the block has no metal fill.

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
- OpenROAD, KLayout and Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`.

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
| `checks/` | the project's own checks: scan shift, reset, flat timing, IR and current density, trunk, netlist function, whole-chip netlist, views |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design description of the engine level |
| `runs/` | run records and layout pictures |
