#!/usr/bin/env python3
# ============================================================================
# base_layers.py -- cell placement of a routed DEF against a record
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

GENERATOR = "checks/base_layers.py"

FILLER = re.compile(r"^sg13g2_fill_\d+$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
OPTIONS = {"EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "MASKSHIFT", "HALO", "ROUTEHALO",
           "WEIGHT", "REGION", "PROPERTY"}
POINT = re.compile(r"^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)$")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')

# Non-filler cells listed for a differing row
LISTED = 20


class DefError(Exception):
    pass


def digest(lines):
    text = "".join(line + "\n" for line in sorted(lines))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def tokens(path):
    """(token, line number) of a DEF, comments dropped."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                yield token, number


def statement(stream, first):
    """Words of a statement from its first token up to its semicolon."""
    words = [first]
    for token, number in stream:
        if token == ";":
            return words, number
        words.append(token)
    raise DefError(f"file ends inside '{' '.join(words[:6])} ...'")


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise DefError(f"{where}: '{word}' is not an integer")


def read_row(words, number):
    where = f"line {number}"
    if len(words) < 6:
        raise DefError(f"{where}: short ROW statement")
    name, site = words[1], words[2]
    x, y = integer(words[3], where), integer(words[4], where)
    orient = words[5]
    columns, lines, step_x, step_y = 1, 1, 0, 0
    rest = words[6:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise DefError(f"{where}: unparsed ROW statement")
        columns, lines = integer(rest[1], where), integer(rest[3], where)
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                raise DefError(f"{where}: unparsed ROW statement")
            step_x, step_y = integer(rest[1], where), integer(rest[2], where)
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise DefError(f"{where}: unparsed ROW statement")
    return {"name": name, "site": site, "x": x, "y": y, "orient": orient,
            "columns": columns, "lines": lines, "step_x": step_x, "step_y": step_y}


def read_component(words, number):
    """Name, master and placement of one COMPONENTS statement."""
    where = f"line {number}"
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{where}: unparsed COMPONENTS statement '{' '.join(words[:6])}'")
    if "-" in words[1:]:
        raise DefError(f"{where}: statement not ended before '{' '.join(words[:3])}'")
    name, master = words[1], words[2]
    groups = []
    for word in words[3:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise DefError(f"{where}: {name}: unparsed word '{word}'")
    place = None
    for group in groups:
        keyword = group[0] if group else ""
        if keyword == "UNPLACED":
            raise DefError(f"{where}: {name} is unplaced")
        if keyword in PLACEMENTS:
            found = POINT.match(" ".join(group[1:]))
            if not found or found.group(3) not in ORIENTS:
                raise DefError(f"{where}: {name}: unparsed placement '{' '.join(group)}'")
            if place:
                raise DefError(f"{where}: {name} is placed twice")
            place = (int(found.group(1)), int(found.group(2)), found.group(3))
        elif keyword not in OPTIONS:
            raise DefError(f"{where}: {name}: unparsed option '+ {' '.join(group)}'")
    if not place:
        raise DefError(f"{where}: {name} has no placement")
    return name, master, place


def read_def(path):
    """Design, units, die area, rows and components of a DEF."""
    layout = {"design": None, "units": None, "die": None, "rows": [], "components": None}
    stream = tokens(path)
    for token, number in stream:
        if token == "END":
            name = next(stream, ("", number))[0]
            if name == "DESIGN":
                break
            continue
        if token == "BEGINEXT":
            for token, number in stream:
                if token == "ENDEXT":
                    break
            continue
        if token == "COMPONENTS":
            words, number = statement(stream, token)
            if len(words) != 2:
                raise DefError(f"line {number}: unparsed COMPONENTS header")
            layout["declared"] = integer(words[1], f"line {number}")
            layout["components"] = read_components(stream)
            break
        words, number = statement(stream, token)
        if token == "DESIGN" and len(words) == 2:
            layout["design"] = words[1]
        elif token == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                raise DefError(f"line {number}: unparsed UNITS statement")
            layout["units"] = integer(words[3], f"line {number}")
        elif token == "DIEAREA":
            points = [word for word in words[1:] if word not in ("(", ")")]
            layout["die"] = [integer(word, f"line {number}") for word in points]
        elif token == "ROW":
            layout["rows"].append(read_row(words, number))

    for key in ("design", "units", "die", "components"):
        if layout[key] is None:
            raise DefError(f"no {key.upper()} in the DEF")
    if not layout["rows"]:
        raise DefError("no ROW in the DEF")
    if layout["declared"] != len(layout["components"]):
        raise DefError(f"COMPONENTS {layout['declared']} in the header, {len(layout['components'])} read")
    return layout


def read_components(stream):
    components = {}
    for token, number in stream:
        if token == "END":
            name = next(stream, ("", number))[0]
            if name != "COMPONENTS":
                raise DefError(f"line {number}: END {name} inside COMPONENTS")
            return components
        words, number = statement(stream, token)
        name, master, place = read_component(words, number)
        if name in components:
            raise DefError(f"line {number}: {name} is listed twice")
        components[name] = (master, *place)
    raise DefError("file ends inside COMPONENTS")


# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

def base_layers(layout):
    """Rows with their instances, instances off the rows, and the totals."""
    spans = {}
    row_lines = []
    for row in layout["rows"]:
        width = row["columns"] * row["step_x"] if row["step_x"] else 1
        for line in range(row["lines"]):
            spans.setdefault(row["y"] + line * row["step_y"], []).append((row["x"], row["x"] + width))
        row_lines.append(" ".join(str(row[key]) for key in
                                  ("name", "site", "x", "y", "orient", "columns", "lines", "step_x", "step_y")))

    rows = {y: [] for y in spans}
    blocks = {}
    everything = []
    for name, (master, x, y, orient) in layout["components"].items():
        everything.append(f"{name} {master} {x} {y} {orient}")
        if any(start <= x < end for start, end in spans.get(y, ())):
            rows[y].append((x, name, master, orient))
        else:
            blocks[name] = f"{master} {x} {y} {orient}"

    return {
        "design": layout["design"],
        "units": layout["units"],
        "die": " ".join(str(value) for value in layout["die"]),
        "rows": (len(row_lines), digest(row_lines)),
        "row": {y: (len(cells), digest(f"{name} {master} {x} {orient}" for x, name, master, orient in cells), cells)
                for y, cells in rows.items()},
        "blocks": blocks,
        "total": (len(everything), digest(everything)),
    }


def write(args):
    try:
        layout = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f"BASE LAYERS ERROR: {args.def_file}: {error}", file=sys.stderr)
        return 2
    record = base_layers(layout)
    source = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    rule = "# " + "=" * 76

    print(rule)
    print(f"# {record['design']} base layers -- generated by {GENERATOR}")
    print(rule)
    print(f"# Written by: python3 {' '.join(sys.argv)}")
    print(f"# From a DEF with sha256 {source}")
    print(f"# Coordinates are in the DEF's own units, {record['units']} per um. The rows line counts")
    print("# the ROW statements, and each row line is named by its y. A row's digest is the")
    print("# first 16 hex digits of sha256 over the sorted lines 'name master x orient' of the")
    print("# instances whose origin lies on it, each ended by a newline. The total's digest")
    print("# is taken over 'name master x y orient' of every instance. Placement status is")
    print("# left out.")
    print(f"design {record['design']}")
    print(f"units {record['units']}")
    print(f"die {record['die']}")
    print(f"rows {record['rows'][0]} {record['rows'][1]}")
    for y, (count, row_digest, _) in sorted(record["row"].items()):
        print(f"row {y} {count} {row_digest}")
    for name, place in sorted(record["blocks"].items()):
        print(f"block {name} {place}")
    print(f"total {record['total'][0]} {record['total'][1]}")
    return 0


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_record(path):
    record = {"row": {}, "blocks": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword in ("design", "units", "die") and len(words) >= 2:
            record[keyword] = " ".join(words[1:])
        elif keyword in ("rows", "total") and len(words) == 3:
            record[keyword] = (integer(words[1], where), words[2])
        elif keyword == "row" and len(words) == 4:
            record["row"][integer(words[1], where)] = (integer(words[2], where), words[3])
        elif keyword == "block" and len(words) == 6:
            record["blocks"][words[1]] = " ".join(words[2:])
        else:
            raise DefError(f"{where}: unparsed record line '{line}'")

    for key in ("design", "units", "die", "rows", "total"):
        if key not in record:
            raise DefError(f"{path}: no '{key}' line")
    record["units"] = integer(record["units"], path)
    counted = sum(count for count, _ in record["row"].values()) + len(record["blocks"])
    if record["total"][0] == 0 or counted != record["total"][0]:
        raise DefError(f"{path}: {counted} instances in its rows and blocks, total {record['total'][0]}")
    return record


def compare(args):
    try:
        record = read_record(args.record)
        current = base_layers(read_def(args.def_file))
    except (OSError, DefError) as error:
        print(f"BASE LAYERS ERROR: {error}")
        return 2
    units = current["units"]
    differences = []

    # Header
    changed_header = 0
    for key in ("design", "units", "die"):
        if str(record[key]) != str(current[key]):
            changed_header += 1
            differences.append(f"{key}: {record[key]} in the record, {current[key]} now")
    if record["rows"] != current["rows"]:
        changed_header += 1
        differences.append(f"ROW statements: {record['rows'][0]} with digest {record['rows'][1]} in the record, "
                           f"{current['rows'][0]} with digest {current['rows'][1]} now")

    # Rows
    changed_rows = 0
    for y in sorted(set(record["row"]) | set(current["row"])):
        before = record["row"].get(y, (0, None))
        count, row_digest, cells = current["row"].get(y, (0, None, []))
        if before == (count, row_digest):
            continue
        changed_rows += 1
        differences.append(f"row {y} ({y / units:.3f} um): {before[0]} instances in the record, {count} now")
        placed = sorted(cell for cell in cells if not FILLER.match(cell[2]))
        for x, name, master, orient in placed[:LISTED]:
            differences.append(f"    {name} {master} {x} {orient}")
        if len(placed) > LISTED:
            differences.append(f"    ... and {len(placed) - LISTED} more cells that are not fillers")

    # Instances off the rows
    changed_blocks = 0
    for name in sorted(set(record["blocks"]) | set(current["blocks"])):
        before, now = record["blocks"].get(name), current["blocks"].get(name)
        if before != now:
            changed_blocks += 1
            differences.append(f"off the rows: {name} {before or 'absent'} in the record, {now or 'absent'} now")

    if record["total"] != current["total"]:
        differences.append(f"total: {record['total'][0]} instances with digest {record['total'][1]} in the record, "
                           f"{current['total'][0]} with digest {current['total'][1]} now")

    for line in differences:
        print(line)
    rows = len(current["row"])
    blocks = len(current["blocks"])
    if differences:
        print(f"BASE LAYERS DIFFER: {changed_rows} of {rows} rows, {changed_blocks} of {blocks} instances "
              f"off the rows and {changed_header} header lines differ from {args.record}")
        return 1
    print(f"BASE LAYERS MATCH: {current['total'][0]} instances on {rows} rows and {blocks} off them, as in {args.record}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="cell placement of a routed DEF against a record")
    commands = parser.add_subparsers(dest="command", required=True)
    record = commands.add_parser("write", help="print the record of a DEF")
    record.add_argument("def_file", metavar="DEF")
    check = commands.add_parser("compare", help="compare a DEF with a record")
    check.add_argument("def_file", metavar="DEF")
    check.add_argument("--record", required=True)
    args = parser.parse_args()
    return write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
