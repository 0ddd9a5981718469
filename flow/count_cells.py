#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_cells.py    Standard cells of a netlist by unit
# ----------------------------------------------------------------------

import collections
import re
import sys

netlist = open(sys.argv[1]).read()
instances = re.findall(r"^\s+(\w+)\s+\\?(\S+)\s*\(", netlist, re.M)

units = collections.Counter()
kinds = collections.Counter()
for cell, name in instances:
    if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad"):
        continue
    match = re.match(r"u_core\.(u_[a-z]+(?:_[a-z]+)*?)(?:\d*)[./\[]", name)
    unit = match.group(1) if match else ("u_core" if name.startswith("u_core") else "top")
    if re.match(r"u_(ff|fb)bank$", unit) or unit in ("u_kstate", "u_kcov", "u_gff_ping", "u_gff_pong",
                                                       "u_gfb_ping", "u_gfb_pong"):
        unit = "memory wrappers"
    units[unit] += 1
    if re.match(r"sg13g2_s?dfr", cell):
        kinds["flops"] += 1
    elif re.match(r"sg13g2_(buf|inv)_", cell):
        kinds["buffers and inverters"] += 1
    elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        kinds["ties"] += 1

pads = sum(1 for cell, _ in instances if cell.startswith("sg13g2_IOPad"))
macros = sum(1 for cell, _ in instances if cell.startswith("RM_IHPSG13_"))
print(f"standard cells {sum(units.values())} ({', '.join(f'{k} {v}' for k, v in kinds.items())})")
print(f"pads {pads}, macros {macros}")
for unit, count in units.most_common():
    print(f"  {unit:18s} {count:6d}")
