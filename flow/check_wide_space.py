# ----------------------------------------------------------------------
# check_wide_space.py    Space beside wide TopMetal2 lines
# ----------------------------------------------------------------------
# klayout -b -r flow/check_wide_space.py -rd input=GDS -rd layer=L/D
#     -rd width=UM -rd space=UM -rd run=UM

import os
import sys

import klayout.db as db


def fail(message):
    print(f"Wide space: FAIL {message}")
    sys.exit(1)


source = globals().get("input")
settings = {name: globals().get(name) for name in ("layer", "width", "space", "run")}
if not source or None in settings.values():
    fail("usage: klayout -b -r check_wide_space.py -rd input=GDS -rd layer=L/D -rd width=UM -rd space=UM -rd run=UM")
if not os.path.isfile(source):
    fail(f"{source} not found")
try:
    layer_number, datatype = (int(field) for field in settings["layer"].split("/"))
    width, space, run = (float(settings[name]) for name in ("width", "space", "run"))
except ValueError:
    fail(f"unreadable settings {settings}")

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells")
top = tops[0]
index = layout.find_layer(layer_number, datatype)
if index is None:
    fail(f"{source} has no layer {layer_number}/{datatype}")

dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail(f"layer {layer_number}/{datatype} is empty")

# ======================================================================
# Wide parts and close pairs
# ======================================================================

# A part is wide where it survives shrinking by half the width; growing
# it back gives its outline, which lies on the metal's own edges.
half = round(width / 2 / dbu)
wide = metal.sized(-half).sized(half)
wide_edges = wide.edges()

# Every facing pair closer than the space whose projection is longer
# than the run. The kit states the run as "more than", so the bound
# is one grid step over it.
limit = round(space / dbu)
least_run = round(run / dbu) + 1
pairs = metal.space_check(limit, False, db.Metrics.Euclidian, None, least_run, None)


def projection(segment, onto):
    # Length of the part of segment that projects onto the edge onto
    dx = onto.p2.x - onto.p1.x
    dy = onto.p2.y - onto.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    start = ((segment.p1.x - onto.p1.x) * dx + (segment.p1.y - onto.p1.y) * dy) / length
    end = ((segment.p2.x - onto.p1.x) * dx + (segment.p2.y - onto.p1.y) * dy) / length
    low, high = min(start, end), max(start, end)
    return max(0.0, min(high, length) - max(low, 0.0))


# ======================================================================
# Pairs with a wide side
# ======================================================================

# A pair counts where the part of one of its edges that lies on a wide
# outline runs beside the other edge for more than the run.
markers = []
for pair in pairs.each():
    for own, other in ((pair.first, pair.second), (pair.second, pair.first)):
        beside = max((projection(piece, other) for piece in (db.Edges(own) & wide_edges).each()), default=0.0)
        if beside >= least_run:
            markers.append((pair, beside, pair.distance()))
            break

print(f"Wide space: layer {layer_number}/{datatype}, {metal.count()} polygons, {wide.count()} wide parts, "
      f"{pairs.count()} pairs under {space:.2f} um with a projection over {run:.2f} um")
for pair, beside, distance in markers:
    box = pair.bbox()
    print(f"Wide space: {distance * dbu:.2f} um over {beside * dbu:.2f} um, box ({box.left * dbu:.2f}, "
          f"{box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
if markers:
    fail(f"{len(markers)} pairs closer than {space:.2f} um beside a line wider than {width:.2f} um")
print(f"Wide space: PASS, no line wider than {width:.2f} um has a neighbour within {space:.2f} um "
      f"over more than {run:.2f} um")
