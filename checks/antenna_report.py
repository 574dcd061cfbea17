#!/usr/bin/env python3
# ============================================================================
# antenna_report.py -- verdict of the strict antenna deck's report
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="strict antenna deck verdict")
    parser.add_argument("report", help="marker database that the deck wrote")
    parser.add_argument("--log", required=True, help="the deck's log")
    parser.add_argument("--top", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()

    lines = []
    failed = []
    try:
        log = Path(args.log).read_text()
        if "Error" in log or "ERROR" in log:
            raise ValueError(f"{args.log} reports an error")
        root = ElementTree.parse(args.report).getroot()
        if root.findtext("top-cell") != args.top:
            raise ValueError(f"{args.report} is of cell {root.findtext('top-cell')}, not {args.top}")
        categories = [category.findtext("name") for category in root.iter("category")]
        rules = [name for name in categories if name and name.startswith("Ant.")]
        if not rules:
            raise ValueError(f"{args.report} lists no antenna rule")
        items = root.find("items")
        if items is None:
            raise ValueError(f"{args.report} has no items section")

        # Markers by rule, and the worst ratio that any marker gives
        counts = Counter()
        worst = (0.0, "")
        for item in items.iter("item"):
            rule = item.findtext("category", "").strip("'")
            counts[rule] += 1
            for value in item.iter("value"):
                match = re.match(r"\[#(\w+)_ratio\] float: ([\d.eE+-]+)", value.text or "")
                if match and float(match.group(2)) > worst[0]:
                    worst = (float(match.group(2)), f"{rule} {match.group(1)}")
        lines.append(f"{args.report}: {len(rules)} antenna rules, {sum(counts.values())} markers")
        for rule, count in sorted(counts.items()):
            lines.append(f"  {rule:20s} {count}")
        if counts:
            lines.append(f"largest ratio {worst[0]:.1f} ({worst[1]})")
            failed.append(f"{sum(counts.values())} markers")
    except (OSError, ValueError, ElementTree.ParseError) as error:
        lines.append(f"cannot check: {error}")
        failed.append("check did not run")

    lines.append("ANTENNA FAIL: " + "; ".join(failed) if failed else "ANTENNA PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        Path(args.summary).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
