import sys

import klayout.db as db

LAYERS = [
    ("Activ", 1, 0),
    ("GatPoly", 5, 0),
    ("Metal1", 8, 0),
    ("Metal2", 10, 0),
    ("Metal3", 30, 0),
    ("Metal4", 50, 0),
    ("Metal5", 67, 0),
    ("TopMetal1", 126, 0),
    ("TopMetal2", 134, 0),
]

if len(sys.argv) != 3:
    sys.exit("usage: layer_density.py GDS REPORT")
gds, report = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"{gds} has no top cell")
outline = top.dbbox()
die_area = outline.width() * outline.height()
if die_area <= 0:
    sys.exit(f"{gds} has an empty outline")

# DENSITY
# Each layer is merged over the whole hierarchy, so overlapping shapes count once.
lines = [f"{'layer':10s} {'area_um2':>12s} {'density':>8s}", f"die {outline.width():.2f} x {outline.height():.2f} um"]
for name, number, datatype in LAYERS:
    index = layout.find_layer(number, datatype)
    if index is None:
        area = 0.0
    else:
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        area = region.area() * layout.dbu * layout.dbu
    lines.append(f"{name:10s} {area:12.0f} {100 * area / die_area:7.2f}%")
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
