# ----------------------------------------------------------------------
# check_keepout.py    No shape of any layer in the keep-out corner
# ----------------------------------------------------------------------
# klayout -b -r flow/check_keepout.py -rd input=GDS -rd keepout=BOX_FILE

import os
import sys

import klayout.db as db


def fail(message):
    print(f"Keep-out: FAIL {message}")
    sys.exit(1)


source = globals().get("input")
box_file = globals().get("keepout")
if not source or not box_file:
    fail("usage: klayout -b -r check_keepout.py -rd input=GDS -rd keepout=BOX_FILE")
for path in (source, box_file):
    if not os.path.isfile(path):
        fail(f"{path} not found")

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells")
top = tops[0]

with open(box_file) as text:
    corner = [float(value) for value in text.read().split()]
if len(corner) != 4 or corner[2] <= corner[0] or corner[3] <= corner[1]:
    fail(f"{box_file} does not hold one box")
box = db.DBox(*corner).to_itype(layout.dbu)
area = db.Region(box)

# ======================================================================
# Shapes by layer
# ======================================================================

# A shape counts when it overlaps the corner's inside; one that only
# touches its edge from outside does not. Texts count where they stand.
# The die outline (prBoundary) and the seal ring's outline are markers
# that frame the whole die, not drawn material, so they are only listed.
outlines = {(189, 4), (39, 4)}
inside = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in outlines:
        print(f"Keep-out: layer {info.layer}/{info.datatype} is a die outline marker, not counted")
        continue
    polygons = db.Region(top.begin_shapes_rec_overlapping(index, box))
    count = (polygons & area).count()
    shapes = top.begin_shapes_rec_overlapping(index, box)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            point = shapes.trans() * shape.text.trans.disp
            if box.enlarged(-1, -1).contains(point):
                count += 1
        shapes.next()
    if count:
        inside[f"{info.layer}/{info.datatype}"] = count

print(f"Keep-out: box ({corner[0]:.2f}, {corner[1]:.2f}) to ({corner[2]:.2f}, {corner[3]:.2f}) um, "
      f"{len(layout.layer_indexes())} layers read")
for name, count in sorted(inside.items()):
    print(f"Keep-out: layer {name}: {count} shapes inside")
if inside:
    fail(f"{sum(inside.values())} shapes on {len(inside)} layers inside the corner")
print("Keep-out: PASS, no shape inside the corner")
