#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_table.py    Power by class, unit and register group
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

from rst_table import list_table


def fail(message):
    sys.exit(f"power_table: {message}")


parser = argparse.ArgumentParser(description="Power of the final layout by class, unit and register group")
parser.add_argument("--run", required=True, help="sign-off run folder (power/instances.tsv, activity/activity.tcl, "
                                                 "report.json)")
parser.add_argument("--netlist", required=True, help="final Verilog netlist of the layout that the run checked")
parser.add_argument("--clocks", help="folder of the clock_report.tcl tables (slow.tsv, typ.tsv, fast.tsv)")
parser.add_argument("--layout", required=True, help="layout that the run checked, as it is named in the table")
parser.add_argument("--out", required=True, help="table to write (.rst)")
parser.add_argument("--groups", help="register groups of 8 or more ungated flip-flops (.tsv)")
parser.add_argument("--summary", help="key and value of the main figures (.tsv)")
args = parser.parse_args()

CLOCKS = [("core_clk", "u_pad_core_clk"), ("sym_clk", "u_pad_sym_clk"), ("tck", "u_pad_tck")]
CORNERS = ["slow", "typ", "fast"]
TOLERANCE = 0.005
GROUP_MINIMUM = 8
GROUP_ROWS = 40

CLASSES = ["macros", "pads", "clock gates", "flip-flops and latches", "clock tree", "hold buffers", "combinational"]
HOLD_CLASSES = ["macro input", "scan data", "flip-flop data", "other"]
FIGURE_CLASSES = {
    "power_mw":               CLASSES,
    "macro_power_mw":         ["macros"],
    "pad_power_mw":           ["pads"],
    "clock_power_mw":         ["clock tree", "clock gates"],
    "sequential_power_mw":    ["flip-flops and latches"],
    "combinational_power_mw": ["combinational", "hold buffers"],
}

# Cell kinds
MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
PHYSICAL = re.compile(r"^(sg13g2_(fill_\d+|decap_\d+|antennanp|Filler\d+|Corner)|bondpad_\w+)$")
KIT = re.compile(r"^(sg13g2_|RM_IHPSG13_|bondpad_)")

# Sequential cells of the kit and their clock pins; any other cell whose
# name looks sequential stops the script, so that a new flop kind is
# never counted as logic.
SEQUENTIAL = [
    (re.compile(r"^sg13g2_s?dfrbpq?_\d+$"), "CLK"),
    (re.compile(r"^sg13g2_sdfbbp_\d+$"),    "CLK"),
    (re.compile(r"^sg13g2_dlhr?q?_\d+$"),   "GATE"),
    (re.compile(r"^sg13g2_dllr?q?_\d+$"),   "GATE_N"),
]
SEQUENTIAL_LOOKING = re.compile(r"^sg13g2_s?d(f|l[lh])|dff|flop|latch|_reg", re.IGNORECASE)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
SCAN_PINS = {"SCD", "SCE"}
DATA_PINS = {"D", "RESET_B"}

WRAPPER = re.compile(r"^u_(ffbank\d+|fbbank\d+|gff_\w+|gfb_\w+|kstate|kcov)$")
NUMBERED = re.compile(r"^(.*?[A-Za-z_])\d+(_\d+)*$")
PAD_RING = re.compile(r"^(u_pad_|u_bond_|IO_FILL_|IO_CORNER_)")
NAME_KINDS = [
    (re.compile(r"^_\d+_$"),                                            "synthesized logic"),
    (re.compile(r"^clkbuf"),                                            "clock tree buffers"),
    (re.compile(r"^hold"),                                              "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew|fanout|max_|wire|split|eco_)"), "repair and ECO buffers"),
    (re.compile(r"^spare_"),                                            "spare cells"),
    (re.compile(r"^(ANTENNA|FILLER|TAP|PHY)"),                          "antenna and fill cells"),
]


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:12]


