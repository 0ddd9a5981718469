#!/usr/bin/env python3
# ----------------------------------------------------------------------
# density_map.py    Placed cell density drawn over the macros
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

from png import Picture

if len(sys.argv) != 3:
    sys.exit("usage: density_map.py PLACED_DEF OUT_PNG")
def_file, out_file = sys.argv[1:]
pixels = 600
bin_size = 40.0

# Cell and macro sizes
sizes = {}
lefs = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
lefs += glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
for lef in lefs:
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))
if not any(name.startswith("sg13g2_") for name in sizes) or not any(name.startswith("RM_") for name in sizes):
    sys.exit("density_map: no cell or macro sizes read from the LEFs")

# Die, rows and placed instances
text = open(def_file).read()
if not re.search(r"UNITS DISTANCE MICRONS (\d+)", text):
    sys.exit("density_map: " + def_file + " is no DEF")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
columns = int((die[2] - die[0]) / bin_size) + 1
row_area = [[0.0] * columns for _ in range(columns)]
cell_area = [[0.0] * columns for _ in range(columns)]

for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
    x0, y0 = int(x) / units, int(y) / units
    width = int(count) * int(step) / units
    row = int((y0 - die[1]) / bin_size)
    for column in range(int((x0 - die[0]) / bin_size), int((x0 + width - die[0]) / bin_size) + 1):
        left = max(x0, die[0] + column * bin_size)
        right = min(x0 + width, die[0] + (column + 1) * bin_size)
        if right > left:
            row_area[row][column] += (right - left) * 3.78

macros = []
placed = 0
for name, master, x, y, orient in re.findall(
        r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    if master.startswith("RM_"):
        macros.append((x0, y0, x0 + width, y0 + height))
        continue
    placed += 1
    cell_area[int((y0 + height / 2 - die[1]) / bin_size)][int((x0 + width / 2 - die[0]) / bin_size)] += width * height
if placed == 0:
    sys.exit("density_map: no placed standard cell in " + def_file)


def shade(ratio):
    ratio = min(ratio, 1.0)
    if ratio < 0.5:
        return (4, 4 + int(200 * ratio), 16 + int(400 * ratio))
    if ratio < 0.8:
        return (int(850 * (ratio - 0.5)), 200, 0)
    return (255, int(200 - 1000 * (ratio - 0.8)), 0)


# Density of each bin over its row area
picture = Picture(pixels, die)
histogram = [0] * 11
for row in range(columns):
    for column in range(columns):
        if row_area[row][column] > 0.25 * bin_size * bin_size:
            ratio = cell_area[row][column] / row_area[row][column]
            histogram[min(int(ratio * 10), 10)] += 1
            box = (die[0] + column * bin_size, die[1] + row * bin_size,
                   die[0] + (column + 1) * bin_size, die[1] + (row + 1) * bin_size)
            picture.fill(box, shade(ratio))
picture.fill(die, (60, 60, 60), outline=True)
for box in macros:
    picture.fill(box, (40, 40, 70))
    picture.fill(box, (110, 110, 150), outline=True)
picture.write(out_file)

total = sum(histogram)
print("density_map: %d cells, %d bins of %.0f um" % (placed, total, bin_size))
for tenth, count in enumerate(histogram):
    print("  %3d%% to %3d%%  %5d bins  %5.1f%%" % (10 * tenth, 10 * tenth + 10, count, 100.0 * count / total))
