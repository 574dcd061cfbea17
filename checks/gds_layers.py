#!/usr/bin/env python3
# ============================================================================
# gds_layers.py -- layers on which two layouts of one top cell differ
# ============================================================================

import argparse
import sys

import klayout.db as db

# The GDS merge writes each routed via as an instance of a cell of this
# prefix. Vias are wiring, so they are compared as shapes of their layers.
VIA_PREFIX = "VIA_"


def top_cell(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, cell):
    """Sorted child cells with their transformations, vias left out."""
    found = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith(VIA_PREFIX):
            found.append((name, str(instance.cplx_trans)))
    return sorted(found)


def wiring(layout, cell):
    """The top cell's own shapes with its vias flattened into their layers."""
    for instance in list(cell.each_inst()):
        if not layout.cell(instance.cell_index).name.startswith(VIA_PREFIX):
            instance.delete()
    cell.flatten(True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", action="append", default=[], help="LAYER/DATATYPE that may differ")
    args = parser.parse_args()

    layout_a, top_a = top_cell(args.before)
    layout_b, top_b = top_cell(args.after)
    if top_a.name != top_b.name:
        raise SystemExit(f"top cells {top_a.name} and {top_b.name}")

    failed = False
    if placements(layout_a, top_a) != placements(layout_b, top_b):
        print("instances differ")
        failed = True
    else:
        print(f"instances: {len(placements(layout_a, top_a))} the same, vias aside")
    wiring(layout_a, top_a)
    wiring(layout_b, top_b)

    # Each layer of the top cell's own shapes and vias, compared by XOR
    layers = {}
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    changed = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region.insert(top.shapes(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed.append(f"{layer}/{datatype}")
            print(f"layer {layer}/{datatype}: {difference.count()} polygons differ, "
                  f"area {difference.area() / 1e6:.3f} um2")
    outside = [layer for layer in changed if layer not in args.allow]
    if not changed:
        print("no layer differs")
        failed = True
    if outside:
        print(f"layers outside {args.allow}: {', '.join(outside)}")
        failed = True
    print("LAYERS FAIL" if failed else f"LAYERS PASS: only {', '.join(changed)} differs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
