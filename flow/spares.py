#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spares.py    Spare-cell groups of the final layout
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys


def fail(message):
    print(f"spares: {message}")
    print("Spares: FAIL")
    sys.exit(1)


default_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
parser = argparse.ArgumentParser(description="Check and table of the spare-cell groups of a final layout")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--netlist", required=True, help="final Verilog netlist")
parser.add_argument("--core", required=True, help="core box 'x0 y0 x1 y1' in um")
parser.add_argument("--lef", nargs="+", default=[default_lef],
                    help="standard-cell LEF (default: the platform's, under $FLOW_HOME)")
parser.add_argument("--table", help="table to write (.rst)")
parser.add_argument("--run", default="", help="layout run that made the inputs")
parser.add_argument("--connections",
                    help="connection list of a metal change (.tsv: instance, pin, net, net before)")
args = parser.parse_args()

GRID = 8
TIE_LOADS = 8
KINDS = {
    "nand2": "sg13g2_nand2_1",
    "nor2":  "sg13g2_nor2_1",
    "inv":   "sg13g2_inv_1",
    "a21oi": "sg13g2_a21oi_1",
    "mux2":  "sg13g2_mux2_1",
    "xor2":  "sg13g2_xor2_1",
    "buf":   "sg13g2_buf_4",
    "dff":   "sg13g2_dfrbp_1",
    "cgate": "sg13g2_slgcp_1",
    "tielo": "sg13g2_tielo",
}
TIE_PIN = "L_LO"
instance_name = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
tie_net_name = re.compile(r"^spare_(\d+)_(\d+)_tie_(\d+)$")

try:
    core = [float(value) for value in args.core.split()]
except ValueError:
    fail(f"--core {args.core!r}: not four numbers")
if len(core) != 4 or core[2] <= core[0] or core[3] <= core[1]:
    fail(f"--core {args.core!r}: expected x0 y0 x1 y1 with x1 > x0 and y1 > y0")


def digest(path):
    try:
        with open(path, "rb") as data:
            return hashlib.sha256(data.read()).hexdigest()[:12]
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ======================================================================
# Connection list
# ======================================================================

