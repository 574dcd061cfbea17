#!/usr/bin/env python3
# ============================================================================
# outline_pins.py -- a level's outline, pins and supply taps against a record
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

GENERATOR = "checks/outline_pins.py record"

# Macro name and supply layer of each level
LEVELS = {
    "engine": {"macro": "tcd_engine", "supply_layer": "TopMetal1"},
    "top":    {"macro": "froe_tcd",   "supply_layer": "TopMetal2"},
}

# Coordinates are compared in database units of 1 nm.
DBU_PER_UM = 1000

# Statements that open or close a block and end without a semicolon
HEADERS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "SITE", "PROPERTYDEFINITIONS")


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def statements(text):
    """LEF statements as word lists, comments dropped; header lines stand alone."""
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.replace(";", " ; ").split()
        if parts[0] in HEADERS and ";" not in parts:
            if words:
                raise LefError(f"unended statement before '{line}'")
            yield parts
            continue
        for part in parts:
            if part == ";":
                yield words
                words = []
            else:
                words.append(part)
    if words:
        raise LefError(f"unended statement '{' '.join(words)}'")


def microns(word):
    try:
        return round(float(word) * DBU_PER_UM) / DBU_PER_UM
    except ValueError:
        raise LefError(f"'{word}' is not a number")


def read_macro(path, macro):
    """Outline and pins of one macro of a LEF file."""
    text = Path(path).read_text()
    outline = {}
    pins = {}
    found = ended = False
    block = None
    other = None
    pin = None
    layer = None
    for words in statements(text):
        keyword = words[0]
        if block is None:
            if keyword == "MACRO":
                found = found or words[1] == macro
                block, other = ("macro", None) if words[1] == macro else ("other", words[1])
            continue
        if block == "other":
            if keyword == "END" and words[1:] == [other]:
                block = None
            continue

        # Outline
        if block == "macro":
            if keyword == "END" and words[1:] == [macro]:
                ended = True
                break
            if keyword == "CLASS":
                outline["class"] = " ".join(words[1:])
            elif keyword == "ORIGIN":
                outline["origin"] = [microns(words[1]), microns(words[2])]
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"unread SIZE statement '{' '.join(words)}'")
                outline["size"] = [microns(words[1]), microns(words[3])]
            elif keyword == "SYMMETRY":
                outline["symmetry"] = sorted(words[1:])
            elif keyword == "FOREIGN":
                outline["foreign"] = " ".join(words[1:])
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"pin {pin} is given twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                block = "pin"
            elif keyword == "OBS":
                block = "obs"
            elif keyword == "END":
                raise LefError(f"unexpected '{' '.join(words)}' in macro {macro}")
            continue

        # Pins
        if block == "pin":
            if keyword == "END" and words[1:] == [pin]:
                pin, block = None, "macro"
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                block, layer = "port", None
            continue
        if block == "port":
            if keyword == "END" and len(words) == 1:
                block = "pin"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4 or layer is None:
                    raise LefError(f"pin {pin}: unread RECT '{' '.join(words)}'")
                x0, y0, x1, y1 = (microns(value) for value in values)
                pins[pin]["shapes"].append([layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)])
            elif keyword == "POLYGON":
                if layer is None:
                    raise LefError(f"pin {pin}: POLYGON before any LAYER")
                pins[pin]["shapes"].append([layer, "POLYGON"] + [microns(value) for value in words[1:]])
            else:
                raise LefError(f"pin {pin}: unread port statement '{' '.join(words)}'")
            continue
        if block == "obs":
            if keyword == "END" and len(words) == 1:
                block = "macro"
            continue

    if not found:
        raise LefError(f"{path} has no macro {macro}")
    if not ended:
        raise LefError(f"{path}: macro {macro} has no end")
    if "size" not in outline:
        raise LefError(f"{path}: macro {macro} has no SIZE")
    outline.setdefault("origin", [0.0, 0.0])
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise LefError(f"{path}: pin {name} has no shape")
        pin["shapes"].sort(key=json.dumps)
    return outline, pins


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def level_entry(lef, level):
    """Outline, signal pins and supply taps of a level, as the record holds them."""
    settings = LEVELS[level]
    outline, pins = read_macro(lef, settings["macro"])
    supply_layer = settings["supply_layer"]
    signal = {}
    supply = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            if layers != [supply_layer]:
                raise LefError(f"{lef}: supply pin {name} on {', '.join(layers)}, not {supply_layer} alone")
            supply[name] = {"direction": pin["direction"], "use": pin["use"],
                            "rects": [shape[1:] for shape in pin["shapes"]]}
        else:
            signal[name] = pin
    if not supply:
        raise LefError(f"{lef}: no supply pins")
    return {
        "macro": settings["macro"],
        "lef": str(lef),
        "lef_sha256": hashlib.sha256(Path(lef).read_bytes()).hexdigest(),
        "outline": outline,
        "pins": signal,
        "supply": {"layer": supply_layer, "pins": supply},
    }


