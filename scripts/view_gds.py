import argparse
import json

import klayout.db as db

parser = argparse.ArgumentParser(description="Summarize a block's GDS against its outline and abstract.")
parser.add_argument("gds")
parser.add_argument("--regions", required=True, help="JSON: die polygon, notch boxes, free boxes by GDS layer")
parser.add_argument("--report", required=True)
args = parser.parse_args()

with open(args.regions) as file:
    regions = json.load(file)

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
top = tops[0]
to_dbu = layout.dbu


def region_of(boxes):
    return db.Region([db.DBox(*box).to_itype(to_dbu) for box in boxes])


report = {
    "top_cells": [cell.name for cell in tops],
    "bbox": [top.dbbox().left, top.dbbox().bottom, top.dbbox().right, top.dbbox().top],
    "dbu": to_dbu,
    "empty_cells": {},
    "die_area": [],
    "notch_shapes": {},
    "free_shapes": {},
}

# register files and other cells without layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        count = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        report["empty_cells"][cell.name] = count

# die area layer
die_layer = layout.find_layer(235, 0)
if die_layer is not None:
    for shape in top.shapes(die_layer).each():
        report["die_area"].append([[point.x, point.y] for point in shape.dpolygon.each_point_hull()])

# shapes inside the notch, on every layer, and inside the abstract's free areas
notch = region_of(regions["notch"])
free = {int(number): region_of(boxes) for number, boxes in regions["free"].items()}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == 235:
        continue
    shapes = db.Region(top.begin_shapes_rec(index))
    inside = shapes & notch
    if not inside.is_empty():
        report["notch_shapes"][str(info)] = inside.count()
    if info.layer in free:
        inside = shapes & free[info.layer]
        if not inside.is_empty():
            report["free_shapes"][str(info)] = inside.count()

with open(args.report, "w") as file:
    json.dump(report, file, indent=1)
