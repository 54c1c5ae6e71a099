"""Stream a routed DEF to GDS with the cells' and the SRAMs' own layouts."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# the abstracts from LEF are emptied and filled from the layouts; vias that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
for cell in merged.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        print(f"gds merge: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds merge: cell {cell.name} is not placed")
        errors += 1

# the pins of the top cell are copied from datatype 16 to 20 on the metal layers, so that wires drawn to
# them at the chip level count as joined in the kit's rules
copied = 0
for metal in range(68, 73):
    pin = merged.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = merged.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape.polygon)
        copied += 1
print(f"gds merge: {copied} pin shapes copied to the drawing layers")

merged.write(args.output)
print(f"gds merge: wrote {args.output} with {errors} errors")
sys.exit(1 if errors else 0)
