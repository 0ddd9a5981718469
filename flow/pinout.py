#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pinout.py    Pad and die tables from the final DEF
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

from rst_table import list_table


def fail(message):
    sys.exit(f"pinout: {message}")


parser = argparse.ArgumentParser(description="Pad and die tables of a final DEF")
parser.add_argument("def_file")
parser.add_argument("keepout_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--pinout", required=True, help="pad table to write (.rst)")
parser.add_argument("--die", required=True, help="die table to write (.rst)")
parser.add_argument("--run", default="", help="layout run that made the DEF")
args = parser.parse_args()

# ======================================================================
# Cell sizes
# ======================================================================

sizes = {}
for lef_file in args.lef_files:
    try:
        text = open(lef_file).read()
    except OSError as error:
        fail(f"{lef_file}: {error.strerror}")
    for name, body in re.findall(r"^\s*(?:MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^\s*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# ======================================================================
# DEF
# ======================================================================

try:
    with open(args.def_file, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()[:12]
    lines = open(args.def_file).read().splitlines()
except OSError as error:
    fail(f"{args.def_file}: {error.strerror}")

units = None
die = None
rows = []
components = {}
port_nets = {}
supply_bonds = {}
section = None
connections = []
component_pattern = re.compile(r"^\s*- (u_(?:pad|bond)_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
row_pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)")

for line in lines:
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        if len(numbers) == 4:
            die = numbers
    elif line.startswith("ROW "):
        match = row_pattern.match(line)
        if match:
            rows.append([int(value) for value in match.group(1, 2, 4, 5, 6, 7)])
    elif re.match(r"^(COMPONENTS|SPECIALNETS|NETS) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and ("u_pad_" in line or "u_bond_" in line):
        match = component_pattern.match(line)
        if match:
            name, cell, x, y, orient = match.groups()
            components[name] = (cell, int(x), int(y), orient)
    elif section in ("SPECIALNETS", "NETS") and (line.startswith("    - ") or connections):
        if line.startswith("    - "):
            connections = [line]
        else:
            connections.append(line)
        if "+" not in line and not line.rstrip().endswith(";"):
            continue
        text = " ".join(connections).split("+")[0]
        connections = []
        if "( PIN " not in text:
            continue
        net = text.split()[1]
        pad = re.search(r"\( (u_pad_\S+) pad \)", text)
        if pad:
            port_nets[pad.group(1)] = net
        else:
            for bond in re.findall(r"\( (u_bond_\S+) pad \)", text):
                supply_bonds[bond] = net

if units is None or die is None:
    fail(f"{args.def_file}: no UNITS or DIEAREA line")
if not rows:
    fail(f"{args.def_file}: no rows")

try:
    keepout = [float(value) for value in open(args.keepout_file).read().split()]
except (OSError, ValueError) as error:
    fail(f"{args.keepout_file}: {error}")
if len(keepout) != 4:
    fail(f"{args.keepout_file}: expected x0 y0 x1 y1, found {len(keepout)} numbers")


def centre(name):
    cell, x, y, orient = components[name]
    if cell not in sizes:
        fail(f"no LEF size for {cell}")
    width, height = sizes[cell]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# ======================================================================
# Pads
# ======================================================================

die_box = [value / units for value in die]
kinds = {
    "sg13g2_IOPadIn":         ("in",     "CMOS input"),
    "sg13g2_IOPadOut16mA":    ("out",    "push-pull, 16 mA"),
    "sg13g2_IOPadTriOut16mA": ("out",    "three-state, 16 mA"),
    "sg13g2_IOPadVdd":        ("supply", "core supply"),
    "sg13g2_IOPadVss":        ("supply", "core ground"),
    "sg13g2_IOPadIOVdd":      ("supply", "pad ring supply"),
    "sg13g2_IOPadIOVss":      ("supply", "pad ring ground"),
}

pads = []
for name, (cell, x, y, orient) in components.items():
    if not name.startswith("u_pad_"):
        continue
    if cell not in kinds:
        fail(f"{name}: unknown pad cell {cell}")
    bond = "u_bond_" + name[len("u_pad_"):]
    if bond not in components:
        fail(f"{name} has no bond pad {bond}")
    direction, kind = kinds[cell]
    if direction == "supply":
        if bond not in supply_bonds:
            fail(f"{bond} is on no supply net")
        port = supply_bonds[bond]
        supply = port
    else:
        if name not in port_nets:
            fail(f"{name} is on no port net")
        port = port_nets[name]
        supply = "IOVDD, IOVSS"
    pad_x, pad_y = centre(name)
    bond_x, bond_y = centre(bond)
    distances = {
        "west":  pad_x - die_box[0],
        "east":  die_box[2] - pad_x,
        "south": pad_y - die_box[1],
        "north": die_box[3] - pad_y,
    }
    side = min(distances, key=distances.get)
    along = bond_x if side in ("south", "north") else bond_y
    pads.append(dict(side=side, along=along, port=port, instance=name, cell=cell, direction=direction,
                     kind=kind, supply=supply, x=bond_x, y=bond_y))

signal_count = sum(1 for pad in pads if pad["direction"] != "supply")
supply_count = len(pads) - signal_count
if len(pads) != 64 or supply_count != 20:
    fail(f"found {len(pads)} pads with {supply_count} supply pads, expected 64 with 20")

side_order = ["south", "east", "north", "west"]
pads.sort(key=lambda pad: (side_order.index(pad["side"]), pad["along"]))

# ======================================================================
# Die, core and keep-out
# ======================================================================

core = [
    min(row[0] for row in rows) / units,
    min(row[1] for row in rows) / units,
    max(row[0] + row[2] * row[4] for row in rows) / units,
    max(row[1] for row in rows) / units,
]
if "CoreSite" not in sizes:
    fail("no LEF size for the row site CoreSite")
core[3] += sizes["CoreSite"][1]
core = [min(core[0], keepout[0]), min(core[1], keepout[1]), max(core[2], keepout[2]), max(core[3], keepout[3])]

# ======================================================================
# Tables
# ======================================================================

run = f"layout run {args.run}" if args.run else "an unnumbered layout run"
source = f"{args.def_file} ({run}, SHA-256 {digest})"


def header(file_name, title):
    return [
        ".. " + "-" * 70,
        f".. {file_name}    {title}",
        ".. " + "-" * 70,
        f".. Written by flow/pinout.py from {source}.",
        ".. Regenerated by make handoff-docs; edits are lost.",
        "",
    ]


pinout = header(os.path.basename(args.pinout), "Pads of the final layout")
pinout.append(f"flow/pinout.py reads the pad places from {source}.")
pinout.append("")
body = []
count = {}
for pad in pads:
    count[pad["side"]] = count.get(pad["side"], 0) + 1
    body.append([pad["side"], count[pad["side"]], pad["port"], pad["instance"], f"{pad['x']:.2f}", f"{pad['y']:.2f}",
                 pad["cell"], pad["direction"], pad["kind"], pad["supply"]])
pinout += list_table("Pads by side (south and north west to east, east and west south to north)",
                     [7, 4, 12, 18, 8, 8, 20, 6, 14, 11],
                     ["Side", "No.", "Port", "Instance", "x (um)", "y (um)", "Pad cell", "Dir", "Type", "Supply"], body)

rails = {}
for pad in pads:
    if pad["direction"] == "supply":
        rails.setdefault(pad["port"], []).append(pad)
pinout.append("The supply pads of each rail are listed below.")
pinout.append("")
body = []
for rail in ("VDD", "VSS", "IOVDD", "IOVSS"):
    members = rails.get(rail, [])
    sides = [side for side in side_order if any(pad["side"] == side for pad in members)]
    by_side = ", ".join(f"{sum(1 for pad in members if pad['side'] == side)} {side}" for side in sides)
    body.append([rail, len(members), by_side, members[0]["cell"] if members else "-"])
pinout += list_table("Supply pads by rail", [10, 8, 40, 20], ["Rail", "Pads", "Sides", "Pad cell"], body)

die_table = header(os.path.basename(args.die), "Die, core and keep-out corner")
die_table.append(f"flow/pinout.py reads the outlines from {source} and {args.keepout_file}.")
die_table.append("")
body = [
    ["Die", f"{die_box[0]:.2f}", f"{die_box[1]:.2f}", f"{die_box[2]:.2f}", f"{die_box[3]:.2f}",
     f"{die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f}"],
    ["Core", f"{core[0]:.2f}", f"{core[1]:.2f}", f"{core[2]:.2f}", f"{core[3]:.2f}",
     f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}"],
    ["Keep-out corner", f"{keepout[0]:.2f}", f"{keepout[1]:.2f}", f"{keepout[2]:.2f}", f"{keepout[3]:.2f}",
     f"{keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f}"],
]
die_table += list_table("Outlines in die coordinates", [20, 12, 12, 12, 12, 22],
                        ["Area", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)", "Size (um)"], body)

for path, text in ((args.pinout, pinout), (args.die, die_table)):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(text))
print(f"pinout: {len(pads)} pads ({signal_count} signal, {supply_count} supply) from {args.def_file}")
