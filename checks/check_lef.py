#!/usr/bin/env python3
# ============================================================================
# check_lef.py -- a block abstract's pins and obstructions against its GDS
# ============================================================================

import argparse
import sys

import klayout.db as kdb

# Routing layers: (drawing, pin, label) as layer/datatype in the GDS
LAYERS = {
    "Metal1":    ((8, 0),   (8, 2),   (8, 25)),
    "Metal2":    ((10, 0),  (10, 2),  (10, 25)),
    "Metal3":    ((30, 0),  (30, 2),  (30, 25)),
    "Metal4":    ((50, 0),  (50, 2),  (50, 25)),
    "Metal5":    ((67, 0),  (67, 2),  (67, 25)),
    "TopMetal1": ((126, 0), (126, 2), (126, 25)),
    "TopMetal2": ((134, 0), (134, 2), (134, 25)),
}
OUTLINE = (189, 4)
FILL_DATATYPE = 22


def read_lef(path):
    """Macro size, pins {name: {use, rects: [(layer, box)]}} and obstructions [(layer, box)]."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obs, pin = True, None
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if pin:
                pins[pin]["rects"].append((layer, box))
            elif in_obs:
                obstructions.append((layer, box))
        elif keyword == "POLYGON":
            raise SystemExit(f"{path}: polygons are not read by this check")
    if size is None:
        raise SystemExit(f"{path}: no MACRO SIZE")
    return size, pins, obstructions


def to_box(box, dbu):
    x1, y1, x2, y2 = (round(value / dbu) for value in box)
    return kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def top_region(layout, cell, layer, datatype):
    """Shapes of the cell itself, without its instances."""
    index = layout.find_layer(layer, datatype)
    return kdb.Region(cell.shapes(index)) if index is not None else kdb.Region()


def drawn_iterators(layout, cell, name, box):
    """Recursive iterators over every metal shape of a layer that touches a box."""
    for layer, datatype in (LAYERS[name][0], LAYERS[name][1], (LAYERS[name][0][0], FILL_DATATYPE)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            yield cell.begin_shapes_rec_overlapping(index, box)


def metal_within(layout, cell, name, area):
    """First metal shape of a layer that overlaps a region, or None.

    Only the shapes near the region are read, so a layer that an
    obstruction covers costs no more than the frame around the outline.
    """
    for polygon in area.decompose_trapezoids_to_region().each():
        probe = kdb.Region(polygon)
        for shapes in drawn_iterators(layout, cell, name, polygon.bbox()):
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_polygon() or shape.is_box() or shape.is_path():
                    piece = kdb.Region(shape.polygon.transformed(shapes.trans()))
                    overlap = piece & probe
                    if not overlap.is_empty():
                        return overlap.bbox()
                shapes.next()
    return None


def labels_of(layout, cell, layer, datatype):
    found = []
    index = layout.find_layer(layer, datatype)
    if index is None:
        return found
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.append((shape.text_string, kdb.Point(shape.text_pos.x, shape.text_pos.y)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with its GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    size, pins, obstructions = read_lef(args.lef)
    layout = kdb.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        raise SystemExit(f"LEF FAIL: {args.gds} has no cell {args.top}")
    cell = layout.cell(args.top)
    dbu = layout.dbu
    failures = []
    lines = []

    # Outline
    outline = top_region(layout, cell, *OUTLINE).bbox()
    expected = to_box((0, 0, size[0], size[1]), dbu)
    if outline != expected:
        failures.append(f"outline {outline} in the GDS, SIZE {size[0]} BY {size[1]} in the LEF")
    lines.append(f"outline      {size[0]:.2f} x {size[1]:.2f} um, "
                 f"GDS {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um")

    # Pins: every LEF shape on a GDS pin shape of its layer, and labelled there
    lef_pins = {name: kdb.Region() for name in LAYERS}
    labels = {name: labels_of(layout, cell, *LAYERS[name][2]) for name in LAYERS}
    gds_pins = {name: top_region(layout, cell, *LAYERS[name][1]).merged() for name in LAYERS}
    pin_shapes = 0
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            failures.append(f"pin {name} has no shape")
            continue
        labelled = False
        for layer, box in pin["rects"]:
            if layer not in LAYERS:
                failures.append(f"pin {name} on {layer}, which is no routing layer")
                continue
            shape = kdb.Region(to_box(box, dbu))
            lef_pins[layer].insert(to_box(box, dbu))
            pin_shapes += 1
            if not (shape - gds_pins[layer]).is_empty():
                failures.append(f"pin {name} at {box} on {layer} has no pin shape under it in the GDS")
            metal = kdb.Region()
            for shapes in drawn_iterators(layout, cell, layer, to_box(box, dbu)):
                metal.insert(shapes)
            if not (shape - metal).is_empty():
                failures.append(f"pin {name} at {box} on {layer} has no metal under it in the GDS")
            for text, point in labels[layer]:
                if text == name and to_box(box, dbu).enlarged(1, 1).contains(point):
                    labelled = True
        if not labelled:
            failures.append(f"pin {name} has no label of its name on its shapes")

    # GDS pins that the LEF leaves out
    names = set(pins)
    for layer in LAYERS:
        left_out = gds_pins[layer] - lef_pins[layer].merged()
        if not left_out.is_empty():
            failures.append(f"{left_out.count()} GDS pin shapes on {layer} have no LEF pin, such as {left_out[0]}")
        for text, _ in labels[layer]:
            if text not in names:
                failures.append(f"GDS label {text} on {layer} names no LEF pin")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in pins.values()):
            failures.append(f"no {use.lower()} pin")
    signal = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    lines.append(f"pins         {len(pins)} in the LEF ({signal} signal), {pin_shapes} shapes, "
                 f"{sum(len(found) for found in labels.values())} GDS labels")

    # Obstructions: all metal of a routing layer lies under an obstruction or a
    # pin, outline and a frame of 10 um around it included
    blocked = {name: kdb.Region() for name in LAYERS}
    for layer, box in obstructions:
        if layer in blocked:
            blocked[layer].insert(to_box(box, dbu))
    die = expected.area()
    frame = kdb.Region(expected.enlarged(round(10 / dbu), round(10 / dbu)))
    lines.append(f"{'layer':12s} {'OBS cover':>10s}  metal outside")
    for layer in LAYERS:
        cover = (blocked[layer] + lef_pins[layer]).merged()
        outside = metal_within(layout, cell, layer, frame - cover)
        lines.append(f"{layer:12s} {100.0 * (cover & kdb.Region(expected)).area() / die:9.1f}%  "
                     f"{'none' if outside is None else outside}")
        if outside is not None:
            failures.append(f"{layer}: metal outside every obstruction and pin at {outside}")

    report = "\n".join(lines)
    print(report)
    if args.report:
        with open(args.report, "w") as out:
            out.write(report + "\n")
            for failure in failures:
                out.write(f"FAIL {failure}\n")
    for failure in failures[:20]:
        print(f"LEF ERROR: {failure}")
    if failures:
        print(f"LEF FAIL: {args.lef}: {len(failures)} faults")
        return 1
    print(f"LEF PASS: {args.lef} against {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