def record(args):
    path = Path(args.record)
    content = json.loads(path.read_text()) if path.is_file() else {}
    if content and content.get("build") != args.build:
        raise LefError(f"{path} is of the build '{content.get('build')}', not '{args.build}'")
    content["generator"] = GENERATOR
    content["build"] = args.build
    content.setdefault("levels", {})[args.level] = level_entry(args.lef, args.level)
    # One line for each rectangle and other list of values
    text = json.dumps(content, indent=1, sort_keys=True)
    text = re.sub(r"\[\s+([^\[\]{}]*?)\s+\]", lambda found: "[" + " ".join(found.group(1).split()) + "]", text)
    path.write_text(text + "\n")
    entry = content["levels"][args.level]
    rects = sum(len(pin["rects"]) for pin in entry["supply"]["pins"].values())
    print(f"{path}: {args.level} {entry['macro']} {entry['outline']['size'][0]} x {entry['outline']['size'][1]} um, "
          f"{len(entry['pins'])} signal pins, {len(entry['supply']['pins'])} supply pins with {rects} "
          f"{entry['supply']['layer']} rectangles, from {args.lef}")
    return 0


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

def shape_text(shape):
    return "(" + " ".join(f"{value:g}" if isinstance(value, float) else str(value) for value in shape) + ")"


