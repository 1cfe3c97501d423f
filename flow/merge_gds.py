#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the kit's cells."""
import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--abstract", default="", help="cells drawn from their LEF, having no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file names its LEF relative to the DEF's folder, so the LEF
# files are given here in full, or the DEF's vias would be lost.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
# macros are drawn from their LEF, so that a cell without a layout keeps its pins
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

# Cells with a layout are emptied and read again from the kit. Via cells stay as
# the DEF made them.
abstract = re.compile(args.abstract) if args.abstract else None
drawn = set()
for path in args.gds:
    cells = db.Layout()
    cells.read(path)
    drawn.update(cell.name for cell in cells.each_cell())
placed = {layout.cell(index).name for index in top.called_cells()}
for name in sorted(placed):
    cell = layout.cell(name)
    if name.startswith("VIA") or (abstract and abstract.fullmatch(name)):
        continue
    if name not in drawn:
        sys.exit(f"merge_gds: the cell {name} has no layout in {', '.join(args.gds)}")
    cell.clear()
for path in args.gds:
    layout.read(path)

# The LEF pins of an abstract cell land on the pin datatype alone. They are
# copied to the drawing datatype, so that wires and vias meet metal there.
for name in sorted(placed):
    if not (abstract and abstract.fullmatch(name)):
        continue
    cell = layout.cell(name)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE and not cell.shapes(index).is_empty():
            cell.shapes(layout.layer(info.layer, 0)).insert(cell.shapes(index))

# the placed design alone, without the unused cells of the kit
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"merge_gds: empty cells {', '.join(empty[:10])}")
orphans = [cell.name for cell in merged.top_cells() if cell.name != args.top]
if orphans:
    sys.exit(f"merge_gds: cells outside the top {', '.join(orphans[:10])}")
merged.write(args.out)
print(f"merge_gds: {args.out}, {len(placed)} cells, {len(args.gds)} libraries, abstract {args.abstract or 'none'}")
