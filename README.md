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

## Release 1.0

Release 1.0 is commit 64a0833, tagged `v1.0`. Its figures come from one
clean `make signoff` of that commit in a fresh clone on an empty build
folder (2,312 s, exit status 0), and `signoff run --release` on that build
gave SIGNOFF PASS at both levels (`runs/closure.rst`, sections 1, 4 and 5).
Later commits change only records and documents.

## Targets and Results

The table gives each target of the requirements against the measured
figure. Unless a row says otherwise, the figures come from the whole
sign-off runs of both levels on the final layouts (flow of commit ec985ac),
recorded in `runs/signoff.csv` (engine at 2578588, top at 64a0833) and
found again by the clean run. Flat timing, current density, the trunk and
antennas across the engines' edges come from the project's own scripts in
`checks/`, in the same clean run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload | 100% of 125 MBd | 100% (RTL, both final netlists, whole chip) | bench `test=workload`, gatesim, `check-chip-netlist` |
| Fixed latency | at most 600 rx cycles, no spread | 544, spread 0 | as above |
| Engine cells (estimate) | about 18,000 | 19,373 at `TAPS` = 2 | synthesis at 8 threads, `runs/rtl_freeze.rst` |
| Top cells of its own (estimate) | about 11,000 | 4,170 (estimate corrected to about 4,300) | as above |
| Engine outline | 54% routed, 1.6:1, at most 1,094,000 um2 | 53.90%, 1320.00 x 827.82 um (1,092,722 um2), aspect 1.595 | `check-floorplan-final`, sign-off goals |
| Top die | at most 5,420,000 um2 | 3065.76 x 1753.92 um (5,377,098 um2) | sign-off goals |
| Setup slack, every mode and corner | at least 0 | engine +0.582 ns, top +0.281 ns (slow) | whole sign-off runs |
| Hold slack, every mode and corner | at least 0 | engine +0.114 ns, top +0.130 ns (fast) | whole sign-off runs |
| Static IR drop per rail | 1.6% at workload (0.6% engine, 1.0% top) | engine 0.068% / 0.091%, top 0.439% / 0.474%, both 0.507% / 0.565% (VDD / VSS) | sign-off `ir`, `check-ir-top` |
| Current density | 48% of the DC limit at workload | engine 27.5%, top 24.9% (VSS Metal1) | `check-ir-engine`, `check-ir-top` |
| DRC, LVS, antennas, router | none | 0 at both levels; 0 antenna markers across the engines' edges | whole sign-off runs, `check-antenna-top` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85%, control 70% | engine 93.3%, 85% (own bench); top 86.7%, 100% | sign-off `mutants` |

The project's own checks in the same run (`runs/closure.rst`, section 4):
flat setup +0.281 ns and hold +0.115 ns over every mode; flat core-clock
insertion 2.070 ns (at most 5.1) and skew 0.285 ns (at most 0.8); top taps
7.38 to 8.03 mA each; clock trunks at twice the minimum width beyond their
pin accesses; whole-chip netlist runs pass with throughput 100%, latency
544, spread 0; the hand-off views agree with flat timing within 9.1 ps.

## Status

Both levels give SIGNOFF PASS on the final layouts, in one clean
`make signoff` with every project check passing, and in their release runs.
The RTL was frozen at abac7db and changed once after it, for two findings
on the first layout (`runs/rtl_freeze.rst`).

Closed:
- Specification, interface, test plan, design review with rows R1 to R12,
  F1 to F9 and C1 to C4, and integration notes (`doc/`).
- Bit-exact reference model, the chip bench's eleven cases and the engine
  bench's block files (`model/`, `tests/`).
- Full-size RTL of both levels (`rtl/`), with `TAPS` = 2.
- Two self-checking benches: the chip bench (`tb/`) and the engine's own
  bench at its ports (`tb/engine/`). Every run passes on the RTL and on the
  final netlists.
- Both levels laid out to GDS, the engine at 54% in its 1,094,000 um2 goal
  and the die inside its 5,420,000 um2 goal, both signed off.
- One set of Liberty files, the kit's, for every timing run at both levels
  (`runs/liberty.rst`).
- Engine clock trunk at twice the minimum width from its pin, and engine
  timing views written from sign-off's parasitics, one corner per session.
- Hand-off views (`make views`) with their checks, EM and IR reports, and a
  whole-chip netlist simulation of the top with the four engines' final
  netlists (`runs/em_ir.rst`, `runs/views.rst`, `runs/chip_netlist.rst`).

Open:
- DRC ran without density rules, and the block has no metal fill; both are
  left to the chip (`doc/integration.rst`). The engine's release run also
  left out the kit's extra DRC rules, as sign-off does above 10,000 cells.
- Removal checks from the top's reset synchronizer into the engines'
  registers are left out of both levels' views and are timed only in the
  flat check (`runs/views.rst`).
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
