"""Read the hand-off GDS back in KLayout: top cell, outline, layers and any shape in the keep-out."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--keepout", type=float, required=True, help="side of the northeast keep-out, um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
print(f"readback gds: {args.gds}, {layout.cells()} cells, top cells {' '.join(cell.name for cell in tops)}")
if len(tops) != 1:
    sys.exit("readback gds: the GDS must have exactly one top cell")
top = tops[0]
box = top.dbbox()
print(f"readback gds: {top.name} bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"{box.width():.3f} x {box.height():.3f} um, {top.child_instances()} instances")

keepout = db.DBox(box.right - args.keepout, box.top - args.keepout, box.right, box.top)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    own = top.shapes(index).size()
    inside = 0
    shapes = top.begin_shapes_rec_overlapping(index, keepout)
    while not shapes.at_end():
        inside += 1
        shapes.next()
    print(f"readback gds: layer {info.layer}/{info.datatype} top-cell shapes {own}, shapes in the keep-out {inside}")
