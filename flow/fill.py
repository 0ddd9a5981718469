# ----------------------------------------------------------------------
# fill.py    Activ, GatPoly and metal density fill of the GDS
# ----------------------------------------------------------------------

import os
import sys
import time

import klayout.db as db

start = time.time()


def log(message):
    print(f"fill: [{time.time() - start:5.0f} s] {message}", flush=True)


def fail(message):
    print(f"fill: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# ======================================================================
# Settings
# ======================================================================

source = globals().get("input")
target = globals().get("output")
def_file = globals().get("def")
keepout_file = globals().get("keepout")
top_name = globals().get("top", "mirabelle_dfe")
threads = int(globals().get("threads", 4))

if not source or not target or not def_file or not keepout_file:
    fail("usage: klayout -b -r fill.py -rd input=IN.gds -rd output=OUT.gds -rd def=FINAL.def "
         "-rd keepout=KEEPOUT.box [-rd threads=N]")
for path in (source, def_file, keepout_file):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# Fill spacings of the kit (um)
feol_space   = 1.5     # AFil.i, the widest of AFil and GFil
metal_space  = 0.42    # MFil.b, MFil.c
trans_space  = 1.0     # MFil.d
gatpoly_gap  = 0.8     # GFil.c

# Fill tiles from large to small (um): Activ square, GatPoly bar, pitch.
# Each bar crosses its square like a gate, 0.3 um past its ends and
# 0.3 um inside its sides, so the 0.18 um end cap of GFil.j holds
# however the check reads the overlap.
feol_tiles = [
    (4.4, (5.0, 3.8), (5.8, 5.8)),
    (2.0, (2.6, 1.4), (3.4, 2.8)),
]

# Metal boxes from large to small (um): width, height, pitch in x and y.
# Metal2 and Metal4 run upright, so their gaps take upright bars, and
# Metal3 runs across, so its gaps take flat ones. Metal2 to Metal4 stand
# at the kit's least filler space (0.42 um).
metal_tiles = {
    "Metal1": [(4.6, 4.6, 5.2, 5.2), (2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)],
    "Metal2": [(4.6, 4.6, 5.02, 5.02), (1.0, 4.6, 1.42, 5.02), (2.0, 2.0, 2.42, 2.42),
               (1.0, 2.0, 1.42, 2.42), (1.0, 1.0, 1.42, 1.42)],
    "Metal3": [(4.6, 4.6, 5.02, 5.02), (4.6, 1.0, 5.02, 1.42), (2.0, 2.0, 2.42, 2.42),
               (2.0, 1.0, 2.42, 1.42), (1.0, 1.0, 1.42, 1.42)],
}
metal_tiles["Metal4"] = metal_tiles["Metal2"]
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}

# ======================================================================
# Layout and layers
# ======================================================================

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    fail(f"top cell {top_name} not found in {source}")
dbu = layout.dbu
log(f"read {source}, top cell {top_name}")


def units(value):
    return int(round(value / dbu))


