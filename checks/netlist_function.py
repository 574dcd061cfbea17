#!/usr/bin/env python3
# ============================================================================
# netlist_function.py -- throughput, latency and BIST of the final netlist
# ============================================================================

import json
import re
import sys
from pathlib import Path

# Expected figures of the workload run
THROUGHPUT_PCT = 100.0
LATENCY_CYCLES = 544
FIGURES = ("throughput_pct", "latency_max_cycles", "latency_spread_cycles")


def workload_figures(log):
    """Throughput, largest latency and latency spread that the bench printed into a log."""
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)\s*$", Path(log).read_text(), re.M))
    missing = set(FIGURES) - set(figures)
    if missing:
        raise ValueError(f"{log} lacks {', '.join(sorted(missing))}")
    return tuple(float(figures[name]) for name in FIGURES)


def figure_faults(throughput, latency, spread):
    """How the workload figures miss their goals, if they do."""
    faults = []
    if throughput < THROUGHPUT_PCT:
        faults.append(f"throughput {throughput}%")
    if latency != LATENCY_CYCLES or spread != 0:
        faults.append(f"latency {latency:.0f} cycles, spread {spread:.0f}")
    return faults


def main():
    # The engine's own bench checks decisions against the model and prints
    # no chip figures; its workload logs must end in BENCH PASS instead
    args = [arg for arg in sys.argv[1:] if arg != "--engine-bench"]
    engine_bench = len(args) != len(sys.argv) - 1
    if len(args) not in (1, 2):
        print("usage: netlist_function.py [--engine-bench] SIGNOFF_RUN [REPORT]")
        return 2
    run = Path(args[0])
    lines = []
    failed = []
    try:
        result = json.loads((run / "report.json").read_text())
        gatesim = result["checks"]["gatesim"]
        # Sign-off names a run by all its plusargs, such as test=workload,cases=cases
        items = {item["name"].split(",")[0]: item for item in gatesim["items"]}

        # Sign-off runs every bench run on the final netlist from several starts.
        finals = sorted(name for name in items if name.startswith("final/"))
        for run_name in ("final/test=workload", "final/test=bist"):
            if run_name not in items:
                raise ValueError(f"gatesim has no item {run_name}")
        for run_name in finals:
            item = items[run_name]
            lines.append(f"{run_name}: {item['status']}, {item.get('text', '')}")
            if item["status"] != "pass":
                failed.append(f"{run_name} {item['status']}")

        # Its figures are printed by the bench into each start's log.
        logs = sorted((run / "gatesim" / "final").glob("run.test=workload[.,]*.log"))
        if not logs:
            raise ValueError(f"no workload logs in {run / 'gatesim' / 'final'}")
        for log in logs:
            start = log.name.split(".")[-2]
            if engine_bench:
                # The bench's verdict line, ahead of the simulator's and
                # sign-off's own report lines
                text = log.read_text()
                verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "no BENCH PASS"
                if "BENCH FAIL" in text:
                    verdict = "BENCH FAIL"
                if verdict != "BENCH PASS":
                    failed.append(f"workload from {start}: {verdict}")
                lines.append(f"workload from {start:6s}: {verdict}")
                continue
            throughput, latency, spread = workload_figures(log)
            lines.append(f"workload from {start:6s}: throughput {throughput:6.2f}%, latency {latency:.0f} "
                         f"cycles, spread {spread:.0f}")
            failed += [f"{fault} from {start}" for fault in figure_faults(throughput, latency, spread)]
    except (OSError, ValueError, KeyError, TypeError) as error:
        lines.append(f"cannot check: {error}")
        failed.append("check did not run")

    lines.append("NETLIST FAIL: " + "; ".join(failed) if failed else "NETLIST PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(args) == 2:
        Path(args[1]).parent.mkdir(parents=True, exist_ok=True)
        Path(args[1]).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
