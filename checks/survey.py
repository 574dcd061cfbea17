#!/usr/bin/env python3
# ============================================================================
# survey.py -- failing endpoints of a speed survey by path class
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def unit(name):
    """Level and unit of a pin or port: ('engine', 'u_acs_unit') or ('top', 'u_slicer')."""
    engine = re.match(r"u_engine\d+/(.*)$", name)
    level = "engine" if engine else "top"
    local = engine.group(1) if engine else name
    if "/" not in local:
        return level, "port"
    return level, local.split(".")[0].split("/")[0]


def classify(start, end, alone):
    start_level, start_unit = unit(start)
    end_level, end_unit = unit(end)
    if alone:
        start_level = end_level = "engine"
    if start_level == end_level:
        return f"{end_level} internal", f"{start_unit} -> {end_unit}"
    return f"{start_level} to {end_level}", f"{start_unit} -> {end_unit}"


def read(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"{path}:{number}: unparsed line '{line}'")
        rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="survey folder with engine/ and top/, each MODE_failing.txt")
    args = parser.parse_args()
    folder = Path(args.folder)

    lists = sorted(folder.glob("*/*_failing.txt"))
    if {path.parent.name for path in lists} != {"engine", "top"}:
        raise SystemExit(f"{folder}: endpoint lists of both engine/ and top/ wanted, found {len(lists)}")

    out = []
    for path in lists:
        level = path.parent.name
        mode = path.name.replace("_failing.txt", "")
        rows = read(path)
        classes = defaultdict(list)
        for slack, start, end in rows:
            classes[classify(start, end, level == "engine")].append((slack, start, end))
        title = "engine alone" if level == "engine" else "both levels flat"
        worst = f"worst {min(row[0] for row in rows):+.3f} ns" if rows else "none"
        out.append(f"{title}, {mode}: {len(rows)} failing setup endpoints, {worst}")
        for (region, pair), members in sorted(classes.items(), key=lambda item: min(m[0] for m in item[1])):
            worst = min(members)
            out.append(f"  {region:18s} {pair:40s} {len(members):6d}  worst {worst[0]:+.3f}  "
                       f"{worst[1]} -> {worst[2]}")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
