"""GDS of the routed block: the DEF's wiring merged with the cells' own layouts."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from another folder then loses its vias with only a warning. The LEF
# files are given here by full path instead.
lefdef.read_lef_with_def = False
lefdef.lef_files = args.lef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"the DEF has no cell {args.top}")

library = db.Layout()
for path in args.cells:
    library.read(path)

# Each cell of the DEF is an abstract from its LEF; its drawn layout takes its place
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Pins on datatype 16 are drawn again on 20, so that the top's wires that
# end on a pin also meet metal there.
pins = 0
for metal in (68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    region = db.Region(top.shapes(pin_layer))
    top.shapes(drawing_layer).insert(region)
    pins += region.count()

layout.write(args.out)
print(f"wrote {args.out}: {replaced} cells from their layouts, {pins} pin shapes copied to datatype 20")
