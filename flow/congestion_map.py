#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py    Global route overflow drawn over the macros
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

from png import Picture

if len(sys.argv) != 5:
    sys.exit("usage: congestion_map.py CONGESTION_RPT ROUTE_GUIDE PLACED_DEF OUT_PNG")
report, guide_file, def_file, out_file = sys.argv[1:]
pixels = 600
gcell = 7.2

# Die and macros
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

sizes = {}
for lef in glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")):
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (RM_\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

# Upright demand of each gcell from the guides, over the tracks of Metal2
# and Metal4 less the capacity kept back among the cells
columns = int((die[2] - die[0]) / gcell) + 1
demand = [[0] * columns for _ in range(columns)]
for match in re.finditer(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) Metal[24]$", open(guide_file).read(), re.M):
    x0, y0, x1, y1 = (int(v) / units for v in match.groups())
    if y1 - y0 < 1.5 * gcell:
        continue
    column = int((x0 + x1) / 2 / gcell)
    for row in range(int(y0 / gcell), int(y1 / gcell)):
        demand[row][column] += 1
tracks = 2 * gcell / 0.48
rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
        re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
cell_area = (min(m[0] for m in macros), min(r[1] for r in rows) / units,
             max(r[0] + r[2] for r in rows) / units, max(r[1] for r in rows) / units + 3.78)


def kept(x, y):
    inside = cell_area[0] <= x <= cell_area[2] and cell_area[1] <= y <= cell_area[3]
    return (0.60 + 0.85) / 2 if inside else 1.0


def shade(ratio):
    ratio = min(ratio, 1.2)
    if ratio < 0.6:
        return (4, 4 + int(100 * ratio), 16 + int(200 * ratio))
    if ratio < 1.0:
        return (int(600 * (ratio - 0.6)), 160, 0)
    return (255, int(160 - 600 * (ratio - 1.0)), 0)


# Overflowed gcells
cells = re.findall(r"capacity:(\d+) usage:(\d+) congestion:\d+\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                   open(report).read())

picture = Picture(pixels, die)
fill = picture.fill


for row in range(columns):
    for column in range(columns):
        if demand[row][column]:
            ratio = demand[row][column] / (tracks * kept((column + 0.5) * gcell, (row + 0.5) * gcell))
            fill((column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell), shade(ratio))
fill(die, (60, 60, 60), outline=True)
for box in macros:
    fill(box, (40, 40, 70))
    fill(box, (110, 110, 150), outline=True)
for capacity, usage, *box in cells:
    excess = int(usage) - int(capacity)
    if excess <= 0:
        continue
    fill([float(v) for v in box], (255, 0, 255))

picture.write(out_file)
