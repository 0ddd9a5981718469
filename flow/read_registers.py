#!/usr/bin/env python3
# ----------------------------------------------------------------------
# read_registers.py    Distance from macro DOUT pins to read registers
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys


def fail(message):
    print(f"read_registers: {message}")
    print("Read registers: FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Distance from each macro DOUT pin to its read register")
parser.add_argument("def_file")
parser.add_argument("lef_files", nargs="+", help="macro and standard-cell LEF files")
parser.add_argument("--limit", type=float, default=50.0, help="largest distance, um")
parser.add_argument("--out", help="table to write (.rst)")
parser.add_argument("--run", default="", help="layout run that made the DEF")
parser.add_argument("--list", action="store_true", help="list every DOUT bit")
args = parser.parse_args()

# ======================================================================
# LEF
# ======================================================================

macros = {}
for lef_file in args.lef_files:
    try:
        text = open(lef_file).read()
    except OSError as error:
        fail(f"{lef_file}: {error.strerror}")
    found = 0
    for name, body in re.findall(r"^\s*MACRO[ \t]+(\S+)[ \t]*$(.*?)^\s*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            fail(f"{lef_file}: macro {name} has no SIZE")
        origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
        shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN[ \t]+(\S+)[ \t]*$(.*?)^\s*END[ \t]+\1[ \t]*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            points = []
            for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
                for shape in re.findall(r"^\s*(?:RECT|POLYGON)\s+([^;]*);", port, re.M):
                    numbers = [float(value) for value in shape.split() if not value.isalpha()]
                    points += list(zip(numbers[0::2], numbers[1::2]))
            if not points:
                continue
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            centre = ((min(xs) + max(xs)) / 2 + shift[0], (min(ys) + max(ys)) / 2 + shift[1])
            pins[pin] = (direction.group(1) if direction else "", centre)
        macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
        found += 1
    if not found:
        fail(f"{lef_file}: no MACRO")


def place(size, orient, point):
    width, height = size
    x, y = point
    turns = {
        "N":  (x, y),
        "S":  (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W":  (height - y, x),
        "E":  (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }
    if orient not in turns:
        fail(f"unknown orientation {orient}")
    return turns[orient]


# ======================================================================
# DEF
# ======================================================================

try:
    with open(args.def_file, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()[:12]
    lines = open(args.def_file).read().splitlines()
except OSError as error:
    fail(f"{args.def_file}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


top_level = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID|HISTORY)\b.*;$")
skipped = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
           "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "SLOTS")
component_pattern = re.compile(r"^- (\S+) (\S+)((?: \+ .*?)*) ;$")
placement_pattern = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
attribute_pattern = re.compile(r"^(SOURCE \w+|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+|UNPLACED|"
                               r"HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+|WEIGHT \d+|REGION \S+)$")
connection_pattern = re.compile(r"\( (\S+) (\S+) (?:\+ SYNTHESIZED )?\)")

units = None
components = {}
nets = {}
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
        placed = (int(spot.group(1)), int(spot.group(2)), spot.group(3)) if spot else None
        components[unescape(name)] = (master, placed)
        continue

    # NETS: connections stand before the first "+", wiring after it
    if not statement and not in_wiring:
        if not text.startswith("- "):
            fail(f"{args.def_file}:{number}: unparsed net line: {text!r}")
    if ";" in text[:-1]:
        fail(f"{args.def_file}:{number}: more than one statement on a line: {text!r}")
    if not in_wiring:
        before = text.split(" + ")[0] if " + " in text else text
        if text.startswith("+ "):
            before = ""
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
        pins = connection_pattern.findall(rest)
        if connection_pattern.sub("", rest).strip():
            fail(f"{args.def_file}:{number}: unparsed net connections: {rest!r}")
        nets[unescape(parts[1])] = [(unescape(instance), pin) for instance, pin in pins]

if section is not None:
    fail(f"{args.def_file}: section {section} has no END")
if not design_end:
    fail(f"{args.def_file}: no END DESIGN")
if units is None:
    fail(f"{args.def_file}: no UNITS line")
for head, found in (("COMPONENTS", components), ("NETS", nets)):
    if head not in declared:
        fail(f"{args.def_file}: no {head} section")
    if declared[head] != len(found):
        fail(f"{args.def_file}: {head} declares {declared[head]} and holds {len(found)}")

net_of = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            continue
        if (instance, pin) in net_of:
            fail(f"{args.def_file}: {instance} {pin} is on nets {net_of[(instance, pin)]} and {net}")
        net_of[(instance, pin)] = net

# ======================================================================
# DOUT paths
# ======================================================================


def pin_position(instance, pin):
    master, placed = components[instance]
    if master not in macros:
        fail(f"no LEF for {master} of {instance}")
    if placed is None:
        fail(f"{instance} is not placed")
    size, pins = macros[master]
    if pin not in pins:
        fail(f"{master} has no pin {pin} in its LEF")
    x, y = place(size, placed[2], pins[pin][1])
    return placed[0] / units + x, placed[1] / units + y


def passes_through(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def endpoints(net, through, depth=8):
    found = []
    for instance, pin in nets[net]:
        if instance == "PIN":
            found.append(("port", instance, pin, through))
            continue
        master = components[instance][0] if instance in components else None
        if master is None:
            fail(f"net {net}: {instance} is not in COMPONENTS")
        if master not in macros:
            fail(f"no LEF for {master} of {instance}")
        direction = macros[master][1].get(pin, ("", None))[0]
        if direction != "INPUT":
            continue
        if passes_through(master) and depth > 0:
            output = net_of.get((instance, "X"))
            if output is None:
                found.append(("open", instance, pin, through + [instance]))
            else:
                found += endpoints(output, through + [f"{instance} ({master})"], depth - 1)
        elif is_register(master) and pin == "D":
            found.append(("register", instance, pin, through))
        else:
            found.append(("other", instance, pin, through))
    return found


macro_pattern = re.compile(r"^u_core\.\w+\.g_macro\.u_macro$")
dout_pattern = re.compile(r"^([AB])_DOUT\[(\d+)\]$")
instances = sorted(name for name, (master, placed) in components.items()
                   if master.startswith("RM_IHPSG13_") and macro_pattern.match(name))
if len(instances) != 13:
    fail(f"{args.def_file}: found {len(instances)} macros u_core.*.g_macro.u_macro, expected 13")

rows = []
problems = []
buffered = []
listing = []
for instance in instances:
    master = components[instance][0]
    if master not in macros:
        fail(f"no LEF for {master} of {instance}")
    douts = sorted((pin for pin in macros[master][1] if dout_pattern.match(pin)),
                   key=lambda pin: (pin[0], int(dout_pattern.match(pin).group(2))))
    if not douts:
        fail(f"{master} has no DOUT pin in its LEF")
    distances = []
    worst_pin = ""
    over = 0
    missing = 0
    through_count = 0
    for pin in douts:
        net = net_of.get((instance, pin))
        if net is None:
            problems.append(f"{instance} {pin}: on no net")
            missing += 1
            continue
        ends = endpoints(net, [])
        registers = [end for end in ends if end[0] == "register"]
        others = [end for end in ends if end[0] != "register"]
        if len(registers) != 1 or others:
            loads = "".join(f", {load} {load_pin} ({kind})" for kind, load, load_pin, through in others)
            problems.append(f"{instance} {pin}: net {net} reaches {len(registers)} registers{loads}")
            missing += 1
            continue
        kind, register, register_pin, through = registers[0]
        pin_x, pin_y = pin_position(instance, pin)
        d_x, d_y = pin_position(register, "D")
        distance = abs(pin_x - d_x) + abs(pin_y - d_y)
        if through:
            through_count += 1
            buffered.append(f"{instance} {pin} reaches {register} through {', '.join(through)}")
        if not distances or distance > max(distances):
            worst_pin = pin
        distances.append(distance)
        if distance > args.limit:
            over += 1
        listing.append(f"{instance} {pin} ({pin_x:.2f}, {pin_y:.2f}) {register} D ({d_x:.2f}, {d_y:.2f}) "
                       f"{distance:.2f} um")
    worst = max(distances) if distances else 0.0
    mean = sum(distances) / len(distances) if distances else 0.0
    short = instance[len("u_core."):].split(".")[0]
    rows.append(dict(instance=instance, wrapper=short, master=master, bits=len(douts), worst=worst,
                     worst_pin=worst_pin, mean=mean, over=over, missing=missing, through=through_count,
                     distances=distances))

# ======================================================================
# Report
# ======================================================================

print(f"read_registers: {args.def_file} (SHA-256 {digest}), limit {args.limit:g} um")
print(f"{'Instance':36} {'Master':32} {'Bits':>4} {'Worst':>8} {'Worst bit':>12} {'Mean':>8} {'Over':>5} "
      f"{'Buffered':>8} {'No register':>11}")
for row in rows:
    print(f"{row['instance']:36} {row['master']:32} {row['bits']:4d} {row['worst']:8.2f} {row['worst_pin']:>12} "
          f"{row['mean']:8.2f} {row['over']:5d} {row['through']:8d} {row['missing']:11d}")
every = [distance for row in rows for distance in row["distances"]]
bits = sum(row["bits"] for row in rows)
over = sum(row["over"] for row in rows)
missing = sum(row["missing"] for row in rows)
through_total = sum(row["through"] for row in rows)
total_worst = max(every) if every else 0.0
total_mean = sum(every) / len(every) if every else 0.0
print(f"{'Total':69} {bits:4d} {total_worst:8.2f} {'':>12} {total_mean:8.2f} {over:5d} {through_total:8d} "
      f"{missing:11d}")
for line in problems:
    print(f"no register: {line}")
if args.list:
    for line in buffered:
        print(f"through a buffer: {line}")
    for line in listing:
        print(line)
elif buffered:
    print(f"{len(buffered)} bits reach their register through a buffer (--list names them)")

if args.out:
    run = f"layout run {args.run}" if args.run else "an unnumbered layout run"
    source = f"{args.def_file} ({run}, SHA-256 {digest})"
    name = os.path.basename(args.out)
    out = [
        ".. " + "-" * 70,
        f".. {name}    Read registers of the final layout",
        ".. " + "-" * 70,
        f".. Written by flow/read_registers.py from {source}.",
        ".. Regenerated by make handoff-docs; edits are lost.",
        "",
        f"flow/read_registers.py measures, in {source}, the Manhattan distance from each DOUT pin of a macro "
        f"to the D pin of the flip-flop that registers it, against a limit of {args.limit:g} um. "
        "A bit that reaches its register through a buffer is counted as buffered.",
        "",
        ".. list-table:: Read registers by macro",
        "   :header-rows: 1",
        "   :widths: 12 28 6 10 12 10 8 8 8",
        "",
    ]
    heading = ["Wrapper", "Macro", "Bits", "Worst (um)", "Worst bit", "Mean (um)", "Over limit", "Buffered",
               "No register"]
    body = [[row["wrapper"], row["master"], row["bits"], f"{row['worst']:.2f}", row["worst_pin"] or "-",
             f"{row['mean']:.2f}", row["over"], row["through"], row["missing"]] for row in rows]
    body.append(["Total", "", bits, f"{total_worst:.2f}", "", f"{total_mean:.2f}", over, through_total, missing])
    for row in [heading] + body:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}".rstrip() for cell in row[1:]]
    out.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as table:
        table.write("\n".join(out))

if over or missing:
    print(f"Read registers: FAIL ({over} of {bits} bits over {args.limit:g} um, {missing} without a register)")
    sys.exit(1)
print(f"Read registers: PASS ({bits} bits within {args.limit:g} um)")
