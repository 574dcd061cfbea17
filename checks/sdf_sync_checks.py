#!/usr/bin/env python3
# ============================================================================
# sdf_sync_checks.py -- synchronizer first stages without data checks
# ============================================================================
"""Copy an SDF file without the setup and hold checks on the D pin of the
cells whose instance matches a pattern.

A synchronizer's first stage samples a signal of another clock, which may
change inside its window. Its timing check would make the flop unknown, and
the unknown would travel on for a cycle and can be held by the logic behind
the synchronizer, where the real flop settles to the old or the new value.
Without the check the simulated flop takes one of the two, as a resolved
metastable flop does. Every other check of those cells stays.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf")
    parser.add_argument("--instance", required=True, help="regular expression on the unescaped instance name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of matching cells that must be found")
    args = parser.parse_args()

    pattern = re.compile(args.instance)
    text = open(args.sdf).read()
    cells = 0
    removed = 0
    out = []
    position = 0
    for match in re.finditer(r"\(CELL\b", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.start()
        while True:
            char = text[end]
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        block = text[match.start():end + 1]
        instance = re.search(r"\(INSTANCE\s+([^)\s]+)\)", block)
        name = instance.group(1).replace("\\", "") if instance else ""
        if name and pattern.search(name):
            cells += 1
            kept = []
            for line in block.split("\n"):
                if re.match(r"\s*\((SETUP|HOLD|SETUPHOLD)\s+\((posedge|negedge)\s+D\)", line) or \
                   re.match(r"\s*\((SETUP|HOLD|SETUPHOLD)\s+D\b", line):
                    removed += 1
                    continue
                kept.append(line)
            block = "\n".join(kept)
        out.append(text[position:match.start()])
        out.append(block)
        position = end + 1
    out.append(text[position:])

    if cells != args.expect:
        print(f"SDF SYNC ERROR: {cells} cells match {args.instance}, {args.expect} expected")
        return 1
    if removed == 0:
        print(f"SDF SYNC ERROR: no data check found on the {cells} cells")
        return 1
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"SDF SYNC: {removed} data checks taken off {cells} synchronizer first stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
