#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_limits.py    Board load limits on a timing view's outputs
# ----------------------------------------------------------------------

import argparse
import re
import sys

LOAD = "total_output_net_capacitance"


def fail(message):
    print(f"liberty_limits: {message}")
    sys.exit(1)


def load_unit(lines, path):
    for line in lines:
        match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
        if match:
            scale = {"pf": 1.0, "ff": 1e-3}.get(match.group(2).lower())
            if scale is None:
                fail(f"{path}: unknown capacitance unit {match.group(2)}")
            return float(match.group(1)) * scale
    fail(f"{path}: no capacitive_load_unit")


def numbers(line):
    text = line.split("(", 1)[1].rsplit(")", 1)[0].replace('"', "")
    return [float(value) for value in text.split(",") if value.strip()]


# ======================================================================
# Pad pin range
# ======================================================================

# For each cell, the pad pin's own capacitance and the largest load of
# its delay and transition tables, in pF
def pad_pins(path):
    lines = open(path).read().splitlines()
    unit = load_unit(lines, path)
    templates = {}
    pins = {}
    template = None
    cell = None
    in_pad = False
    table_axes = None
    depth = 0
    pad_depth = 0

    for line in lines:
        text = line.strip()
        match = re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", text)
        if match:
            template = match.group(1)
            templates[template] = {}
        match = re.match(r"(variable_[12])\s*:\s*(\w+)", text)
        if match and template is not None and cell is None:
            templates[template][match.group(1)] = match.group(2)
        match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if match:
            cell = match.group(1)
            template = None
        match = re.match(r"pin\s*\(\s*\"?pad\"?\s*\)", text)
        if match and cell is not None:
            in_pad = True
            pad_depth = depth
            pins[cell] = {"capacitance": 0.0, "range": None}
        if in_pad:
            match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", text)
            if match:
                pins[cell]["capacitance"] = float(match.group(1)) * unit
            match = re.match(r"\w+\s*\(\s*(\w+)\s*\)\s*\{", text)
            if match and match.group(1) in templates:
                table_axes = templates[match.group(1)]
            for axis in ("index_1", "index_2"):
                if text.startswith(axis) and table_axes is not None:
                    variable = table_axes.get("variable_" + axis[-1])
                    if variable == LOAD:
                        largest = max(numbers(text)) * unit
                        known = pins[cell]["range"]
                        pins[cell]["range"] = largest if known is None else max(known, largest)
        depth += text.count("{") - text.count("}")
        if in_pad and depth <= pad_depth:
            in_pad = False
            table_axes = None
    return pins


# ======================================================================
# Timing view
# ======================================================================

parser = argparse.ArgumentParser(description="Board load limits on a timing view's outputs")
parser.add_argument("view", help="Liberty view, rewritten in place")
parser.add_argument("pads", help="pad cell Liberty of the view's corner")
parser.add_argument("map", help="lines of output port and pad cell")
args = parser.parse_args()

pins = pad_pins(args.pads)
ports = {}
for line in open(args.map):
    if line.strip():
        port, cell = line.split()
        if cell not in pins or pins[cell]["range"] is None:
            fail(f"{args.pads}: no load range for the pad pin of {cell}")
        ports[port] = (cell, pins[cell]["range"] - pins[cell]["capacitance"])
if not ports:
    fail(f"{args.map}: no output port")

lines = open(args.view).read().splitlines()
view_unit = load_unit(lines, args.view)
done = {}
port = None
for index, line in enumerate(lines):
    match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
    if match:
        port = match.group(1) if match.group(1) in ports else None
    match = re.match(r"(\s*)max_capacitance\s*:", line)
    if match and port is not None:
        if port in done:
            fail(f"{args.view}: {port} has two capacitance limits")
        limit = ports[port][1] / view_unit
        lines[index] = f"{match.group(1)}max_capacitance : {limit:.5f};"
        done[port] = limit

missing = sorted(set(ports) - set(done))
if missing:
    fail(f"{args.view}: no capacitance limit on {' '.join(missing)}")

with open(args.view, "w") as view:
    view.write("\n".join(lines) + "\n")

for port in sorted(done):
    cell, limit = ports[port]
    print(f"Limit {port}: {cell}, max_capacitance {limit:.3f} pF")