listed = {}
connections_digest = None
if args.connections:
    connections_digest = digest(args.connections)
    for number, line in enumerate(open(args.connections).read().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 4 or not all(fields):
            fail(f"{args.connections}:{number}: expected instance, pin, net and net before, "
                 f"separated by tabs: {line!r}")
        instance, pin, net = fields[:3]
        if (instance, pin) in listed:
            fail(f"{args.connections}:{number}: {instance} {pin} is listed twice")
        listed[(instance, pin)] = net
    if not listed:
        fail(f"{args.connections}: no connection listed")
listed_nets = {}
for (instance, pin), net in listed.items():
    listed_nets.setdefault(net, set()).add((instance, pin))


# ======================================================================
# LEF
# ======================================================================

cells = {}
diodes = set()
for lef_file in args.lef:
    try:
        text = open(lef_file).read()
    except OSError as error:
        fail(f"{lef_file}: {error.strerror}")
    for name, body in re.findall(r"^\s*MACRO[ \t]+(\S+)[ \t]*$(.*?)^\s*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            fail(f"{lef_file}: macro {name} has no SIZE")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN[ \t]+(\S+)[ \t]*$(.*?)^\s*END[ \t]+\1[ \t]*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        cells[name] = ((float(size.group(1)), float(size.group(2))), pins)
        if re.search(r"^\s*CLASS\s+CORE\s+ANTENNACELL\s*;", body, re.M):
            diodes.add(name)
for kind, master in KINDS.items():
    if master not in cells:
        fail(f"no LEF for {master} ({kind}) in {' '.join(args.lef)}")
    signal = [pin for pin, (direction, use) in cells[master][1].items() if use not in ("POWER", "GROUND")]
    if not any(cells[master][1][pin][0] == "OUTPUT" for pin in signal):
        fail(f"{master} has no output pin in its LEF")
if TIE_PIN not in cells[KINDS["tielo"]][1]:
    fail(f"{KINDS['tielo']} has no pin {TIE_PIN}")


def signal_pins(master, direction):
    return sorted(pin for pin, (way, use) in cells[master][1].items()
                  if way == direction and use not in ("POWER", "GROUND"))


# ======================================================================
# DEF
# ======================================================================

def_digest = digest(args.def_file)
lines = open(args.def_file).read().splitlines()

top_level = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID|"
                       r"HISTORY)\b.*;$")
skipped = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
           "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "SLOTS")
component_pattern = re.compile(r"^- (\S+) (\S+)((?: \+ .*?)*) ;$")
placement_pattern = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
attribute_pattern = re.compile(r"^(SOURCE \w+|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+|UNPLACED|"
                               r"HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+|WEIGHT \d+|REGION \S+)$")
connection_pattern = re.compile(r"\( (\S+) (\S+) (?:\+ SYNTHESIZED )?\)")

units = None
components = {}
def_nets = {}
declared = {}
section = None
statement = []
in_wiring = False
design_end = False

for number, line in enumerate(lines, 1):
    text = line.strip()
    if section in skipped:
        if text == f"END {section}":
            section = None
        continue
    if section is None:
        if not text or text.startswith("#"):
            continue
        if text == "END DESIGN":
            design_end = True
            continue
        head = text.split()[0]
        if head in skipped or head in ("COMPONENTS", "NETS"):
            count = re.match(r"^\S+ (\d+) ;$", text)
            if not count:
                fail(f"{args.def_file}:{number}: not a section head: {text!r}")
            section = head
            declared[head] = int(count.group(1))
            continue
        if not top_level.match(text):
            fail(f"{args.def_file}:{number}: unparsed line: {text!r}")
        if head == "UNITS":
            units = int(text.split()[3])
        continue

    if text == f"END {section}":
        if statement:
            fail(f"{args.def_file}:{number}: {section} ends inside a statement")
        section = None
        continue

    if section == "COMPONENTS":
        statement.append(text)
        if not text.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        match = component_pattern.match(whole)
        if not match:
            fail(f"{args.def_file}:{number}: unparsed component: {whole!r}")
        name, master, attributes = match.groups()
        for attribute in attributes.split(" + ")[1:]:
            if not attribute_pattern.match(attribute.strip()):
                fail(f"{args.def_file}:{number}: unparsed component attribute: {attribute!r}")
        spot = placement_pattern.search(attributes)
        placed = (spot.group(1), int(spot.group(2)), int(spot.group(3)), spot.group(4)) if spot else None
        components[unescape(name)] = (master, placed)
        continue

    # Net connections come before the first "+", wiring after it
    if not statement and not in_wiring and not text.startswith("- "):
        fail(f"{args.def_file}:{number}: unparsed net line: {text!r}")
    if ";" in text[:-1]:
        fail(f"{args.def_file}:{number}: more than one statement on a line: {text!r}")
    if not in_wiring:
        before = "" if text.startswith("+ ") else text.split(" + ")[0]
        statement.append(before.rstrip(";").strip())
        if before != text or text.endswith(";"):
            in_wiring = True
    elif not re.match(r"^(\+ |NEW )", text):
        fail(f"{args.def_file}:{number}: unparsed wiring line: {text!r}")
    if text.endswith(";"):
        whole = " ".join(part for part in statement if part)
        statement = []
        in_wiring = False
        parts = whole.split(None, 2)
        if len(parts) < 2 or parts[0] != "-":
            fail(f"{args.def_file}:{number}: unparsed net: {whole!r}")
        rest = parts[2] if len(parts) > 2 else ""
        if connection_pattern.sub("", rest).strip():
            fail(f"{args.def_file}:{number}: unparsed net connections: {rest!r}")
        def_nets[unescape(parts[1])] = [(unescape(instance), pin) for instance, pin in connection_pattern.findall(rest)]

if section is not None:
    fail(f"{args.def_file}: section {section} has no END")
if not design_end:
    fail(f"{args.def_file}: no END DESIGN")
if units is None:
    fail(f"{args.def_file}: no UNITS line")
for head, found in (("COMPONENTS", components), ("NETS", def_nets)):
    if head not in declared:
        fail(f"{args.def_file}: no {head} section")
    if declared[head] != len(found):
        fail(f"{args.def_file}: {head} declares {declared[head]} and holds {len(found)}")

# ======================================================================
# Netlist
# ======================================================================

netlist_digest = digest(args.netlist)
text = open(args.netlist).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
if modules != ["mirabelle_dfe"]:
    fail(f"{args.netlist}: expected the one module mirabelle_dfe, found {', '.join(modules) or 'none'}")
module = re.search(r"^\s*module\s+mirabelle_dfe\b.*?\);(.*)^\s*endmodule\b", text, re.M | re.S)
if not module:
    fail(f"{args.netlist}: module mirabelle_dfe has no end")

token = r"(?:\\\S+\s(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
instance_pattern = re.compile(rf"^\s*(\w+)\s+({token})\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)")
bit_pattern = re.compile(rf"^\s*({token})\s*$")
netlist_cells = {}
netlist_nets = {}
aliases = []
for statement in module.group(1).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    keyword = statement.split()[0]
    if keyword in ("wire", "input", "output", "inout", "supply0", "supply1"):
        continue
    if keyword == "assign":
        aliases.append(statement)
        continue
    match = instance_pattern.match(statement)
    if not match:
        fail(f"{args.netlist}: unparsed statement: {statement[:120]!r}")
    master, name, body = match.groups()
    name = unescape(name.strip().lstrip("\\"))
    if pin_pattern.sub("", body).replace(",", "").strip():
        fail(f"{args.netlist}: unparsed connections of {name}: {body[:120]!r}")
    pins = {}
    for pin, value in pin_pattern.findall(body):
        value = value.strip()
        if not value:
            continue
        bits = [value]
        if value.startswith("{") and value.endswith("}"):
            bits = re.split(r",(?![^\[]*\])", value[1:-1])
        for index, bit in enumerate(bits):
            if re.match(r"^\s*\d*'[bhd][0-9a-fA-FxzXZ_]+\s*$", bit):
                continue
            found = bit_pattern.match(bit + " ")
            if not found:
                fail(f"{args.netlist}: {name}.{pin}: unparsed net {bit.strip()!r}")
            net = unescape(re.sub(r"\s+", "", found.group(1)).lstrip("\\"))
            pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
            pins[pin_name] = net
            netlist_nets.setdefault(net, []).append((name, pin_name))
    if name in netlist_cells:
        fail(f"{args.netlist}: instance {name} twice")
    netlist_cells[name] = (master, pins)
if not netlist_cells:
    fail(f"{args.netlist}: no cell instance")

# ======================================================================
# Spare instances
# ======================================================================

problems = []
spares = {}
for source, names in ((args.def_file, components), (args.netlist, netlist_cells)):
    for name in names:
        if not name.startswith("spare_"):
            continue
        match = instance_name.match(name)
        if not match or match.group(3) not in KINDS or int(match.group(1)) >= GRID or int(match.group(2)) >= GRID:
            problems.append(f"{name} in {source}: not a spare name spare_C_R_KIND_K")
            continue
        column, row, kind, index = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
        spares[name] = dict(group=(column, row), kind=kind, index=index)

for name, spare in spares.items():
    want = KINDS[spare["kind"]]
    in_def = components.get(name, (None, None))[0]
    in_netlist = netlist_cells.get(name, (None, None))[0]
    if in_def is None:
        problems.append(f"{name}: in the netlist, not in the DEF")
    elif in_def != want:
        problems.append(f"{name}: master {in_def} in the DEF, expected {want}")
    if in_netlist is None:
        problems.append(f"{name}: in the DEF, not in the netlist")
    elif in_netlist != want:
        problems.append(f"{name}: master {in_netlist} in the netlist, expected {want}")
if not spares:
    fail(f"no instance spare_* in {args.def_file} or {args.netlist}")

# Instances of the connection list
for instance, pin in sorted(listed):
    for source, masters in (("DEF", components), ("netlist", netlist_cells)):
        if instance not in masters:
            problems.append(f"{args.connections}: {instance} is not in the {source}")
            continue
        master = masters[instance][0]
        if master in cells and cells[master][1].get(pin, ("", "POWER"))[1] in ("POWER", "GROUND"):
            problems.append(f"{args.connections}: {instance} ({master} in the {source}) has no signal pin {pin}")

# ======================================================================
# Places
# ======================================================================

pitch = ((core[2] - core[0]) / GRID, (core[3] - core[1]) / GRID)


def tile_box(column, row):
    return (core[0] + column * pitch[0], core[1] + row * pitch[1],
            core[0] + (column + 1) * pitch[0], core[1] + (row + 1) * pitch[1])


places = {}
for name, spare in sorted(spares.items()):
    if name not in components:
        continue
    master, placed = components[name]
    if placed is None or placed[0] not in ("PLACED", "FIXED"):
        problems.append(f"{name}: not placed ({placed[0] if placed else 'UNPLACED'}) in the DEF")
        continue
    status, x, y, orient = placed
    if master not in cells:
        continue
    width, height = cells[master][0]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = (x / units, y / units, x / units + width, y / units + height)
    places[name] = (box, orient, status)
    tile = tile_box(*spare["group"])
    margin = 0.5 / units
    if box[0] < tile[0] - margin or box[1] < tile[1] - margin or box[2] > tile[2] + margin or box[3] > tile[3] + margin:
        problems.append(f"{name}: box ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) lies outside "
                        f"tile {spare['group'][0]}, {spare['group'][1]} ({tile[0]:.2f}, {tile[1]:.2f}) to "
                        f"({tile[2]:.2f}, {tile[3]:.2f})")

# ======================================================================
# Connections
# ======================================================================


# The router can hang an antenna diode on any net, and the final netlist
# leaves diodes and supply pins out, so both are dropped before the nets
# are judged.
def judged(pin, masters):
    master = masters.get(pin[0], (None,))[0]
    if master in diodes:
        return False
    return cells.get(master, (None, {}))[1].get(pin[1], ("", "SIGNAL"))[1] not in ("POWER", "GROUND")


def signal_nets(nets, masters):
    return {net: [pin for pin in pins if judged(pin, masters)] for net, pins in nets.items()}


unlisted = ", not in the connection list," if args.connections else ""
driven = {net for (instance, pin), net in listed.items()
          if instance in spares and pin in signal_pins(KINDS[spares[instance]["kind"]], "OUTPUT")}


def check_connections(label, nets, present):
    found = []
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {}).setdefault(pin, []).append(net)
    tie_nets = set()
    for name, spare in sorted(spares.items()):
        if name not in present:
            continue
        master = KINDS[spare["kind"]]
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        for pin, on in pins_of.get(name, {}).items():
            if pin not in inputs and pin not in outputs:
                found.append(f"{label}: {name} pin {pin} of {master} is on net {', '.join(on)}")
            elif len(on) > 1:
                found.append(f"{label}: {name} {pin} is on nets {', '.join(on)}")
        column, row = spare["group"]
        for pin in inputs:
            if (name, pin) in listed:
                continue
            on = pins_of.get(name, {}).get(pin)
            if not on:
                found.append(f"{label}: {name} {pin} is open")
                continue
            net = on[0]
            match = tie_net_name.match(net)
            if not match:
                found.append(f"{label}: {name} {pin}{unlisted} is on {net}, not on a tie net")
                continue
            if (int(match.group(1)), int(match.group(2))) != (column, row):
                found.append(f"{label}: {name} {pin} is on {net}, a tie net of another group")
            tie_nets.add(net)
        for pin in outputs:
            if (name, pin) in listed:
                continue
            on = pins_of.get(name, {}).get(pin)
            if not on:
                continue
            if spare["kind"] == "tielo" and pin == TIE_PIN:
                match = tie_net_name.match(on[0])
                if not match or (int(match.group(1)), int(match.group(2)), int(match.group(3))) \
                        != (column, row, spare["index"]):
                    found.append(f"{label}: {name} drives {on[0]}, expected spare_{column}_{row}_tie_{spare['index']}")
                else:
                    tie_nets.add(on[0])
                continue
            others = [f"{instance} {other}" for instance, other in nets[on[0]] if (instance, other) != (name, pin)]
            if others:
                found.append(f"{label}: output {name} {pin}{unlisted} has loads on {on[0]}: {', '.join(others)}")

    # Listed pins, and the nets that listed spare outputs drive
    for (instance, pin), net in sorted(listed.items()):
        if instance not in present:
            continue
        on = pins_of.get(instance, {}).get(pin, [])
        if on != [net]:
            found.append(f"{label}: {instance} {pin} is {'on ' + ', '.join(on) if on else 'open'}, "
                         f"the connection list gives {net}")
    for net in sorted(driven):
        for instance, pin in sorted(set(nets.get(net, [])) - listed_nets[net]):
            found.append(f"{label}: {net}, driven by a spare, reaches {instance} {pin}, "
                         "which the connection list does not give")

    for net in sorted(net for net in nets if net.startswith("spare_")):
        if tie_net_name.match(net):
            tie_nets.add(net)
        else:
            found.append(f"{label}: net {net} is named like a spare net, not as spare_C_R_tie_K")
    for net in sorted(tie_nets):
        match = tie_net_name.match(net)
        pins = nets.get(net, [])
        column, row, index = int(match.group(1)), int(match.group(2)), int(match.group(3))
        driver = (f"spare_{column}_{row}_tielo_{index}", TIE_PIN)
        drivers = [pin for pin in pins if pin == driver]
        if len(drivers) != 1:
            found.append(f"{label}: {net} is not driven by {driver[0]} {TIE_PIN}")
        loads = [pin for pin in pins if pin != driver]
        for instance, pin in loads:
            spare = spares.get(instance)
            if listed.get((instance, pin)) == net:
                continue
            if spare is None:
                found.append(f"{label}: {net} reaches {instance} {pin}, which is no spare")
            elif spare["kind"] == "tielo" or pin not in signal_pins(KINDS[spare["kind"]], "INPUT"):
                found.append(f"{label}: {net} reaches {instance} {pin}, which is no spare input")
            elif spare["group"] != (column, row):
                found.append(f"{label}: {net} of group spare_{column}_{row} reaches {instance} {pin}")
        if len(loads) > TIE_LOADS:
            found.append(f"{label}: {net} has {len(loads)} loads, more than {TIE_LOADS}")
    return found, pins_of