def layer(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None or top.bbox(index).empty():
        return None
    return index


def flat(number, datatype):
    index = layer(number, datatype)
    return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()


# Layers the fill needs
for name, spec in (("Activ", (1, 0)), ("GatPoly", (5, 0)), ("Metal1", (8, 0)),
                   ("Metal2", (10, 0)), ("EdgeSeal", (39, 0))):
    if layer(*spec) is None:
        fail(f"layer {name} ({spec[0]}/{spec[1]}) has no shapes in {top_name}")

# The layout flow draws no Activ or GatPoly fill, so either one here
# means the GDS was filled before
for name, spec in (("Activ", (1, 22)), ("GatPoly", (5, 22))):
    if layer(*spec) is not None:
        fail(f"{source} already holds {name} fill ({spec[0]}/{spec[1]})")

# Device layers kept clear of Activ and GatPoly fill
feol_layers = [layer(*spec) for spec in ((1, 0), (1, 20), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23),
                                         (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                                         (31, 0), (32, 0), (44, 0), (46, 21))]
feol_layers = [index for index in feol_layers if index is not None]
pad_layers = [index for index in (layer(9, 0), layer(41, 0)) if index is not None]
seal_layer = layer(39, 0)
boundary_layer = layer(189, 4)

# ======================================================================
# Row height from the DEF, keep-out from the layout's box file
# ======================================================================

def_units = None
rows = []
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("ROW "):
            fields = line.split()
            rows.append((int(fields[3]), int(fields[4])))
        elif line.startswith("END BLOCKAGES") or line.startswith("NETS"):
            break
if def_units is None or not rows:
    fail(f"no units or no rows in {def_file}")


def from_def(value):
    return int(round(value / def_units / dbu))


row_ys = sorted({y for _, y in rows})
row_height = from_def(min(b - a for a, b in zip(row_ys, row_ys[1:])))

with open(keepout_file) as text:
    corner = [float(value) for value in text.read().split()]
if len(corner) != 4:
    fail(f"{keepout_file} does not hold one box")
keepout = db.Region(db.Box(*(int(round(value / dbu)) for value in corner)))
log(f"keep-out {keepout.bbox().to_dtype(dbu)}, row height {row_height * dbu:.2f} um")

# ======================================================================
# Outlines
# ======================================================================

# The seal ring cell spans the die, so its own shapes stand for it. Row
# cells are the standard cells, one or two rows high. The other cells
# with devices or a pad opening are blocks (macros, pad row, bond pads).
kinds = {}
feol_outlines = db.Region()
block_boxes = {}
for instance in top.each_inst():
    index = instance.cell_index
    if index not in kinds:
        cell = layout.cell(index)
        if not cell.bbox(seal_layer).empty():
            kinds[index] = "seal"
        elif any(not cell.bbox(other).empty() for other in feol_layers + pad_layers):
            height = cell.bbox(boundary_layer).height() if boundary_layer is not None else 0
            kinds[index] = "row" if height in (row_height, 2 * row_height) else "block"
        else:
            kinds[index] = "wiring"
    if kinds[index] in ("row", "block"):
        feol_outlines.insert(instance.bbox())
    if kinds[index] == "block":
        block_boxes.setdefault(index, []).append(instance.bbox())
feol_outlines.merge()
log(f"{len(block_boxes)} block cells, {sum(map(len, block_boxes.values()))} placed")

seal = db.Region(top.begin_shapes_rec(seal_layer))
seal.merge()
inner = seal.holes()
if inner.is_empty():
    fail("the seal ring (EdgeSeal 39/0) has no inner edge")

# Chip area as the density rules take it
chip_box = None
for spec in ((189, 0), (39, 4)):
    index = layer(*spec)
    if index is not None:
        chip_box = top.bbox(index)
        break
if chip_box is None:
    chip_box = top.bbox()
chip_area = chip_box.area() * dbu * dbu

# ======================================================================
# Free areas
# ======================================================================

# Device shapes outside the outlines: the seal ring and the top cell
placed = [index for index, kind in kinds.items() if kind in ("row", "block")]
loose = db.Region()
for index in feol_layers:
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(placed)
    loose += db.Region(shapes)

feol_free = inner - (feol_outlines + loose + keepout).sized(units(feol_space))
log(f"Activ and GatPoly free area {feol_free.area() * dbu * dbu:.0f} um2")

# Metal fill keeps out of the bond pads and of the blocks that draw its
# layer, and fills over the others (I/O fillers and corners on Metal2)
# at the rule spacing. The processor reads its input regions in place,
# so they must outlive it.
no_fill = flat(160, 0)
trans = flat(26, 0)

metal_blocks = {}
block_cells = {}
for name, number in metal_layers.items():
    own = [index for index in (layer(number, 0), layer(number, 2)) if index is not None] + pad_layers
    block_cells[name] = [cell for cell in block_boxes
                         if any(not layout.cell(cell).bbox(index).empty() for index in own)]
    region = db.Region()
    for cell in block_cells[name]:
        for box in block_boxes[cell]:
            region.insert(box)
    metal_blocks[name] = region.sized(units(metal_space)) + keepout.sized(units(feol_space))

metal_free = {}
processor = db.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.frame = chip_box.to_dtype(dbu)
processor.tile_size(200, 200)
processor.tile_border(2, 2)
processor.input("inner", inner)
processor.input("no_fill", no_fill)
processor.input("trans", trans)
processor.var("space", units(metal_space))
processor.var("trans_space", units(trans_space))
for name, number in metal_layers.items():
    drawn = []
    for datatype in (0, 2, 22, 23, 24):
        index = layer(number, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(block_cells[name])
            processor.input(f"{name}_{datatype}", shapes)
            drawn.append(f"{name}_{datatype}")
    processor.input(f"{name}_blocks", metal_blocks[name])
    metal_free[name] = db.Region()
    processor.output(f"{name}_free", metal_free[name])
    processor.queue(f"_output({name}_free, (_tile & inner) - ({' + '.join(drawn)}).sized(space)"
                    f" - trans.sized(trans_space) - no_fill - {name}_blocks)")
processor.execute("free metal areas")
for name, region in metal_free.items():
    region.merge()
    log(f"{name} free area {region.area() * dbu * dbu:.0f} um2")

# ======================================================================
# Fill
# ======================================================================

# The sign-off compares the cells of the GDS with the database, so the
# fill patterns stay in a scratch layout and only their boxes go into
# the top cell.
scratch = db.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("fill")


# Every pass keeps one lattice over the die rather than shifting it for
# each free area, so its boxes stand a full pitch apart even where two
# free areas meet at a corner.
def fill(region, shapes, pitch, margin, origin=(0.0, 0.0)):
    cell = scratch.create_cell(f"tile{scratch.cells()}")
    for number, box in shapes:
        cell.shapes(scratch.layer(number, 22)).insert(box)
    footprint = cell.bbox()
    remaining = db.Region()
    unfilled = db.Region()
    scratch_top.fill_region(region, cell.cell_index(), footprint,
                            db.Vector(units(pitch[0]), 0), db.Vector(0, units(pitch[1])),
                            db.Point(units(origin[0]), units(origin[1])), remaining,
                            db.Vector(units(margin), units(margin)), unfilled)
    return remaining + unfilled


def centred(width, height):
    return db.Box(-units(width / 2), -units(height / 2), units(width / 2), units(height / 2))


region = feol_free
for side, bar, pitch in feol_tiles:
    region = fill(region, [(1, centred(side, side)), (5, centred(*bar))], pitch, gatpoly_gap)
for name, number in metal_layers.items():
    region = metal_free[name]
    for width, height, pitch_x, pitch_y in metal_tiles[name]:
        region = fill(region, [(number, centred(width, height))], (pitch_x, pitch_y), metal_space)

    # Among the routes of Metal2 and Metal3 much of what is left is wide
    # enough for a box but off the lattice. The small boxes go once more
    # on a lattice shifted by half a pitch. What is left excludes the
    # earlier boxes with their spacing, so the passes cannot clash.
    # Without this pass the density window from (400, 400) um, which
    # holds a fifth of the keep-out corner, was 0.16 and 0.35 points
    # short of 25% (layout run 29).
    # Layout run 31 left Metal2 and Metal4 0.07 and 1.41 points short
    # there, so Metal4 is filled here too and the small boxes take two
    # more lattices, shifted by half a pitch along one axis each.
    if name in ("Metal2", "Metal3", "Metal4"):
        for shift_x, shift_y in ((0.5, 0.5), (0.5, 0.0), (0.0, 0.5)):
            for width, height, pitch_x, pitch_y in metal_tiles[name][-3:]:
                region = fill(region, [(number, centred(width, height))], (pitch_x, pitch_y), metal_space,
                              (pitch_x * shift_x, pitch_y * shift_y))
log("fill placed")

# ======================================================================
# Boxes into the top cell
# ======================================================================

summary = []
for name, number in (("Activ", 1), ("GatPoly", 5)) + tuple(metal_layers.items()):
    index = layout.layer(number, 22)
    shapes = top.shapes(index)
    count = 0
    area = 0
    scratch_index = scratch.find_layer(number, 22)
    iterator = scratch_top.begin_shapes_rec(scratch_index)
    while not iterator.at_end():
        box = iterator.shape().box.transformed(iterator.trans())
        shapes.insert(box)
        count += 1
        area += box.area()
        iterator.next()
    summary.append((name, number, count, area * dbu * dbu))

# ======================================================================
# Density after fill
# ======================================================================


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


counter = db.TilingProcessor()
counter.dbu = dbu
counter.threads = threads
counter.frame = chip_box.to_dtype(dbu)
counter.tile_size(400, 400)
sums = {}
for name, number, count, area in summary:
    parts = []
    for datatype in (0, 20, 22) if name == "Activ" else (0, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            counter.input(f"{name}_{datatype}", top.begin_shapes_rec(index))
            parts.append(f"{name}_{datatype}")
    sums[name] = AreaSum()
    counter.output(f"{name}_area", sums[name])
    counter.queue(f"_output({name}_area, (_tile & ({' + '.join(parts)})).area)")
counter.execute("layer areas")

# Fill keeps clear of its own layer, so the drawn area adds up exactly
for name, number, count, area in summary:
    after = 100 * sums[name].total * dbu * dbu / chip_area
    before = after - 100 * area / chip_area
    log(f"{name:<8} {number:>3}/22  {count:>7} boxes  {area:>8.0f} um2  global {before:5.2f}% to {after:5.2f}%")

layout.write(target)
log(f"wrote {target}")