def pin_differences(kind, recorded, found, key):
    """Differences between two sets of pins: names, direction, use and shapes."""
    lines = []
    for name in sorted(set(recorded) - set(found)):
        lines.append(f"{kind} {name}: in the record, not in the LEF")
    for name in sorted(set(found) - set(recorded)):
        lines.append(f"{kind} {name}: in the LEF, not in the record")
    for name in sorted(set(recorded) & set(found)):
        old, new = recorded[name], found[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                lines.append(f"{kind} {name}: {field} {old[field]} in the record, {new[field]} in the LEF")
        old_shapes = {json.dumps(shape) for shape in old[key]}
        new_shapes = {json.dumps(shape) for shape in new[key]}
        for shape in sorted(old_shapes - new_shapes):
            lines.append(f"{kind} {name}: {shape_text(json.loads(shape))} in the record, not in the LEF")
        for shape in sorted(new_shapes - old_shapes):
            lines.append(f"{kind} {name}: {shape_text(json.loads(shape))} in the LEF, not in the record")
    return lines


def compare(args):
    report = []
    differences = []
    try:
        content = json.loads(Path(args.record).read_text())
        if content.get("generator") != GENERATOR:
            raise LefError(f"{args.record} was not written by {GENERATOR}")
        if args.level not in content.get("levels", {}):
            raise LefError(f"{args.record} holds no {args.level} level")
        recorded = content["levels"][args.level]
        found = level_entry(args.lef, args.level)
        report.append(f"{args.lef}: {args.level} level against {args.record} ({content['build']})")

        # Outline
        for field in sorted(set(recorded["outline"]) | set(found["outline"])):
            old, new = recorded["outline"].get(field), found["outline"].get(field)
            if old != new:
                differences.append(f"outline {field}: {old} in the record, {new} in the LEF")

        # Signal pins and supply taps
        differences += pin_differences("pin", recorded["pins"], found["pins"], "shapes")
        if recorded["supply"]["layer"] != found["supply"]["layer"]:
            differences.append(f"supply layer {recorded['supply']['layer']} in the record, "
                               f"{found['supply']['layer']} in the LEF")
        differences += pin_differences("supply", recorded["supply"]["pins"], found["supply"]["pins"], "rects")

        rects = sum(len(pin["rects"]) for pin in found["supply"]["pins"].values())
        report.append(f"outline {found['outline']['size'][0]} x {found['outline']['size'][1]} um, "
                      f"{len(found['pins'])} signal pins, {len(found['supply']['pins'])} supply pins with "
                      f"{rects} {found['supply']['layer']} rectangles")
        # Differences accepted by a release, each with its level and reason;
        # one that no longer occurs fails too, so that the list stays true
        if args.accept:
            for line in Path(args.accept).read_text().splitlines():
                if not line.strip() or line.startswith("#"):
                    continue
                level, _, rest = line.partition(": ")
                difference, _, reason = rest.partition(" -- ")
                if not reason.strip():
                    raise LefError(f"{args.accept}: no reason for '{line}'")
                if level != args.level:
                    continue
                if difference in differences:
                    differences.remove(difference)
                    report.append(f"accepted: {difference} ({reason.strip()})")
                else:
                    differences.append(f"accepted difference not found: {difference}")
        report.extend(differences)
        verdict = f"OUTLINE FAIL: {len(differences)} differences" if differences else "OUTLINE PASS"
    except (LefError, OSError, KeyError, ValueError) as error:
        report.append(f"cannot check: {error}")
        verdict = "OUTLINE FAIL: check did not run"
        differences.append(verdict)

    report.append(verdict)
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description="outline, pins and supply taps of a level against a record")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("record", help="write a level of the record from its LEF")
    make.add_argument("lef")
    make.add_argument("--level", required=True, choices=sorted(LEVELS))
    make.add_argument("--record", required=True)
    make.add_argument("--build", required=True, help="the build that the LEF comes from")
    check = commands.add_parser("compare", help="compare a LEF with a level of the record")
    check.add_argument("lef")
    check.add_argument("--level", required=True, choices=sorted(LEVELS))
    check.add_argument("--record", required=True)
    check.add_argument("--report")
    check.add_argument("--accept", help="file of accepted differences, 'DIFFERENCE -- REASON' a line")
    listing = commands.add_parser("pins", help="one line per signal pin shape of a level: name layer x0 y0 x1 y1")
    listing.add_argument("--level", required=True, choices=sorted(LEVELS))
    listing.add_argument("--record", required=True)
    size = commands.add_parser("outline", help="width and height of a level's outline in um")
    size.add_argument("--level", required=True, choices=sorted(LEVELS))
    size.add_argument("--record", required=True)
    args = parser.parse_args()

    if args.command in ("pins", "outline"):
        content = json.loads(Path(args.record).read_text())
        if content.get("generator") != GENERATOR:
            print(f"{args.record} was not written by {GENERATOR}")
            return 1
        if args.command == "outline":
            width, height = content["levels"][args.level]["outline"]["size"]
            print(f"{width:g} {height:g}")
            return 0
        for name, pin in sorted(content["levels"][args.level]["pins"].items()):
            for layer, *box in pin["shapes"]:
                print(name, layer, *(f"{value:g}" for value in box))
        return 0
    if args.command == "record":
        try:
            return record(args)
        except (LefError, OSError, ValueError) as error:
            print(f"cannot record: {error}")
            return 1
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