def_nets = signal_nets(def_nets, components)
netlist_nets = signal_nets(netlist_nets, netlist_cells)
def_problems, def_pins = check_connections("DEF", def_nets, components)
netlist_problems, netlist_pins = check_connections("netlist", netlist_nets, netlist_cells)
problems += def_problems + netlist_problems

for alias in aliases:
    if re.search(r"\bspare_", alias):
        problems.append(f"netlist: {alias!r} joins a spare net to another")

for name in sorted(spares):
    if name not in components or name not in netlist_cells:
        continue
    in_def = def_pins.get(name, {})
    in_netlist = netlist_pins.get(name, {})
    if in_def != in_netlist:
        pins = sorted(set(in_def) | set(in_netlist))
        differ = [f"{pin} {','.join(in_def.get(pin, ['open']))} against {','.join(in_netlist.get(pin, ['open']))}"
                  for pin in pins if in_def.get(pin) != in_netlist.get(pin)]
        problems.append(f"{name}: DEF and netlist differ: {'; '.join(differ)}")
spare_nets = {net for pins_of in (def_pins, netlist_pins) for name in spares
              for nets in pins_of.get(name, {}).values() for net in nets}
for net in sorted(spare_nets):
    if sorted(def_nets.get(net, [])) != sorted(netlist_nets.get(net, [])):
        problems.append(f"{net}: DEF and netlist join different pins")

