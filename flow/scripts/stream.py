"""GDS of a routed level"""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--gds", nargs="+", default=[], help="cell libraries")
parser.add_argument("--block", nargs="*", default=[], help="GDS of hardened blocks placed in this level")
parser.add_argument("--empty", default="fakeram", help="prefix of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the platform's layer map and every LEF by absolute path
# The technology names its LEFs relative to the DEF's folder, and a DEF read elsewhere would lose its vias.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
print(f"stream: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# Empty every cell that the LEFs made, keeping the DEF's vias, so that the libraries give the layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in args.gds:
    print(f"stream: reading {library}")
    layout.read(library)

# Merge each hardened block, keeping the cells that the libraries already gave
# Its library cells are emptied in a copy first, so that no shape is added twice, and its own vias are renamed.
for block in args.block:
    print(f"stream: merging {block}")
    part = db.Layout()
    part.read(block)
    part_top = part.top_cell()
    for cell in part.each_cell():
        if cell.cell_index() == part_top.cell_index():
            continue
        existing = layout.cell(cell.name)
        if existing is None or cell.name.startswith(args.empty):
            continue
        if cell.name.startswith("VIA") or existing.is_empty():
            cell.name = f"{part_top.name}_{cell.name}"
        else:
            cell.clear()
    copy = os.path.join(os.path.dirname(os.path.abspath(args.out)), f"{part_top.name}_merge.gds")
    part.write(copy)
    layout.read(copy)
    os.remove(copy)

# Copy the top's tree alone into the output
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

# Fail on a cell without layout, SRAMs aside, and on orphans
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith(args.empty):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

result.write(args.out)
print(f"stream: wrote {args.out} with {result.cells()} cells")
