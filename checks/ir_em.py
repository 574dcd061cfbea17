#!/usr/bin/env python3
# ============================================================================
# ir_em.py -- supply drop and current density of each rail
# ============================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Margin on peak power, and the share of the DC limit allowed there
PEAK_MARGIN      = 1.25
LIMIT_SHARE_PEAK = 0.60

# The run's currents are at the workload's average power. They are scaled to
# the margin times the peak, the highest power over a window of one block
# period, which is measured apart or stated; main sets both from it.
STRESS      = None
LIMIT_SHARE = None

# Drop budgets at workload power, in percent
LEVEL_DROP_PCT = {"engine": 0.6, "top": 1.0}
CHIP_DROP_PCT  = 1.6

# The solver merges a source's node into any node up to half its 10 um node
# pitch away, so a tap's nodes are sought that far from its point.
SOURCE_REACH_UM = 5.0

# A source tap below this share of its rail's mean is not joined to the grid
TAP_LEAST_SHARE = 0.25

# Each block pin is a strap that feeds the column of one strap pitch around
# it, and no column draws under a quarter or over twice the mean, so a pin
# outside that band feeds nothing or carries a neighbour's column too.
PIN_SHARE_BAND = (0.25, 2.0)

BUCKET_UM = 20.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_tech_lef(path):
    """Layer order, types, DC limits and fixed vias of the technology."""
    text = Path(path).read_text()
    layers = {}
    order = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]+);", body, re.M)
        value = None
        if limit:
            try:
                value = float(limit.group(1))
            except ValueError:
                raise CheckError(f"{path}: DCCURRENTDENSITY of {name} is a table, not a value")
        layers[name] = {"type": kind.group(1) if kind else None, "limit": value}
        order.append(name)
    vias = {}
    for match in re.finditer(r"^(?i:via)\s+(\S+)[^\n]*\n(.*?)^\s*(?i:end)\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.groups()
        rects = defaultdict(list)
        for part in re.split(r"\bLAYER\s+", body)[1:]:
            layer = part.split()[0].rstrip(";")
            for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", part):
                rects[layer].append([float(v) for v in box])
        vias[name] = make_via(rects, layers)
    if not order:
        raise CheckError(f"{path}: no layers")
    return layers, order, vias


def make_via(rects, layers):
    cut = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    if len(cut) != 1:
        return None
    return {"cut": cut[0], "cuts": len(rects[cut[0]]), "rects": rects}


def read_macro_lef(paths):
    """Size and supply pin rectangles of each macro."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            if not size:
                raise CheckError(f"{path}: {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                    continue
                rects = []
                for part in re.split(r"\bLAYER\s+", pin_body)[1:]:
                    layer = part.split()[0].rstrip(";")
                    for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", part):
                        rects.append((layer, [float(v) for v in box]))
                pins[pin_name] = rects
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                            "block": block}
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def orient_box(box, orient, size, origin):
    """Macro rectangle placed at origin with a DEF orientation, in um."""
    w, h = size
    x0, y0 = origin

    # Flipped rotations are not used by either level.
    if orient not in ("N", "S", "FN", "FS", "W", "E"):
        raise CheckError(f"macro orientation {orient} is not read")

    def point(px, py):
        return {
            "N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
            "W": (h - py, px), "E": (py, w - px),
        }[orient]

    ax, ay = point(box[0], box[1])
    bx, by = point(box[2], box[3])
    return [x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)]


def read_def(path, nets, tech_vias, layers, macros):
    """Wires, vias, pins and macro supply pins of the named nets, and the outlines of blocks."""
    text = Path(path).read_text()
    dbu = None
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        start = text.find(f"\n{name} ")
        stop = text.find(f"\nEND {name}", start)
        sections[name] = text[start:stop] if start >= 0 and stop >= 0 else ""
    for line in text[:5000].splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
    if dbu is None or not sections["SPECIALNETS"]:
        raise CheckError(f"{path}: no units or no SPECIALNETS section")

    # Generated vias
    vias = dict(tech_vias)
    for statement in sections["VIAS"].split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        fields = {}
        for k, word in enumerate(words):
            if word == "+":
                fields[words[k + 1]] = words[k + 2:k + 8]
        if "VIARULE" not in fields:
            rects = defaultdict(list)
            k = 0
            while k < len(words):
                if words[k] == "RECT":
                    layer = words[k + 1]
                    coords = [float(v) / dbu for v in words[k + 2:k + 10] if v not in "()"]
                    rects[layer].append(coords[:4])
                k += 1
            vias[name] = make_via(rects, layers)
            continue
        cut_w, cut_h = (float(v) / dbu for v in fields["CUTSIZE"][:2])
        bottom, cut, top = fields["LAYERS"][:3]
        space_x, space_y = (float(v) / dbu for v in fields["CUTSPACING"][:2])
        enclosure = [float(v) / dbu for v in fields["ENCLOSURE"][:4]]
        rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"])[:2])
        offset = [float(v) / dbu for v in fields.get("OFFSET", ["0"] * 4)[:4]]
        array_w = cols * cut_w + (cols - 1) * space_x
        array_h = rows * cut_h + (rows - 1) * space_y
        cut_box = [-array_w / 2, -array_h / 2, array_w / 2, array_h / 2]
        rects = {
            cut: [cut_box],
            bottom: [[cut_box[0] - enclosure[0] + offset[0], cut_box[1] - enclosure[1] + offset[1],
                      cut_box[2] + enclosure[0] + offset[0], cut_box[3] + enclosure[1] + offset[1]]],
            top: [[cut_box[0] - enclosure[2] + offset[2], cut_box[1] - enclosure[3] + offset[3],
                   cut_box[2] + enclosure[2] + offset[2], cut_box[3] + enclosure[3] + offset[3]]],
        }
        vias[name] = {"cut": cut, "cuts": rows * cols, "rects": rects}

    # Component placements, for macro supply pins
    placements = {}
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macros:
            continue
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                origin = (float(words[k + 2]) / dbu, float(words[k + 3]) / dbu)
                placements[words[1]] = (words[2], origin, words[k + 5])
    outlines = []
    for instance, (macro, origin, orient) in placements.items():
        if macros[macro]["block"]:
            width, height = macros[macro]["size"]
            outlines.append((instance, macro, orient_box([0, 0, width, height], orient, (width, height), origin)))

    shapes = {net: defaultdict(list) for net in nets}
    via_instances = {net: [] for net in nets}
    pins = {net: [] for net in nets}
    uses = {}

    # Block pins
    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if "+" not in words or "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in nets:
            continue
        place = (0.0, 0.0)
        if "PLACED" in words or "FIXED" in words:
            k = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = (float(words[k + 2]) / dbu, float(words[k + 3]) / dbu)
            if words[k + 5] != "N":
                raise CheckError(f"{path}: supply pin of {net} placed {words[k + 5]}, only N is read")
        k = 0
        while k < len(words):
            if words[k] == "LAYER":
                layer = words[k + 1]
                values = [float(v) / dbu for v in words[k + 2:k + 10] if v not in "()"]
                box = [place[0] + values[0], place[1] + values[1], place[0] + values[2], place[1] + values[3]]
                pins[net].append((layer, box))
                shapes[net][layer].append(box)
            k += 1

    # Special wires
    for statement in sections["SPECIALNETS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        if "USE" in words:
            uses[net] = words[words.index("USE") + 1]
        if "RECT" in words or "POLYGON" in words:
            raise CheckError(f"{path}: {net} has RECT or POLYGON shapes, which are not read")
        members = []
        k = 2
        while k < len(words) and words[k] == "(":
            members.append((words[k + 1], words[k + 2]))
            k += 4
        for instance, (macro, origin, orient) in placements.items():
            for pin, rects in macros[macro]["pins"].items():
                if any(m[1] == pin and m[0] in ("*", instance) for m in members):
                    for layer, box in rects:
                        shapes[net][layer].append(orient_box(box, orient, macros[macro]["size"], origin))
        layer = None
        width = 0.0
        points = []
        for k in range(k, len(words)):
            word = words[k]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = words[k + 1]
                width = float(words[k + 2]) / dbu
                points = []
                continue
            if word == "(":
                x, y = words[k + 1], words[k + 2]
                px = float(x) / dbu if x != "*" else points[-1][0]
                py = float(y) / dbu if y != "*" else points[-1][1]
                points.append((px, py))
                if len(points) >= 2 and width > 0:
                    (ax, ay), (bx, by) = points[-2], points[-1]
                    half = width / 2
                    shapes[net][layer].append([min(ax, bx) - half, min(ay, by) - half,
                                               max(ax, bx) + half, max(ay, by) + half])
                continue
            if word in vias and words[k - 1] == ")":
                via = vias[word]
                if via is None:
                    raise CheckError(f"{path}: via {word} has no single cut layer")
                cx, cy = points[-1]
                for via_layer, boxes in via["rects"].items():
                    for box in boxes:
                        placed = [cx + box[0], cy + box[1], cx + box[2], cy + box[3]]
                        if via_layer == via["cut"]:
                            continue
                        shapes[net][via_layer].append(placed)
                cut_boxes = via["rects"][via["cut"]]
                bbox = [cx + min(b[0] for b in cut_boxes), cy + min(b[1] for b in cut_boxes),
                        cx + max(b[2] for b in cut_boxes), cy + max(b[3] for b in cut_boxes)]
                via_instances[net].append({"cut": via["cut"], "cuts": via["cuts"], "box": bbox,
                                           "name": word, "current": 0.0})
    missing = [net for net in nets if uses.get(net) not in ("POWER", "GROUND")]
    if missing:
        raise CheckError(f"{path}: no supply net {', '.join(sorted(missing))}")
    return shapes, via_instances, pins, uses, outlines


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, boxes):
        self.cells = defaultdict(list)
        for index, box in enumerate(boxes):
            for gx in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
                for gy in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                    self.cells[gx, gy].append(index)
        self.boxes = boxes

    def near(self, x, y):
        return [self.boxes[i] for i in self.cells.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])]


def segment_width(grid, x0, y0, x1, y1):
    """Width across a straight segment: the widest shape at each point, then the least of those."""
    if grid is None:
        return None
    # A slanted segment, left by merged nodes, is taken along its longer side.
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    candidates = grid.near(x0, y0) + grid.near(x1, y1) + grid.near((x0 + x1) / 2, (y0 + y1) / 2)

    def across(box):
        return box[3] - box[1] if horizontal else box[2] - box[0]

    whole = [across(b) for b in candidates if inside(b, x0, y0) and inside(b, x1, y1)]
    if whole:
        return max(whole)
    length = abs(x1 - x0) + abs(y1 - y0)
    steps = min(400, max(2, int(length / 0.05)))
    narrowest = None
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        here = [across(b) for b in grid.near(x, y) if inside(b, x, y)]
        if not here:
            return None
        narrowest = max(here) if narrowest is None else min(narrowest, max(here))
    return narrowest


def inside(box, x, y, slack=0.002):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# One rail
# ----------------------------------------------------------------------------

def check_rail(run, net, power, shapes, via_instances, pins, sources, layers, order, volts):
    current_file = run / "ir" / f"{net}.current.csv"
    voltage_file = run / "ir" / f"{net}.voltage.csv"
    for path in (current_file, voltage_file):
        if not path.is_file():
            raise CheckError(f"missing {path}")

    # Drop at the instance terminals
    worst_drop = None
    terminals = 0
    with open(voltage_file) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{voltage_file}: unexpected header {header}")
        for row in rows:
            try:
                volt = float(row[5])
            except (IndexError, ValueError):
                raise CheckError(f"{voltage_file}: unreadable line {row}")
            drop = volts - volt if power else volt
            terminals += 1
            if worst_drop is None or drop > worst_drop[0]:
                worst_drop = (drop, row[0], row[1], float(row[3]), float(row[4]))
    if terminals == 0:
        raise CheckError(f"{voltage_file}: no terminals")

    grids = {layer: Grid(boxes) for layer, boxes in shapes.items()}
    cut_between = {}
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    for index in range(len(routing) - 1):
        low, high = routing[index], routing[index + 1]
        between = order[order.index(low) + 1:order.index(high)]
        cuts = [name for name in between if layers[name]["type"] == "CUT"]
        if len(cuts) != 1:
            raise CheckError(f"no single cut layer between {low} and {high}")
        cut_between[low, high] = cut_between[high, low] = cuts[0]
    via_grids = defaultdict(list)
    for via in via_instances:
        via_grids[via["cut"]].append(via)
    via_index = {cut: Grid([v["box"] for v in items]) for cut, items in via_grids.items()}
    via_by_box = {id(v["box"]): v for v in via_instances}

    worst_wire = None
    unmatched_wires = []
    unmatched_vias = []
    wires = vias = terminal_links = 0
    node_currents = []
    with open(current_file) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                      "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise CheckError(f"{current_file}: unexpected header {header}")
        for row in rows:
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], \
                    float(row[4]), float(row[5]), abs(float(row[6]))
            except (IndexError, ValueError):
                raise CheckError(f"{current_file}: unreadable line {row}")
            node_currents.append((layer0, x0, y0, layer1, x1, y1, amps))

            # Via: nearest array of its cut layer takes the whole current
            if layer0 != layer1:
                vias += 1
                cut = cut_between.get((layer0, layer1))
                if cut is None:
                    raise CheckError(f"{current_file}: via between {layer0} and {layer1} skips a layer")
                mx, my = (x0 + x1) / 2, (y0 + y1) / 2
                best = None
                if cut in via_index:
                    for gx in (-1, 0, 1):
                        for gy in (-1, 0, 1):
                            for box in via_index[cut].near(mx + gx * BUCKET_UM, my + gy * BUCKET_UM):
                                gap = distance(box, mx, my)
                                if best is None or gap < best[0]:
                                    best = (gap, box)
                if best is None or best[0] > BUCKET_UM:
                    unmatched_vias.append((cut, mx, my, amps))
                    continue
                via_by_box[id(best[1])]["current"] += amps
                continue

            # Wire: narrowest cross-section along the segment
            wires += 1
            if x0 == x1 and y0 == y1:
                continue
            width = segment_width(grids.get(layer0), x0, y0, x1, y1)
            # A slanted link off the metal on the lowest layer joins a cell's
            # terminal to its pin, inside the cell.
            if width is None and x0 != x1 and y0 != y1 and layer0 == routing[0]:
                terminal_links += 1
                continue
            if width is None:
                unmatched_wires.append((layer0, x0, y0, x1, y1, amps))
                continue
            limit = layers[layer0]["limit"]
            if limit is None:
                raise CheckError(f"{layer0} has no DC current density limit")
            density = amps * 1e3 / width
            share = density / limit
            if worst_wire is None or share > worst_wire[0]:
                worst_wire = (share, layer0, (x0 + x1) / 2, (y0 + y1) / 2, width, amps)

    if wires == 0 or vias == 0:
        raise CheckError(f"{current_file}: {wires} wire and {vias} via segments")

    worst_via = None
    for via in via_instances:
        limit = layers[via["cut"]]["limit"]
        if limit is None:
            raise CheckError(f"{via['cut']} has no DC current density limit")
        share = via["current"] * 1e3 / via["cuts"] / limit
        if worst_via is None or share > worst_via[0]:
            box = via["box"]
            worst_via = (share, via["cut"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, via["cuts"],
                         via["current"])

    return {
        "drop_pct": 100.0 * worst_drop[0] / volts, "drop": worst_drop, "wires": wires, "vias": vias,
        "arrays": len(via_instances), "links": terminal_links, "wire": worst_wire, "via": worst_via,
        "taps": tap_currents(net, pins, sources, shapes, order, layers, node_currents),
        "lost_wires": unmatched_wires, "lost_vias": unmatched_vias,
    }


def tap_currents(net, pins, sources, shapes, order, layers, node_currents):
    """Current of each feed point: [power] sources of the configuration, else block pins on their top layer."""
    taps = []
    for layer, x, y in sources:
        holding = [b for b in shapes[layer] if inside(b, x, y)]
        if not holding:
            raise CheckError(f"{net}: source on {layer} at ({x}, {y}) touches no wire")
        width = min(min(b[2] - b[0], b[3] - b[1]) for b in holding)

        def near(node_layer, px, py):
            return node_layer == layer and abs(px - x) <= SOURCE_REACH_UM and abs(py - y) <= SOURCE_REACH_UM

        amps = 0.0
        found = False
        for layer0, x0, y0, layer1, x1, y1, segment in node_currents:
            in0, in1 = near(layer0, x0, y0), near(layer1, x1, y1)
            found = found or in0 or in1
            if in0 != in1:
                amps += segment
        if not found:
            raise CheckError(f"{net}: no node of the analysis within {SOURCE_REACH_UM} um of the source "
                             f"on {layer} at ({x}, {y})")
        taps.append({"kind": "source", "layer": layer, "x": x, "y": y, "width": width, "amps": amps})
    if taps or not pins:
        return taps

    # Block pins: every segment that crosses a pin's edge feeds it
    top = max(order.index(layer) for layer, _ in pins)
    for layer, box in pins:
        if order.index(layer) != top:
            continue
        amps = 0.0
        for layer0, x0, y0, layer1, x1, y1, segment in node_currents:
            in0 = layer0 == layer and inside(box, x0, y0)
            in1 = layer1 == layer and inside(box, x1, y1)
            if in0 != in1:
                amps += segment
        taps.append({"kind": "pin", "layer": layer, "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
                     "width": min(box[2] - box[0], box[3] - box[1]), "amps": amps})
    return taps


# ----------------------------------------------------------------------------
# Power of the run
# ----------------------------------------------------------------------------

def read_power(run, outlines, abstracts):
    """Power, activity and the parts that rest on models, from the run's report."""
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    check = report["checks"]["power"]
    if check.get("status") != "pass":
        raise CheckError(f"{run}: the power check did not pass")
    total = next((item["text"] for item in check["items"] if item["name"] == "total"), None)
    if total is None:
        raise CheckError(f"{run}: the power check names no run")
    activity = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not activity:
        raise CheckError(f"{run}: unreadable power item '{total}'")

    # Hardened blocks count with their own run's power
    lumped = 0.0
    blocks = []
    for note in check.get("notes", []):
        found = re.search(r"each (\S+) counts with the ([\d.]+) mW", note)
        if found and found.group(1) in abstracts:
            count = sum(1 for _, macro, _ in outlines if macro == found.group(1))
            lumped += count * float(found.group(2))
            blocks.append((found.group(1), count, float(found.group(2))))
    missing = set(abstracts) - {name for name, _, _ in blocks}
    if missing:
        raise CheckError(f"{run}: no power of its own run for {', '.join(sorted(missing))}")
    return {
        "mw": figures["power_mw"], "macro_mw": figures["macro_power_mw"], "lumped_mw": lumped,
        "blocks": blocks, "test": activity.group(1), "mode": activity.group(2), "corner": activity.group(3),
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def estimate(x, y, abstracts, outlines):
    """Whether a figure rests on a block's abstract or an SRAM's model."""
    if abstracts:
        return "estimate"
    return "estimate" if any(inside(box, x, y) for _, _, box in outlines) else ""


def item_line(net, kind, layer, x, y, size, amps, share, mark):
    return (f"{net:4s} {kind:5s} {layer:10s} ({x:8.2f}, {y:8.2f})  {size:9s} "
            f"{amps * 1e3:8.4f} mA {100 * share:6.2f}%   {amps * STRESS * 1e3:8.4f} mA "
            f"{100 * share * STRESS:6.2f}%  {mark}").rstrip()


def read_peak(path, run):
    """Peak and average power of the run's workload, from a summary of its windows."""
    summary = json.loads(Path(path).read_text().splitlines()[0])
    if summary.get("verdict") != "pass":
        raise CheckError(f"{path}: the peak measurement did not pass ({summary.get('error', 'failed')})")
    report = json.loads((Path(run) / "report.json").read_text())
    if summary["top"] != report.get("top") or abs(summary["signoff_mw"] - report["figures"]["power_mw"]) > 1e-6:
        raise CheckError(f"{path}: measured on {summary['top']} at {summary['signoff_mw']:.3f} mW, not on this run")
    if summary["peak_mw"] < summary["average_mw"] or summary["average_mw"] <= 0:
        raise CheckError(f"{path}: peak {summary['peak_mw']} mW under average {summary['average_mw']} mW")
    return summary


def main():
    global STRESS, LIMIT_SHARE
    parser = argparse.ArgumentParser(description="IR drop and current density of each rail")
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_DROP_PCT))
    parser.add_argument("--config", help="sign-off configuration, for [power] sources")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--abstract", nargs="*", default=[], help="hardened blocks that count with their own power")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True, help="supply of the power run's corner")
    parser.add_argument("--inner", help="report of the level below, whose drop adds to this level's")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--peak", help="summary of the workload's power over windows of one block period")
    parser.add_argument("--peak-basis-mw", type=float, help="stated peak, where none was measured")
    args = parser.parse_args()

    report = []
    failed = []
    try:
        if (args.peak is None) == (args.peak_basis_mw is None):
            raise CheckError("give the peak power once: --peak, or --peak-basis-mw for a stated figure")
        run = Path(args.run)
        layers, order, tech_vias = read_tech_lef(args.tech_lef)
        macros = read_macro_lef(args.macro_lef)
        def_file = run / "layout" / "final.def"
        if not def_file.is_file():
            raise CheckError(f"missing {def_file}")
        shapes, via_instances, pins, uses, outlines = read_def(def_file, set(args.nets), tech_vias, layers, macros)
        sources = {}
        if args.config:
            config = tomllib.loads(Path(args.config).read_text())
            sources = config.get("power", {}).get("sources", {})
        power = read_power(run, outlines, set(args.abstract))
        level_pct = LEVEL_DROP_PCT[args.level]

        # Activity and power
        report.append(f"{run}: {args.level} level, {' and '.join(args.nets)} at {args.volts:.2f} V")
        report.append(f"activity: sign-off's power run, {power['test']}, mode {power['mode']}, "
                      f"corner {power['corner']}")
        # Sign-off names a run by all its plusargs, such as test=workload,cases=cases
        if power["test"].split(",")[0] != "test=workload":
            failed.append(f"power taken from {power['test']}, not the workload")
        # Peak over the workload's average
        if args.peak:
            peak = read_peak(args.peak, run)
            peak_mw, average_mw = peak["peak_mw"], peak["average_mw"]
            report.append(f"peak: {peak_mw:.2f} mW, highest window of {peak['window_ns']:.0f} ns from "
                          f"{peak['peak_start_ns']:.0f} ns, over an average of {average_mw:.2f} mW "
                          f"({peak['windows']} windows, sign-off {peak['signoff_mw']:.2f} mW), from {args.peak}")
        else:
            peak_mw, average_mw = args.peak_basis_mw, power["mw"]
            report.append(f"peak: {peak_mw:.2f} mW is a stated basis, not a measurement, over the "
                          f"workload's {average_mw:.2f} mW")
        STRESS = PEAK_MARGIN * peak_mw / average_mw
        LIMIT_SHARE = LIMIT_SHARE_PEAK / STRESS
        report.append(f"power: {power['mw']:.2f} mW at workload; peak/average {peak_mw / average_mw:.4f}, "
                      f"so {power['mw'] * STRESS:.2f} mW at {PEAK_MARGIN} x peak (x{STRESS:.4f})")
        for name, count, each in power["blocks"]:
            report.append(f"power: {count} x {name} at {each:.2f} mW = {count * each:.2f} mW "
                          f"({100 * count * each / power['mw']:.1f}%), estimate: its own run, drawn at its supply pins")
        sram = power["macro_mw"] - power["lumped_mw"]
        report.append(f"power: SRAM macros {sram:.2f} mW ({100 * sram / power['mw']:.1f}%), estimate: "
                      f"single-figure Liberty power, drawn at the macros' supply pins")
        report.append(f"limits: {100 * LIMIT_SHARE:.0f}% of the DC limit at workload, "
                      f"{100 * LIMIT_SHARE_PEAK:.0f}% at {PEAK_MARGIN} x peak; drop at this level "
                      f"{level_pct:.2f}% at workload and {level_pct * PEAK_MARGIN:.2f}% at {PEAK_MARGIN} x peak")

        inner = {}
        if args.inner:
            for line in Path(args.inner).read_text().splitlines():
                found = re.match(r"(\S+): drop \S+ mV \(([\d.]+)%\)", line)
                if found:
                    inner[found.group(1)] = float(found.group(2))
            if set(inner) != set(args.nets):
                raise CheckError(f"{args.inner}: drops for {sorted(inner)}, not {sorted(args.nets)}")

        items = []
        for net in args.nets:
            rail = check_rail(run, net, uses[net] == "POWER", shapes[net], via_instances[net], pins[net],
                              [(s[0], s[1], s[2]) for s in sources.get(net, [])],
                              layers, order, args.volts)

            # Drop
            drop, instance, terminal, x, y = rail["drop"]
            pct = rail["drop_pct"]
            mark = estimate(x, y, args.abstract, outlines)
            report.append(f"{net}: drop {drop * 1e3:.3f} mV ({pct:.3f}%) at {instance}/{terminal} "
                          f"({x:.2f}, {y:.2f}) {mark}".rstrip())
            report.append(f"{net}: {PEAK_MARGIN} x peak drop {drop * STRESS * 1e3:.3f} mV "
                          f"({pct * STRESS:.3f}%), level budget {level_pct:.2f}% and {level_pct * PEAK_MARGIN:.2f}%")
            if pct > level_pct:
                failed.append(f"{net} drop {pct:.3f}% over the level's {level_pct}%")
            if pct * STRESS > level_pct * PEAK_MARGIN:
                failed.append(f"{net} drop {pct * STRESS:.3f}% at {PEAK_MARGIN} x peak over the level's "
                              f"{level_pct * PEAK_MARGIN:.2f}%")
            if net in inner:
                total = pct + inner[net]
                report.append(f"{net}: drop of both levels {pct:.3f}% + {inner[net]:.3f}% = {total:.3f}% "
                              f"(budget {CHIP_DROP_PCT}%), {total * STRESS:.3f}% at {PEAK_MARGIN} x peak "
                              f"(budget {CHIP_DROP_PCT * PEAK_MARGIN:.1f}%)")
                if total > CHIP_DROP_PCT:
                    failed.append(f"{net} drop of both levels {total:.3f}% over {CHIP_DROP_PCT}%")
                if total * STRESS > CHIP_DROP_PCT * PEAK_MARGIN:
                    failed.append(f"{net} drop of both levels {total * STRESS:.3f}% at {PEAK_MARGIN} x peak "
                                  f"over {CHIP_DROP_PCT * PEAK_MARGIN:.1f}%")
            report.append(f"{net}: {rail['wires']} wire and {rail['vias']} via segments, {rail['arrays']} via "
                          f"arrays, {len(rail['taps'])} taps, {rail['links']} links inside cells")

            # Worst wire, via and tap
            share, layer, x, y, width, amps = rail["wire"]
            items.append(item_line(net, "wire", layer, x, y, f"{width:.2f} um", amps, share,
                                   estimate(x, y, args.abstract, outlines)))
            if share > LIMIT_SHARE:
                failed.append(f"{net} wire at {100 * share * STRESS:.1f}% of the DC limit at {PEAK_MARGIN} x peak")
            share, cut, x, y, cuts, amps = rail["via"]
            items.append(item_line(net, "via", cut, x, y, f"{cuts} cuts", amps, share,
                                   estimate(x, y, args.abstract, outlines)))
            if share > LIMIT_SHARE:
                failed.append(f"{net} via at {100 * share * STRESS:.1f}% of the DC limit at {PEAK_MARGIN} x peak")
            taps = rail["taps"]
            if not taps:
                raise CheckError(f"{net}: no taps found (block pins or [power] sources)")
            for tap in taps:
                tap["share"] = tap["amps"] * 1e3 / tap["width"] / layers[tap["layer"]]["limit"]
            worst = max(taps, key=lambda tap: tap["share"])
            items.append(item_line(net, "tap", worst["layer"], worst["x"], worst["y"], f"{worst['width']:.2f} um",
                                   worst["amps"], worst["share"],
                                   estimate(worst["x"], worst["y"], args.abstract, outlines)))
            if worst["share"] > LIMIT_SHARE:
                failed.append(f"{net} tap at {100 * worst['share'] * STRESS:.1f}% of the DC limit "
                              f"at {PEAK_MARGIN} x peak")

            # Source taps share the rail's current, or one is cut off from the grid.
            if taps[0]["kind"] == "source":
                mean = sum(tap["amps"] for tap in taps) / len(taps)
                least = min(taps, key=lambda tap: tap["amps"])
                report.append(f"{net}: taps " + " ".join(f"{tap['amps'] * 1e3:.2f}" for tap in taps)
                              + f" mA, mean {mean * 1e3:.2f} mA")
                if least["amps"] < TAP_LEAST_SHARE * mean:
                    failed.append(f"{net} tap at ({least['x']}, {least['y']}) carries "
                                  f"{100 * least['amps'] / mean:.0f}% of the mean, so it is not joined to the grid")

            # Block pins share the rail's current within the band
            else:
                mean = sum(tap["amps"] for tap in taps) / len(taps)
                if mean <= 0:
                    raise CheckError(f"{net}: the block pins carry no current")
                low, high = PIN_SHARE_BAND
                report.append(f"{net}: {len(taps)} pins, mean {mean * 1e3:.4f} mA, band {100 * low:.0f}% to "
                              f"{100 * high:.0f}% of the mean")
                for tap in sorted(taps, key=lambda tap: (tap["x"], tap["y"])):
                    share = tap["amps"] / mean
                    verdict = "" if low <= share <= high else "  outside"
                    report.append(f"{net}: pin {tap['layer']} ({tap['x']:8.2f}, {tap['y']:8.2f}) "
                                  f"{tap['width']:5.2f} um {tap['amps'] * 1e3:8.4f} mA {100 * share:6.1f}%{verdict}")
                    if verdict:
                        failed.append(f"{net} pin at ({tap['x']:.2f}, {tap['y']:.2f}) carries {100 * share:.1f}% "
                                      f"of the mean, outside {100 * low:.0f}% to {100 * high:.0f}%")

            # Segments on no drawn shape carry current that no limit is applied to.
            lost_wires, lost_vias = rail["lost_wires"], rail["lost_vias"]
            if lost_wires or lost_vias:
                lost = sorted(lost_wires, key=lambda s: -s[-1])[:5] + sorted(lost_vias, key=lambda s: -s[-1])[:5]
                report.append(f"{net}: {len(lost_wires)} wire and {len(lost_vias)} via segments on no shape, "
                              f"largest: " + "; ".join(f"{s[0]} ({s[1]:.2f}, {s[2]:.2f}) {s[-1] * 1e3:.4f} mA"
                                                       for s in lost))
                failed.append(f"{net}: {len(lost_wires) + len(lost_vias)} segments not matched to the layout")

        report.append(f"{'rail':4s} {'item':5s} {'layer':10s} {'place':20s}  {'size':9s} "
                      f"{'workload':>19s}   {f'{PEAK_MARGIN} x peak':>19s}")
        report.extend(items)
    except (CheckError, OSError, KeyError, ValueError, StopIteration, tomllib.TOMLDecodeError) as error:
        report.append(f"cannot check: {error}")
        failed.append("check did not run")

    report.append("IR-EM FAIL: " + "; ".join(failed) if failed else "IR-EM PASS")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