# ======================================================================
# Report
# ======================================================================

groups = {}
for name, spare in spares.items():
    groups.setdefault(spare["group"], []).append(name)
missing = [(column, row) for row in range(GRID) for column in range(GRID) if (column, row) not in groups]
order = list(KINDS)

# Spares of the connection list
used = {}
for (instance, pin), net in listed.items():
    if instance in spares:
        used.setdefault(instance, {})[pin] = net


def output_nets(name):
    return [used[name][pin] for pin in signal_pins(KINDS[spares[name]["kind"]], "OUTPUT") if pin in used[name]]


def by_kind(names):
    return sorted(names, key=lambda name: (order.index(spares[name]["kind"]), spares[name]["index"]))


def left_in(names):
    return [name for name in names if name not in used and spares[name]["kind"] != "tielo"]


print(f"spares: {args.def_file} (SHA-256 {def_digest}), {args.netlist} (SHA-256 {netlist_digest})")
if args.connections:
    print(f"spares: connection list {args.connections} (SHA-256 {connections_digest}), "
          f"{len(listed)} pins, {len(used)} spares")
print(f"spares: core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
      f"tiles {pitch[0]:.2f} x {pitch[1]:.2f} um")
use_heading = f" {'Used':>4} {'Left':>4}" if args.connections else ""
print(f"{'Group':12} {'Cells':>5} {'Ties':>4} {'Inputs':>6}{use_heading}  Kinds")
total_cells = total_ties = total_inputs = total_used = total_left = 0
for group in sorted(groups, key=lambda group: (group[1], group[0])):
    names = groups[group]
    kinds = {}
    for name in names:
        kinds[spares[name]["kind"]] = kinds.get(spares[name]["kind"], 0) + 1
    ties = kinds.get("tielo", 0)
    inputs = sum(1 for name in names for pin in signal_pins(KINDS[spares[name]["kind"]], "INPUT")
                 if (name, pin) not in listed)
    group_used = sum(1 for name in names if name in used)
    group_left = len(left_in(names))
    total_cells += len(names)
    total_ties += ties
    total_inputs += inputs
    total_used += group_used
    total_left += group_left
    counted = " ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kind in kinds)
    label = f"spare_{group[0]}_{group[1]}"
    use_columns = f" {group_used:4d} {group_left:4d}" if args.connections else ""
    print(f"{label:12} {len(names):5d} {ties:4d} {inputs:6d}{use_columns}  {counted}")
