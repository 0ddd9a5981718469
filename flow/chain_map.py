#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chain_map.py    Scan chain table from the chain map and netlist
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

from rst_table import list_table


def fail(message):
    sys.exit(f"chain_map: {message}")


parser = argparse.ArgumentParser(description="Scan chain table of a final layout")
parser.add_argument("chain_map", help="scan_chains.tsv of the stitching step")
parser.add_argument("netlist", help="final Verilog netlist")
parser.add_argument("--out", required=True, help="table to write (.rst)")
parser.add_argument("--run", default="", help="layout run that made the inputs")
parser.add_argument("--shift-mhz", type=float, default=20.0)
args = parser.parse_args()


def digest(path):
    try:
        with open(path, "rb") as data:
            return hashlib.sha256(data.read()).hexdigest()[:12]
    except OSError as error:
        fail(f"{path}: {error.strerror}")


map_digest = digest(args.chain_map)
netlist_digest = digest(args.netlist)

# ======================================================================
# Chain map
# ======================================================================

chains = {}
for number, line in enumerate(open(args.chain_map).read().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
            or fields[2] not in ("flop", "lockup") or fields[4] not in ("core_clk", "sym_clk"):
        fail(f"{args.chain_map}:{number}: not a chain map line: {line!r}")
    chain, position, element, name, clock = fields
    chains.setdefault(int(chain), []).append((int(position), element, name.replace("\\", ""), clock))
if not chains:
    fail(f"{args.chain_map}: no chain")

# ======================================================================
# Netlist
# ======================================================================

text = open(args.netlist).read()
module = re.search(r"^module\s+mirabelle_dfe\b.*?;(.*)^endmodule", text, re.M | re.S)
if not module:
    fail(f"{args.netlist}: no module mirabelle_dfe")

cells = {}
drivers = {}
loads = {}
output_pins = {"X", "Y", "Q", "Q_N", "p2c", "L_HI", "L_LO", "GCLK"}
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
for statement in module.group(1).split(";"):
    match = instance_pattern.match(statement)
    if not match or match.group(1) in ("wire", "input", "output", "inout", "assign"):
        continue
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    pins = {}
    for pin, net in pin_pattern.findall(body):
        if not net:
            continue
        net = net.strip().lstrip("\\")
        pins[pin] = net
        if pin in output_pins:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
    cells[name] = (cell, pins)
if not cells:
    fail(f"{args.netlist}: no cell instance")

pad_ports = {}
for name, (cell, pins) in cells.items():
    if name.startswith("u_pad_") and "pad" in pins:
        pad_ports[name] = pins["pad"]


# Repair buffers, delay cells and inverter pairs stand on the scan paths;
# an odd count of inverters would invert the chain, and is not passed.
def passes_through(cell):
    return re.match(r"sg13g2_(buf|dlygate|inv)", cell) is not None


def inverts(cell):
    return cell.startswith("sg13g2_inv")


def output_of(pins):
    return pins.get("X", pins.get("Y"))


def pad_behind(net, steps=12):
    inverted = False
    while steps > 0 and net in drivers:
        name, pin = drivers[net]
        cell, pins = cells[name]
        if name in pad_ports and pin == "p2c":
            return None if inverted else pad_ports[name]
        if not passes_through(cell):
            return None
        inverted ^= inverts(cell)
        net = pins["A"]
        steps -= 1
    return None


def pad_ahead(net, steps=12):
    frontier = [(net, steps, False)]
    while frontier:
        net, left, inverted = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if name in pad_ports and pin == "c2p" and not inverted:
                return pad_ports[name]
            through = passes_through(cell) and pin == "A" or cell.startswith("sg13g2_mux2") and pin in ("A0", "A1")
            if through and left > 0 and output_of(pins):
                frontier.append((output_of(pins), left - 1, inverted ^ inverts(cell)))
    return None


def element_driving(net, steps=12):
    inverted = False
    while steps > 0 and net in drivers:
        name, pin = drivers[net]
        cell, pins = cells[name]
        if not passes_through(cell):
            return None if inverted else name
        inverted ^= inverts(cell)
        net = pins["A"]
        steps -= 1
    return None


# ======================================================================
# Chains
# ======================================================================

rows = []
lengths = {}
lockup_total = 0
for chain in sorted(chains):
    elements = chains[chain]
    flops = [element for element in elements if element[1] == "flop"]
    lockups = [element for element in elements if element[1] == "lockup"]
    if not flops:
        fail(f"chain {chain} holds no flop")
    for position, element, name, clock in elements:
        if name not in cells:
            fail(f"chain {chain}: {name} is not in {args.netlist}")
        cell = cells[name][0]
        if element == "flop" and not cell.startswith("sg13g2_sdf"):
            fail(f"chain {chain}: {name} is a {cell}, not a scan flop")
        if element == "lockup" and cell != "sg13g2_dllrq_1":
            fail(f"chain {chain}: lockup {name} is a {cell}")
    if [element[0] for element in flops] != list(range(len(flops))):
        fail(f"chain {chain}: flop positions do not run from 0 to {len(flops) - 1}")

    head_pins = cells[flops[0][2]][1]
    gate = element_driving(head_pins.get("SCD", ""))
    scan_in = pad_behind(cells[gate][1].get("A", "")) if gate in cells else None
    if scan_in is None:
        fail(f"chain {chain}: no input pad found behind the scan input of {flops[0][2]}")

    scan_out = None
    tail = lockups[-1][2] if lockups and lockups[-1][0] == flops[-1][0] else flops[-1][2]
    for name, (cell, pins) in cells.items():
        if name.startswith("u_core.u_test_ctrl.u_scan_out") and element_driving(pins.get("A", "")) == tail:
            scan_out = pad_ahead(pins["X"])
            break
    if scan_out is None:
        fail(f"chain {chain}: no output pad found after {tail}")

    changes = []
    for position, element, name, clock in lockups:
        after = [flop[3] for flop in flops if flop[0] == position + 1]
        target = after[0] if after else "scan out"
        changes.append(f"{position} ({clock} to {target})")
    lockup_total += len(lockups)
    lengths[chain] = len(flops)
    rows.append([chain, scan_in, scan_out, len(flops), len(lockups), ", ".join(changes) or "none",
                 f"``{flops[0][2]}`` ({flops[0][3]})", f"``{flops[-1][2]}`` ({flops[-1][3]})"])

# ======================================================================
# Table
# ======================================================================

run = f"layout run {args.run}" if args.run else "an unnumbered layout run"
source = (f"{args.chain_map} (SHA-256 {map_digest}) and {args.netlist} (SHA-256 {netlist_digest}), "
          f"{run}")
longest = max(lengths.values())
shortest = min(lengths.values())
period_ns = 1000.0 / args.shift_mhz


name = os.path.basename(args.out)
out = [
    ".. " + "-" * 70,
    f".. {name}    Scan chains of the final layout",
    ".. " + "-" * 70,
    f".. Written by flow/chain_map.py from {source}.",
    ".. Regenerated by make handoff-docs; edits are lost.",
    "",
    f"flow/chain_map.py reads the chains from {source}, and traces the scan-in and scan-out pads "
    "through the netlist. A lockup is placed after the flip-flop at the given position, counted from 0 "
    "at the scan input.",
    "",
]
out += list_table("Scan chains", [5, 10, 10, 7, 7, 20, 21, 20],
                  ["Chain", "Scan in", "Scan out", "Length", "Lockups", "Lockup after", "First flip-flop",
                   "Last flip-flop"], rows)
out.append(f"The shift figures below follow from the longest chain at {args.shift_mhz:g} MHz.")
out.append("")
out += list_table("Shift figures", [40, 20], ["Figure", "Value"], [
    ["Flip-flops on the chains", sum(lengths.values())],
    ["Lockup latches", lockup_total],
    ["Longest and shortest chain", f"{longest} and {shortest}"],
    ["Longest over shortest", f"{100.0 * (longest - shortest) / shortest:.2f}%"],
    [f"Shift pass ({longest} clocks at {args.shift_mhz:g} MHz)", f"{longest * period_ns / 1000.0:.2f} us"],
])

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as table:
    table.write("\n".join(out))
print(f"chain_map: {len(rows)} chains, {sum(lengths.values())} flops, {lockup_total} lockups, "
      f"longest {longest} from {args.chain_map}")
