# ----------------------------------------------------------------------
# gds_contents.py    Top cell, seal ring and fill of a delivered GDS
# ----------------------------------------------------------------------
# klayout -b -r flow/gds_contents.py -rd input=CHIP.gds

import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds_contents: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


source = globals().get("input")
if not source or not os.path.isfile(source):
    fail(f"no GDS file: {source}")

layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    fail(f"{source}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source}: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
box = top.dbbox()
print(f"Top cell:  {top.name}, {box.width():.2f} x {box.height():.2f} um")

# ======================================================================
# Seal ring
# ======================================================================

seal = layout.cell("sealring")
if seal is None or seal.cell_index() not in top.called_cells():
    fail(f"{source}: no seal ring placed in {top.name}")
print(f"Seal ring: cell sealring, {seal.dbbox().width():.2f} x {seal.dbbox().height():.2f} um")

# ======================================================================
# Fill
# ======================================================================

# Fill shapes of the kit are drawn on datatype 22
fill_layers = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
               ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
empty = []
for name, number in fill_layers:
    index = layout.find_layer(number, 22)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"Fill:      {name:<10} {count:>8} shapes")
    if count == 0:
        empty.append(name)
if empty:
    fail(f"{source}: no fill on {', '.join(empty)}")
