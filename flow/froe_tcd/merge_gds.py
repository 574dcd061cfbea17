# ============================================================================
# merge_gds.py -- froe_tcd DEF streamed with cell and block layouts
# ============================================================================

import os
import re
import sys

import pya

# Variables from klayout -rd: design_name, in_def, tech_file, cell_files,
# block_files, out_file

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top = layout.cell(design_name)

# Abstracts from LEF give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files.split():
    print(f"Cells from {path}")
    layout.read(path)

# A block's GDS carries its own copies of the kit cells. It is read with
# those skipped, under its own cell, which then takes the place of the
# cleared abstract in every instance.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_files.split():
    print(f"Block from {path}")
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    abstract = layout.cell(name)
    abstract.name = name + "_abstract"
    layout.read(path, skip)
    real = layout.cell(name)
    for inst in list(top.each_inst()):
        if inst.cell_index == abstract.cell_index():
            inst.cell_index = real.cell_index()
    layout.delete_cell(abstract.cell_index())

# Only the design's own tree is written
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(design_name).copy_tree(top)

errors = 0
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in out.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

out.write(out_file)
print(f"{out.cells()} cells written to {out_file}")
sys.exit(1 if errors else 0)