def readable(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    return path


def sequential_clock(cell):
    for pattern, pin in SEQUENTIAL:
        if pattern.match(cell):
            return pin
    return None


# ======================================================================
# Inputs
# ======================================================================

instances_path = readable(os.path.join(args.run, "power", "instances.tsv"))
activity_path = readable(os.path.join(args.run, "activity", "activity.tcl"))
report_path = readable(os.path.join(args.run, "report.json"))
netlist_path = readable(args.netlist)

# Power per instance
power = {}
with open(instances_path) as table:
    heading = table.readline().rstrip("\n").split("\t")
    if heading != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path}:1: unexpected heading {heading}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"{instances_path}:{number}: unreadable row {line.rstrip()!r}")
        if fields[0] in power:
            fail(f"{instances_path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], values[3])
if not power:
    fail(f"{instances_path}: no instance rows")

# Toggle rate per pin
activity = {}
entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(activity_path) as script:
    for number, line in enumerate(script, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = entry.match(line.rstrip("\n"))
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except (AttributeError, ValueError):
            fail(f"{activity_path}:{number}: unreadable line {line.rstrip()!r}")
if not activity:
    fail(f"{activity_path}: no activity lines")

# Figures of the sign-off run
try:
    with open(report_path) as report:
        figures = json.load(report).get("figures", {})
except (OSError, ValueError) as error:
    fail(f"{report_path}: {error}")
figures = {name: value for name, value in figures.items()
           if name.endswith("_mw") and isinstance(value, (int, float))}
if "power_mw" not in figures:
    fail(f"{report_path}: no figure power_mw")

# ======================================================================
# Netlist
# ======================================================================

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
with open(netlist_path) as source:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
tokens = token_pattern.findall(text)
position = 0


def take(expected=None):
    global position
    if position >= len(tokens):
        fail(f"{netlist_path}: ends early")
    token = tokens[position]
    if expected is not None and token != expected:
        fail(f"{netlist_path}: expected {expected!r} near {' '.join(tokens[max(0, position - 6):position + 4])}")
    position += 1
    return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def expression():
    """Nets of one connection, most significant bit first; a constant bit is None"""
    if tokens[position] == ")":
        return []
    token = take()
    if token == "{":
        nets = []
        while True:
            nets += expression()
            if take() == "}":
                return nets
    if re.match(r"\d", token):
        width = int(token.split("'")[0]) if "'" in token else 1
        return [None] * width
    name = identifier(token)
    if tokens[position] == "[":
        take("[")
        index = take()
        if take() != "]":
            fail(f"{netlist_path}: part select of {name} is not read")
        name = f"{name}[{index}]"
    return [name]


cells = {}
connections = {}
aliases = {}
modules = 0
while position < len(tokens):
    keyword = take()
    if keyword == "module":
        modules += 1
        while take() != ";":
            pass
    elif keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
        while take() != ";":
            pass
    elif keyword == "assign":
        left = expression()
        take("=")
        right = expression()
        take(";")
        if len(left) != len(right):
            fail(f"{netlist_path}: assign of unequal widths")
        for net, value in zip(left, right):
            if value is not None:
                aliases[net] = value
    elif keyword == "endmodule":
        continue
    else:
        cell, name = keyword, identifier(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            nets = expression()
            take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if name in cells:
            fail(f"{netlist_path}: instance {name} twice")
        cells[name] = cell
        connections[name] = pins
if modules != 1:
    fail(f"{netlist_path}: expected one flat module, found {modules}")


def resolve(net):
    seen = 0
    while net in aliases and seen < 100:
        net, seen = aliases[net], seen + 1
    return net


loads = defaultdict(list)
outputs = defaultdict(dict)
for name, pins in connections.items():
    for pin, net in pins.items():
        if net is None:
            continue
        net = resolve(net)
        pins[pin] = net
        base = pin.split("[")[0]
        if base in OUTPUT_PINS:
            outputs[name][pin] = net
        elif base != "pad":
            loads[net].append((name, pin))

# Netlist against the power rows
only_netlist = [name for name in cells if name not in power]
only_power = [name for name in power if name not in cells]
physical = defaultdict(int)
for name in only_netlist:
    if PHYSICAL.match(cells[name]):
        physical[cells[name]] += 1
for name in only_power:
    if PHYSICAL.match(power[name][0]):
        physical[power[name][0]] += 1
physical_cells = {"core": 0, "pad": 0}
for cell, count in physical.items():
    physical_cells["pad" if PAD.match(cell) else "core"] += count
missing = [name for name in only_netlist if not PHYSICAL.match(cells[name])]
extra = [name for name in only_power if not PHYSICAL.match(power[name][0])]
mismatches = []
if missing:
    mismatches.append(f"{len(missing)} netlist instances have no power row (first {', '.join(missing[:3])})")
if extra:
    mismatches.append(f"{len(extra)} power rows name no netlist instance (first {', '.join(extra[:3])})")
if mismatches:
    fail(" and ".join(mismatches))
changed = [name for name in cells if name in power and cells[name] != power[name][0]]
if changed:
    fail(f"{len(changed)} instances differ in cell between netlist and power rows (first: {changed[0]}: "
         f"{cells[changed[0]]} against {power[changed[0]][0]})")

for name, (cell, _) in power.items():
    if not KIT.match(cell):
        fail(f"instance {name}: cell {cell} is not from the kit")
    if SEQUENTIAL_LOOKING.search(cell) and not sequential_clock(cell):
        fail(f"instance {name}: cell {cell} looks sequential but is not a known flip-flop or latch")

total_mw = sum(total for _, total in power.values()) * 1e3
if abs(total_mw - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
    fail(f"instances add up to {total_mw:.3f} mW, the run reports power_mw {figures['power_mw']:.3f} mW "
         f"(more than {TOLERANCE:.1%} apart)")


def mw(name):
    return power[name][1] * 1e3


# ======================================================================
# Clock trees
# ======================================================================

# Each clock is followed from its pad's p2c through buffers, inverters,
# clock gates and the muxes of the test controller, and stops at the
# clock pins of registers and macros.
net_clock = {}
tree = {}
gate_above = {}
register_clock = {}
macro_pins = defaultdict(int)
other_sinks = defaultdict(int)
levels = defaultdict(int)
crossed = []
for clock, pad in CLOCKS:
    if pad not in cells or "p2c" not in outputs[pad]:
        fail(f"{netlist_path}: no clock pad {pad} with a p2c output")
    stack = [(outputs[pad]["p2c"], 0, None)]
    while stack:
        net, level, gate = stack.pop()
        if net in net_clock:
            if net_clock[net][0] != clock:
                crossed.append(net)
            continue
        net_clock[net] = (clock, level, gate)
        for name, pin in loads[net]:
            cell = cells[name]
            driven = list(outputs[name].values())
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                tree[name] = (clock, level + 1)
                stack += [(out, level + 1, gate) for out in driven]
            elif GATE.match(cell) and pin == "CLK":
                gate_above[name] = gate
                stack += [(out, level, name) for out in driven]
            elif MUX.match(cell) and name.startswith("u_core.u_test_ctrl.") and pin in ("A0", "A1"):
                stack += [(out, level, gate) for out in driven]
            elif sequential_clock(cell) == pin:
                register_clock[name] = (clock, level, gate)
                levels[clock] = max(levels[clock], level)
            elif MACRO.match(cell) and pin.endswith("CLK"):
                macro_pins[clock] += 1
            else:
                other_sinks[clock] += 1
if crossed:
    fail(f"{len(crossed)} nets are reached from two clock pads (first: {crossed[0]})")

gate_clock = {name: net_clock[connections[name]["CLK"]][0] for name in gate_above}


def rate(pin):
    return activity.get(pin)


def enable(gate):
    """GCLK over CLK toggles of a gate, times that of the gates above it"""
    clk, gclk = rate(f"{gate}.CLK"), rate(f"{gate}.GCLK")
    if not clk or gclk is None:
        return None
    above = gate_above[gate]
    outer = enable(above) if above else 1.0
    return None if outer is None else gclk / clk * outer


def free_clock(gate):
    while gate_above[gate]:
        gate = gate_above[gate]
    return rate(f"{gate}.CLK")


# ======================================================================
# Classes and units
# ======================================================================

def class_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if PAD.match(cell):
        return "pads"
    if GATE.match(cell):
        return "clock gates"
    if sequential_clock(cell):
        return "flip-flops and latches"
    if name.startswith("hold"):
        return "hold buffers"
    if name in tree:
        return "clock tree"
    return "combinational"


def unit_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if PAD_RING.match(name):
        return "pad ring"
    parts = name.split(".")
    if len(parts) > 1 and parts[0] == "u_core":
        if WRAPPER.match(parts[1]):
            return "memory wrappers"
        if not parts[1].startswith("u_"):
            return "u_core"
        numbered = NUMBERED.match(parts[1])
        return f"u_core.{numbered.group(1)}*" if numbered else f"u_core.{parts[1]}"
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0]
    return "no unit"


def name_kind(name):
    for pattern, kind in NAME_KINDS:
        if pattern.match(name):
            return kind
    return "other"


class_mw = defaultdict(float)
class_cells = defaultdict(int)
unit_mw = defaultdict(lambda: defaultdict(float))
unit_total = defaultdict(float)
kind_mw = defaultdict(float)
kind_cells = defaultdict(int)
registers = {}
hold_in_tree = 0
for name, (cell, _) in power.items():
    kind = class_of(name, cell)
    unit = unit_of(name, cell)
    class_mw[kind] += mw(name)
    class_cells[kind] += 1
    unit_mw[unit][kind] += mw(name)
    unit_total[unit] += mw(name)
    if unit == "no unit":
        kind_mw[name_kind(name)] += mw(name)
        kind_cells[name_kind(name)] += 1
    if kind == "flip-flops and latches":
        registers[name] = unit
    if kind == "hold buffers" and name in tree:
        hold_in_tree += 1

# Clock enable and data rate of each register
unread = [name for name in register_clock if rate(f"{name}.{sequential_clock(cells[name])}") is None]
if unread:
    fail(f"{activity_path}: no activity for the clock pins of {len(unread)} clocked registers (first {unread[0]})")
register_enable = {}
register_data = {}
register_gated = {}
for name in registers:
    clock, _, gate = register_clock.get(name, (None, 0, None))
    register_gated[name] = gate is not None
    if clock is None:
        continue
    register_enable[name] = enable(gate) if gate else 1.0
    clock_toggles = free_clock(gate) if gate else rate(f"{name}.{sequential_clock(cells[name])}")
    data_toggles = rate(f"{name}.Q")
    if data_toggles is None:
        data_toggles = rate(f"{name}.Q_N")
    if clock_toggles and data_toggles is not None:
        register_data[name] = 2 * data_toggles / clock_toggles


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else None


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


unit_registers = defaultdict(list)
for name, unit in registers.items():
    unit_registers[unit].append(name)

# ======================================================================
# Register groups
# ======================================================================

def group_of(name):
    group = re.sub(r"\$_[A-Z0-9_]*$", "", name)
    while re.search(r"\[\d+\]$", group):
        group = re.sub(r"\[\d+\]$", "", group)
    return group


# A tree buffer or inverter belongs to a group when every register
# below it is in that group.
below = {}


def groups_below(net):
    if net in below:
        return below[net]
    found = set()
    below[net] = found
    for name, pin in loads[net]:
        cell = cells[name]
        passes = name in tree and pin == "A" or name in gate_above and pin == "CLK" \
            or MUX.match(cell) and name.startswith("u_core.u_test_ctrl.") and pin in ("A0", "A1")
        if passes:
            for out in outputs[name].values():
                found |= groups_below(out)
        elif name in register_clock and sequential_clock(cell) == pin:
            found.add(group_of(name))
        else:
            found.add(None)
    return found


group_tree = defaultdict(float)
for name in tree:
    owners = set()
    for out in outputs[name].values():
        owners |= groups_below(out)
    if len(owners) == 1 and None not in owners:
        group_tree[owners.pop()] += mw(name)

groups = defaultdict(list)
for name in registers:
    groups[group_of(name)].append(name)
group_rows = []
for group, members in groups.items():
    ungated = [name for name in members if not register_gated[name]]
    if len(ungated) < GROUP_MINIMUM:
        continue
    clocks = sorted({register_clock[name][0] for name in members if name in register_clock})
    group_rows.append({
        "group": group,
        "unit": registers[members[0]],
        "clock": ",".join(clocks) or "none",
        "flops": len(members),
        "gated": len(members) - len(ungated),
        "flop_mw": sum(mw(name) for name in members),
        "data_rate": mean(register_data.get(name) for name in ungated),
        "tree_mw": group_tree[group],
    })
group_rows.sort(key=lambda row: -row["flop_mw"])

# ======================================================================
# Hold buffers
# ======================================================================

hold_count = defaultdict(int)
hold_mw = defaultdict(float)
for name in cells:
    if not name.startswith("hold"):
        continue
    found = set()
    stack = list(outputs[name].values())
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if not loads[net]:
            found.add("other")
        for sink, pin in loads[net]:
            cell = cells[sink]
            if BUFFER.match(cell) and pin == "A":
                stack += list(outputs[sink].values())
            elif MACRO.match(cell):
                found.add("macro input")
            elif sequential_clock(cell) and pin in SCAN_PINS:
                found.add("scan data")
            elif sequential_clock(cell) and pin in DATA_PINS:
                found.add("flip-flop data")
            else:
                found.add("other")
    kind = next((kind for kind in HOLD_CLASSES if kind in found), "other")
    hold_count[kind] += 1
    hold_mw[kind] += mw(name)

# ======================================================================
# Insertion delay
# ======================================================================

insertion = {}
clock_notes = []
if not args.clocks:
    clock_notes.append("no folder of clock_report.tcl tables was given")
else:
    for corner in CORNERS:
        path = os.path.join(args.clocks, f"{corner}.tsv")
        if not os.path.isfile(path):
            clock_notes.append(f"{path} is missing")
            continue
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or not line.strip():
                continue
            try:
                if fields[0] != corner or fields[1] not in ("registers", "macros", "advance"):
                    raise ValueError
                if fields[1] == "advance":
                    continue
                insertion[(fields[2], fields[1], corner)] = (int(fields[3]), *map(float, fields[4:7]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable line {line.rstrip()!r}")
for note in clock_notes:
    print(f"power_table: insertion delay not given: {note}", file=sys.stderr)

# ======================================================================
# Table
# ======================================================================


def share(value):
    return f"{100 * value / total_mw:.1f}"


source = (f"{args.run} ({os.path.basename(instances_path)} SHA-256 {digest(instances_path)}) and "
          f"{args.netlist} (SHA-256 {digest(netlist_path)}), {args.layout}")
out = [
    ".. " + "-" * 70,
    f".. {os.path.basename(args.out)}    Power of the final layout by class, unit and register",
    ".. " + "-" * 70,
    f".. Written by flow/power_table.py from {source}.",
    ".. Regenerated by make power-table; edits are lost.",
    "",
    "flow/power_table.py reads the power of every instance from the sign-off run and the connections from "
    "the netlist named above. The run computed the power from the activity of its workload simulation, which "
    "it also wrote per pin, and the clock enables and data rates below come from that activity.",
    "",
]

# Classes
difference = total_mw - figures["power_mw"]
out.append(f"The instances add up to {total_mw:.3f} mW, against {figures['power_mw']:.3f} mW for power_mw of "
           f"the run ({difference:+.3f} mW). Each instance is counted in one class below. The clock tree "
           "holds the buffers and inverters that the clock pads reach, and hold buffers are the cells whose name "
           f"starts with hold. Combinational logic includes {physical_cells['core']} fill and antenna cells, and "
           f"the pads include {physical_cells['pad']} fillers, corners and bond pads. These cells have power "
           "rows but are not in the netlist.")
out.append("")
body = [[kind, class_cells[kind], f"{class_mw[kind]:.3f}", share(class_mw[kind])] for kind in CLASSES]
body.append(["Total", sum(class_cells.values()), f"{total_mw:.3f}", "100.0"])
out += list_table("Power by class", [30, 12, 14, 12], ["Class", "Cells", "Power (mW)", "Share (%)"], body)

out.append("The power figures of the run are listed below as it reports them, each beside the sum of the "
           "classes that it covers.")
out.append("")
body = []
for name, value in figures.items():
    covered = FIGURE_CLASSES.get(name)
    mine = "-" if covered is None else f"{sum(class_mw[kind] for kind in covered):.3f}"
    label = "all" if covered == CLASSES else ", ".join(covered or ["-"])
    body.append([f"``{name}``", f"{value:.3f}", label, mine])
out += list_table("Power figures of the sign-off run", [28, 12, 40, 12],
                  ["Figure", "Power (mW)", "Classes", "Classes (mW)"], body)

# Units
short = {"macros": "Macros", "pads": "Pads", "clock gates": "Gates", "flip-flops and latches": "Flops",
         "clock tree": "Tree", "hold buffers": "Hold", "combinational": "Logic"}
out.append("The units below are the instance name prefixes of the core (u_core.u_NAME). The 13 memory wrappers "
           "are counted together without their macros. The pad ring holds the pad cells, bond pads, fillers and "
           "corners of the ring. Cells with a flat name, which the layout added or synthesis named by number, "
           "have no unit. The class columns are in mW. Flops counts flip-flops and "
           "latches, and gated those whose clock comes from a clock gate. The clock enable of a gated flop is "
           "the toggle rate at its gate's GCLK over the rate at the gate's CLK, and 1 for an ungated one. The "
           "data rate of an ungated flop is 2 q / c, with q the toggle rate of Q and c that of CLK, which is the "
           "fraction of clock cycles in which Q changes. The clock enable is a mean over all flops of the unit, "
           "the data rate over its ungated flops.")
out.append("")
body = []
for unit in sorted(unit_total, key=lambda unit: -unit_total[unit]):
    members = unit_registers.get(unit, [])
    ungated = [name for name in members if not register_gated[name]]
    row = [unit, f"{unit_total[unit]:.3f}", share(unit_total[unit])]
    row += [f"{unit_mw[unit][kind]:.3f}" if unit_mw[unit][kind] else "-" for kind in CLASSES]
    row += [len(members) or "-", len(members) - len(ungated) if members else "-",
            figure(mean(register_enable.get(name) for name in members)),
            figure(mean(register_data.get(name) for name in ungated))]
    body.append(row)
row = ["Total", f"{total_mw:.3f}", "100.0"] + [f"{class_mw[kind]:.3f}" for kind in CLASSES]
row += [len(registers), sum(register_gated.values()), figure(mean(register_enable.values())),
        figure(mean(register_data.get(name) for name in registers if not register_gated[name]))]
body.append(row)
out += list_table("Power by unit", [22, 9, 7] + [8] * len(CLASSES) + [7, 7, 8, 8],
                  ["Unit", "Power (mW)", "Share (%)"] + [short[kind] for kind in CLASSES]
                  + ["Flops", "Gated", "Clock enable", "Data rate"], body)

out.append("The cells without a unit are split by their name below.")
out.append("")
body = [[kind, kind_cells[kind], f"{kind_mw[kind]:.3f}"]
        for kind in sorted(kind_cells, key=lambda kind: -kind_mw[kind])]
out += list_table("Cells without a unit", [30, 12, 14], ["Cells", "Count", "Power (mW)"], body)

# Register groups
out.append(f"A register group is the set of flip-flops of one RTL register, named without the bit index and "
           f"the suffix that synthesis gave the cell. The {min(GROUP_ROWS, len(group_rows))} groups of most flop "
           f"power among the {len(group_rows)} that hold {GROUP_MINIMUM} or more ungated flops are listed below. "
           "The data rate is the mean over the group's ungated flops, as in the unit table. Own tree is the power "
           "of the clock-tree buffers and inverters that clock the group's flops alone.")
out.append("")
body = [[f"``{row['group']}``", row["clock"], row["flops"], row["gated"], f"{row['flop_mw']:.3f}",
         figure(row["data_rate"]), f"{row['tree_mw']:.3f}"] for row in group_rows[:GROUP_ROWS]]
out += list_table("Ungated register groups by flop power", [40, 10, 7, 7, 10, 9, 10],
                  ["Register", "Clock", "Flops", "Gated", "Flops (mW)", "Data rate", "Own tree (mW)"], body)

# Hold buffers
hold_total = sum(hold_count.values())
out.append("Each hold buffer is followed through later buffers to the pins that it finally drives, and is "
           "counted once, in the first class of the table that one of those pins falls in. Scan data are the "
           "SCD and SCE pins of a flip-flop, and flip-flop data its D and RESET_B pins.")
out.append("")
body = [[kind, hold_count[kind], f"{hold_mw[kind]:.3f}"] for kind in HOLD_CLASSES]
body.append(["Total", hold_total, f"{sum(hold_mw.values()):.3f}"])
out += list_table("Hold buffers by the pins they drive", [30, 12, 14], ["Sink", "Buffers", "Power (mW)"], body)

# Clock trees
tree_count = defaultdict(lambda: defaultdict(int))
tree_mw = defaultdict(float)
for name, (clock, _) in tree.items():
    tree_count[clock]["inverters" if INVERTER.match(cells[name]) else "buffers"] += 1
    tree_mw[clock] += mw(name)
gate_count = defaultdict(int)
gate_mw = defaultdict(float)
for name, clock in gate_clock.items():
    gate_count[clock] += 1
    gate_mw[clock] += mw(name)
register_count = defaultdict(int)
for clock, _, _ in register_clock.values():
    register_count[clock] += 1
out.append("Each clock tree is followed from the p2c pin of the clock's pad through buffers, inverters, clock "
           "gates and the muxes of the test controller. Levels is the largest number of buffers and inverters "
           "between the pad and a register clock pin, and the macro pins are the functional and BIST clock pins "
           "of the macros.")
stray = sum(other_sinks.values())
if stray:
    out[-1] += f" The trees also reach {stray} pins that are neither register nor macro clock pins."
out.append("")
body = []
for clock, _ in CLOCKS:
    body.append([clock, tree_count[clock]["buffers"], tree_count[clock]["inverters"], levels[clock],
                 gate_count[clock], register_count[clock], macro_pins[clock], f"{tree_mw[clock]:.3f}",
                 f"{gate_mw[clock]:.3f}"])
out += list_table("Clock trees", [12, 10, 10, 8, 8, 12, 10, 10, 10],
                  ["Clock", "Buffers", "Inverters", "Levels", "Gates", "Registers", "Macro pins", "Tree (mW)",
                   "Gates (mW)"], body)

given = [corner for corner in CORNERS if any(key[2] == corner for key in insertion)]
if given:
    out.append(f"The insertion delays below are those of flow/clock_report.tcl in {args.clocks}, from the pad pin "
               "of the clock's pad to the register and macro clock pins.")
if clock_notes:
    out.append(f"Insertion delay is not given where {' and '.join(clock_notes)}.")
out.append("")
body = []
for clock, _ in CLOCKS:
    for corner in CORNERS:
        for kind, label in (("registers", "flip-flops and latches"), ("macros", "macro clock pins")):
            if (clock, kind, corner) in insertion:
                count, low, middle, high = insertion[(clock, kind, corner)]
                body.append([clock, corner, label, count, f"{low:.3f}", f"{middle:.3f}", f"{high:.3f}"])
            elif corner not in given and (kind == "registers" or macro_pins[clock]):
                body.append([clock, corner, label, "-", "not given", "not given", "not given"])
out += list_table("Clock insertion delay", [12, 8, 22, 8, 10, 10, 10],
                  ["Clock", "Corner", "Sinks", "Pins", "Min (ns)", "Mean (ns)", "Max (ns)"], body)

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as table:
    table.write("\n".join(out))

# ======================================================================
# Machine-readable outputs
# ======================================================================

def slug(text):
    return re.sub(r"[^A-Za-z0-9_.*]+", "_", text).strip("_")


if args.groups:
    os.makedirs(os.path.dirname(os.path.abspath(args.groups)), exist_ok=True)
    with open(args.groups, "w") as table:
        table.write("group\tunit\tclock\tflops\tgated\tflop_mw\tdata_rate\ttree_mw\n")
        for row in group_rows:
            table.write(f"{row['group']}\t{row['unit']}\t{row['clock']}\t{row['flops']}\t{row['gated']}\t"
                        f"{row['flop_mw']:.6f}\t{figure(row['data_rate'], 6)}\t{row['tree_mw']:.6f}\n")

if args.summary:
    summary = [("total_mw", f"{total_mw:.6f}"), ("report.power_mw", f"{figures['power_mw']:.6f}")]
    summary += [(f"class.{slug(kind)}_mw", f"{class_mw[kind]:.6f}") for kind in CLASSES]
    summary += [(f"unit.{slug(unit)}_mw", f"{unit_total[unit]:.6f}") for unit in sorted(unit_total)]
    summary += [(f"hold.{slug(kind)}", hold_count[kind]) for kind in HOLD_CLASSES]
    summary.append(("hold.total", hold_total))
    summary += [("registers.total", len(registers)), ("registers.gated", sum(register_gated.values()))]
    for clock, _ in CLOCKS:
        summary += [(f"tree.{clock}.buffers", tree_count[clock]["buffers"]),
                    (f"tree.{clock}.inverters", tree_count[clock]["inverters"]),
                    (f"tree.{clock}.levels", levels[clock]),
                    (f"tree.{clock}.gates", gate_count[clock]),
                    (f"tree.{clock}.registers", register_count[clock]),
                    (f"tree.{clock}.macro_pins", macro_pins[clock]),
                    (f"tree.{clock}.other_pins", other_sinks[clock]),
                    (f"tree.{clock}.tree_mw", f"{tree_mw[clock]:.6f}"),
                    (f"tree.{clock}.gates_mw", f"{gate_mw[clock]:.6f}")]
        for corner in CORNERS:
            for kind in ("registers", "macros"):
                if (clock, kind, corner) in insertion:
                    count, low, middle, high = insertion[(clock, kind, corner)]
                    summary += [(f"insertion.{clock}.{corner}.{kind}.{label}_ns", f"{value:.4f}")
                                for label, value in (("min", low), ("mean", middle), ("max", high))]
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as table:
        table.write("".join(f"{key}\t{value}\n" for key, value in summary))

print(f"power_table: {total_mw:.3f} mW in {len(power)} instances (power_mw {figures['power_mw']:.3f}), "
      f"{sum(physical.values())} fill, antenna and pad-ring cells outside the netlist, "
      f"{len(registers)} registers, {hold_total} hold buffers, {len(group_rows)} ungated groups")
if hold_in_tree:
    print(f"power_table: {hold_in_tree} hold buffers sit on clock nets and are counted as hold buffers")
