"""Grid check of the GDS stage's output. Every shape, label and placement
outside the kit's own cells must lie on the 5 nm manufacturing grid."""

import argparse
import sys

import klayout.db as db

from gds_views import LAYOUTS

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--grid", type=float, default=0.005, help="grid in um")
parser.add_argument("--add-off-grid", nargs=3, metavar=("LAYER/DATATYPE", "X", "Y"),
                    help="insert one 1 um box with its lower left corner at X, Y (um) into the "
                         "top cell before the check, to see it fail; the file is not changed")
args = parser.parse_args()

NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
         67: "Metal5", 126: "TopMetal1", 134: "TopMetal2", 19: "Via1", 29: "Via2", 49: "Via3",
         66: "Via4", 125: "TopVia1", 133: "TopVia2", 189: "prBoundary"}
PURPOSES = {0: "drawing", 2: "pin", 4: "boundary", 22: "fill", 23: "nofill", 25: "label"}

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
grid = int(round(args.grid / layout.dbu))

if args.add_off_grid:
    layer, datatype = (int(value) for value in args.add_off_grid[0].split("/"))
    x, y = (int(round(float(value) / layout.dbu)) for value in args.add_off_grid[1:])
    size = int(round(1.0 / layout.dbu))
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(x, y, x + size, y + size))

# The kit's cells are taken as the kit ships them. Their placements are
# checked, their contents are not.
kit = set()
for path in LAYOUTS:
    library = db.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())


def layer_name(index):
    info = layout.get_info(index)
    name = NAMES.get(info.layer, "layer")
    purpose = PURPOSES.get(info.datatype, "datatype")
    return f"{name} {purpose} ({info.layer}/{info.datatype})"


def on_grid(point):
    return point.x % grid == 0 and point.y % grid == 0


# Place in the top cell, through the first placement of each cell above it
def in_top(cell, point):
    while cell.cell_index() != top.cell_index() and not cell.is_top():
        parent = next(cell.each_parent_inst())
        point = parent.inst().cplx_trans * point
        cell = layout.cell(parent.parent_cell_index())
    return point


faults = []
for cell in layout.each_cell():
    if cell.name in kit:
        continue

    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        region.merged_semantics = False
        for marker in region.grid_check(grid, grid).each():
            faults.append((layer_name(index), cell, marker.first.p1))
        for shape in shapes.each(db.Shapes.STexts):
            if not on_grid(shape.text.trans.disp):
                faults.append((layer_name(index) + " text " + repr(shape.text.string), cell, shape.text.trans.disp))

    for instance in cell.each_inst():
        steps = [instance.trans.disp]
        if instance.is_regular_array():
            steps += [instance.a, instance.b]
        if instance.is_complex() or not all(on_grid(step) for step in steps):
            faults.append((f"placement of {instance.cell.name}", cell, db.Point(instance.trans.disp)))

if faults:
    where, cell, point = faults[0]
    place = in_top(cell, point) if not cell.is_top() else point
    counts = {}
    for item in faults:
        counts[item[0]] = counts.get(item[0], 0) + 1
    for name, count in sorted(counts.items()):
        print(f"gds grid: {count} off the grid on {name}")
    sys.exit(f"gds grid: {len(faults)} vertices, labels or placements off the {1000 * args.grid:g} nm grid; "
             f"first: {where} in cell {cell.name} at ({place.x * layout.dbu:.3f}, {place.y * layout.dbu:.3f}) um")

print(f"gds grid: every shape, label and placement outside the kit's cells is on the "
      f"{1000 * args.grid:g} nm grid ({len(kit)} kit cells not looked into)")