use_columns = f" {total_used:4d} {total_left:4d}" if args.connections else ""
print(f"{'Total':12} {total_cells:5d} {total_ties:4d} {total_inputs:6d}{use_columns}  {len(groups)} groups, "
      f"{len(missing)} tiles without a group")
if missing:
    print(f"tiles without a group (column, row): {', '.join(f'{column} {row}' for column, row in missing)}")
for name in by_kind(used):
    print(f"used: {name} drives {', '.join(output_nets(name)) or 'no net'}")
for line in problems:
    print(f"problem: {line}")

if args.table:
    run = f"layout run {args.run}" if args.run else "an unnumbered layout run"
    source = (f"{args.def_file} (SHA-256 {def_digest}) and {args.netlist} (SHA-256 {netlist_digest}), {run}")
    change = f"{args.connections} (SHA-256 {connections_digest})" if args.connections else ""
    name = os.path.basename(args.table)
    tied = "Every input of a spare is tied low through a tie cell of its own group, and every output is left open."
    if args.connections:
        tied = (f"The metal change in the connection list {change} uses {len(used)} spares. Their listed pins "
                "are on the nets that the list gives, their other inputs stay tied and their other outputs open. "
                "Every input of an unused spare is tied low through a tie cell of its own group, and every output "
                "is left open.")

    def list_table(title, widths, heading, body):
        out = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
        for row in [heading] + body:
            out.append(f"   * - {row[0]}")
            out += [f"     - {cell}".rstrip() for cell in row[1:]]
        out.append("")
        return out

    out = [
        ".. " + "-" * 70,
        f".. {name}    Spare-cell groups of the final layout",
        ".. " + "-" * 70,
        f".. Written by flow/spares.py from {source}{', with the connection list ' + change if change else ''}.",
        ".. Regenerated by make handoff-docs; edits are lost.",
        "",
        f"flow/spares.py reads the spare cells from {source}. The core from ({core[0]:.2f}, {core[1]:.2f}) to "
        f"({core[2]:.2f}, {core[3]:.2f}) um is cut into {GRID} x {GRID} tiles of {pitch[0]:.2f} x {pitch[1]:.2f} "
        f"um, counted from the south-west corner, and group spare_C_R stands in column C and row R. {tied}",
        "",
    ]
    if missing:
        out.append(f"The tiles below hold no group: {', '.join(f'({column}, {row})' for column, row in missing)}.")
        out.append("")
    if args.connections:
        out.append("The groups and their tiles are listed below. A used spare is given as its kind and number "
                   "with the nets that its outputs drive, and the spares left are counted by kind.")
    else:
        out.append("The groups and their tiles are listed below.")
    out.append("")
    body = []
    for group in sorted(groups, key=lambda group: (group[1], group[0])):
        tile = tile_box(*group)
        ties = sum(1 for name in groups[group] if spares[name]["kind"] == "tielo")
        body.append([f"spare_{group[0]}_{group[1]}", f"{group[0]}, {group[1]}", f"{tile[0]:.2f}", f"{tile[1]:.2f}",
                     f"{tile[2]:.2f}", f"{tile[3]:.2f}", len(groups[group]) - ties, ties])
        if args.connections:
            taken = [f"{spares[name]['kind']}_{spares[name]['index']} ({', '.join(output_nets(name)) or 'no output'})"
                     for name in by_kind(name for name in groups[group] if name in used)]
            left = [spares[name]["kind"] for name in left_in(groups[group])]
            body[-1] += [", ".join(taken) or "none",
                         ", ".join(f"{kind} {left.count(kind)}" for kind in order if kind in left) or "none"]
    widths = [14, 8, 10, 10, 10, 10, 8, 8]
    heading = ["Group", "Tile", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)", "Spares", "Tie cells"]
    if args.connections:
        widths += [36, 30]
        heading += ["Used", "Left"]
    out += list_table("Spare-cell groups", widths, heading, body)
    if args.connections:
        out.append("The spares used and left are counted by kind below.")
        out.append("")
        body = []
        for kind in order:
            if kind == "tielo":
                continue
            names = [name for name in spares if spares[name]["kind"] == kind]
            taken = sum(1 for name in names if name in used)
            body.append([kind, KINDS[kind], len(names), taken, len(names) - taken])
        body.append(["Total", "", sum(row[2] for row in body), sum(row[3] for row in body),
                     sum(row[4] for row in body)])
        out += list_table("Spares by kind", [12, 22, 10, 10, 10], ["Kind", "Cell", "Spares", "Used", "Left"], body)
    for group in sorted(groups, key=lambda group: (group[1], group[0])):
        tile = tile_box(*group)
        out.append(f"Group spare_{group[0]}_{group[1]} stands in tile ({tile[0]:.2f}, {tile[1]:.2f}) to "
                   f"({tile[2]:.2f}, {tile[3]:.2f}) um. Its cells are placed at the lower-left corners below.")
        out.append("")
        names = by_kind(groups[group])
        body = []
        for name in names:
            master = components.get(name, (KINDS[spares[name]["kind"]], None))[0]
            if name in places:
                box, orient, status = places[name]
                body.append([name, master, f"{box[0]:.2f}", f"{box[1]:.2f}", orient])
            else:
                body.append([name, master, "-", "-", "-"])
        out += list_table(f"Group spare_{group[0]}_{group[1]}", [30, 22, 12, 12, 10],
                          ["Instance", "Master", "x (um)", "y (um)", "Orientation"], body)
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as table:
        table.write("\n".join(out))

if problems:
    print(f"Spares: FAIL ({len(problems)} problem{'s' if len(problems) > 1 else ''})")
    sys.exit(1)
used_count = f"{len(used)} used, " if args.connections else ""
print(f"Spares: PASS ({len(groups)} groups, {total_cells} cells, {used_count}{total_inputs} inputs tied)")
