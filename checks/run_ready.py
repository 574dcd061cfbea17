#!/usr/bin/env python3
# ============================================================================
# run_ready.py -- a level's sign-off run is routed and current
# ============================================================================

import hashlib
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: run_ready.py SIGNOFF_RUN")
        return 2
    run = Path(sys.argv[1])
    report = run / "report.json"
    if not report.is_file():
        print(f"NOT READY: {run} has no report.json")
        return 1
    try:
        result = json.loads(report.read_text())
        inputs = result["inputs"]
        wire = result["figures"].get("wire_length_um", 0.0)
    except (ValueError, KeyError) as error:
        print(f"NOT READY: {report} unreadable ({error})")
        return 1

    # The layout behind the run must still be the one on disk.
    layouts = [path for path in inputs if path.endswith(".def")]
    if not layouts:
        print(f"NOT READY: {report} names no layout")
        return 1
    for path in layouts:
        if not Path(path).is_file():
            print(f"NOT READY: {path} is gone")
            return 1
        if hashlib.sha256(Path(path).read_bytes()).hexdigest() != inputs[path]:
            print(f"NOT READY: {path} changed after the sign-off run")
            return 1
    if not wire:
        print(f"NOT READY: {layouts[0]} has no routed wires")
        return 1

    changed = []
    for path, digest in inputs.items():
        if not Path(path).is_file() or hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            changed.append(path)
    print(f"READY: {run} on {', '.join(layouts)}, {wire:.0f} um of wire")
    if changed:
        print(f"note: changed since that run: {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
