#!/usr/bin/env python3
# ============================================================================
# chip_wrapper.py -- top netlist behind input delays for timed runs
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from scan_shift import read_ports

INNER = "froe_tcd_routed"


def main():
    parser = argparse.ArgumentParser(description="top netlist behind input delays for timed runs")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="froe_tcd")
    parser.add_argument("--report", required=True, help="sign-off report of the top")
    parser.add_argument("--figure", required=True, help="mean clock arrival in ns")
    parser.add_argument("--design", default="design.json", help="design description with the clock periods")
    parser.add_argument("--clock", default="core_clk", help="clock port whose period bounds the arrival")
    parser.add_argument("--keep", action="append", default=[], help="input passed without delay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        delay = float(json.loads(Path(args.report).read_text())["figures"][args.figure])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"{args.report}: no figure {args.figure} ({error})")
    try:
        clocks = json.loads(Path(args.design).read_text())["clocks"]
        period = float(next(clock["period_ns"] for clock in clocks if clock["port"] == args.clock))
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        raise SystemExit(f"{args.design}: no period of clock {args.clock} ({error!r})")
    if not 0.0 < delay < period:
        raise SystemExit(f"{args.figure} is {delay} ns, outside the {period} ns period of {args.clock}")

    ports = read_ports(args.netlist, args.top)
    unknown = sorted(set(args.keep) - set(ports))
    if unknown:
        raise SystemExit(f"--keep {', '.join(unknown)}: no such port of {args.top}")

    # Inner netlist under its own name
    text = Path(args.netlist).read_text()
    text, count = re.subn(rf"^module\s+{args.top}\s*\(", f"module {INNER} (", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{args.netlist}: {count} modules {args.top}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{INNER}.v").write_text(text)

    # Wrapper
    lines = ["`timescale 1ns/1ps", "", f"module {args.top} ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(ports)))
    lines += [");", ""]
    connections = []
    delayed = []
    for name, (direction, bits) in sorted(ports.items()):
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        lines.append(f"  {direction} {vector}{name};")
        if direction == "input" and name not in args.keep:
            lines.append(f"  wire {vector}{name}_late;")
            delayed.append(f"  assign #{delay:.3f} {name}_late = {name};")
            connections.append(f"    .{name}({name}_late)")
        else:
            connections.append(f"    .{name}({name})")
    lines += ["", "  // Inputs change at the mean clock arrival, from which their budgets are counted"]
    lines += delayed
    lines += ["", f"  {INNER} u_chip ("]
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    (out / f"{args.top}_wrapper.v").write_text("\n".join(lines))
    print(f"{out}: {len(delayed)} inputs of {args.top} {delay:.3f} ns late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
