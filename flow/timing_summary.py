#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_summary.py    Slack, worst paths and port margins of a sign-off run
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

from rst_table import list_table
from signoff_run import CORNERS, MODES, corner_folders


def fail(message):
    sys.exit(f"timing_summary: {message}")


parser = argparse.ArgumentParser(description="Timing tables of a sign-off run folder")
parser.add_argument("run_folder", help="folder of one sign-off run (report.json, timing/)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ======================================================================
# Run
# ======================================================================

report_file = os.path.join(args.run_folder, "report.json")
try:
    report = json.load(open(report_file))
    figures = report["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{report_file}: {error}")
layouts = [f"{path} (SHA-256 {digest[:12]})" for path, digest in sorted(report.get("inputs", {}).items())
           if path.endswith(".def")]

timing = os.path.join(args.run_folder, "timing")
folders = corner_folders(timing, fail)

# ======================================================================
# Port groups
# ======================================================================

sample_inputs = [f"smp_data[{bit}]" for bit in range(10)] + ["smp_valid", "smp_seg_sync", "smp_fld_sync"]
symbol_outputs = [f"out_soft[{bit}]" for bit in range(10)] + [f"out_dec[{bit}]" for bit in range(3)] \
    + ["out_valid", "out_seg_sync", "out_fld_sync"]
all_modes = MODES
scan_modes = ["scan_shift", "scan_capture"]
port_groups = [
    ("smp_* samples", "input", sample_inputs, ["func", "bist"]),
    ("out_* symbols", "output", symbol_outputs, ["func", "bist"]),
    ("smp_* scan in and scan enable", "input", sample_inputs, scan_modes),
    ("out_* scan out", "output", symbol_outputs, scan_modes),
    ("tdi, tms", "input", ["tdi", "tms"], all_modes),
    ("tdo", "output", ["tdo"], all_modes),
    ("trst_n (bound)", "input", ["trst_n"], all_modes),
    ("spi_sclk, spi_cs_n, spi_mosi, test_mode, rst_n (bound)", "input",
     ["spi_sclk", "spi_cs_n", "spi_mosi", "test_mode", "rst_n"], all_modes),
    ("spi_miso, irq, lock (bound)", "output", ["spi_miso", "irq", "lock"], all_modes),
]

# ======================================================================
# Slack tables
# ======================================================================

results = {}
for (mode, corner), folder in folders.items():
    table = os.path.join(timing, mode, folder, "sta.tsv")
    worst = {"max": None, "min": None}
    negative = {"max": 0.0, "min": 0.0}
    ports = {}
    delays = {}
    bounds = {}
    try:
        lines = open(table)
    except OSError as error:
        fail(f"{table}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("sdc\tset_input_delay") or line.startswith("sdc\tset_output_delay"):
            fields = line.rstrip("\n").split("\t")
            port = fields[-1].replace("ports:", "")
            clock = fields[fields.index("-clock") + 1].replace("clocks:", "") if "-clock" in fields else "-"
            value = float(fields[2])
            sides = [side for side in ("min", "max") if f"-{side}" in fields] or ["min", "max"]
            for side in sides:
                delays.setdefault(port, set()).add((side, value, clock, "-clock_fall" in fields))
            continue
        if line.startswith("sdc\tset_max_delay"):
            fields = line.rstrip("\n").split("\t")
            for position, word in enumerate(fields[:-1]):
                if word in ("-from", "-to"):
                    for port in fields[position + 1].split():
                        if port.startswith("ports:"):
                            bounds[port.replace("ports:", "")] = float(fields[-1])
            continue
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        except (IndexError, ValueError):
            fail(f"{table}:{number}: unreadable slack line")
        if side not in worst:
            fail(f"{table}:{number}: unknown side {side}")
        if worst[side] is None or slack < worst[side][0]:
            worst[side] = (slack, startpoint, endpoint)
        negative[side] += min(slack, 0.0)
        for port in (endpoint, startpoint):
            if "/" not in port:
                key = (port, side)
                ports[key] = min(ports.get(key, slack), slack)
    lines.close()
    if worst["max"] is None or worst["min"] is None:
        fail(f"{table}: no setup or no hold slack")
    for side, check in (("max", "setup"), ("min", "hold")):
        name = f"{check}_slack_{mode}_{folder}_ns"
        if name not in figures:
            fail(f"{report_file}: no figure {name}")
        if abs(figures[name] - worst[side][0]) > 0.0005:
            fail(f"{table}: worst {check} slack {worst[side][0]:.4f} is not the run's {name} {figures[name]:.4f}")
    results[(mode, corner)] = dict(worst=worst, negative=negative, ports=ports, delays=delays, bounds=bounds)

# ======================================================================
# Tables
# ======================================================================


def number(value):
    return f"{value:+.3f}"


def point(name):
    return f"``{name}``" if name else "-"


layout = " and ".join(layouts) if layouts else "a layout that the run does not name"
out = [
    ".. " + "-" * 70,
    f".. {os.path.basename(args.out)}    Timing of the sign-off run by mode and corner",
    ".. " + "-" * 70,
    f".. Written by flow/timing_summary.py from {args.run_folder} ({layout}).",
    ".. Regenerated by make handoff-docs; edits are lost.",
    "",
    f"flow/timing_summary.py reads the sign-off run {args.run_folder}, which timed {layout}. "
    "Slack is in ns, and TNS is the sum of the negative slacks of all endpoints.",
    "",
]
body = []
for mode in MODES:
    for corner in CORNERS:
        result = results[(mode, corner)]
        body.append([mode, folders[(mode, corner)], number(result["worst"]["max"][0]),
                     f"{result['negative']['max']:.3f}", number(result["worst"]["min"][0]),
                     f"{result['negative']['min']:.3f}"])
out += list_table("Worst slack and TNS", [14, 18, 12, 12, 12, 12],
                  ["Mode", "Corner", "Setup", "Setup TNS", "Hold", "Hold TNS"], body)

out.append("The worst setup and hold path of each mode and corner runs between the points below.")
out.append("")
body = []
for mode in MODES:
    for corner in CORNERS:
        for side, check in (("max", "setup"), ("min", "hold")):
            slack, start, end = results[(mode, corner)]["worst"][side]
            body.append([mode, corner, check, number(slack), point(start), point(end)])
out += list_table("Worst paths", [12, 6, 6, 8, 34, 34],
                  ["Mode", "Corner", "Check", "Slack", "Startpoint", "Endpoint"], body)


def budget(ports, mode):
    limits = {results[(mode, "slow")]["bounds"].get(port) for port in ports} - {None}
    if limits:
        return ", ".join(f"at most {limit:g}" for limit in sorted(limits))
    entries = set()
    for port in ports:
        entries |= results[(mode, "slow")]["delays"].get(port, set())
    if not entries:
        return "bound only"
    text = []
    for clock in sorted({entry[2] for entry in entries}):
        low = [entry[1] for entry in entries if entry[2] == clock and entry[0] == "min"]
        high = [entry[1] for entry in entries if entry[2] == clock and entry[0] == "max"]
        edge = " fall" if any(entry[3] for entry in entries if entry[2] == clock) else ""
        text.append(f"{min(low):g} to {max(high):g} ({clock}{edge})")
    return ", ".join(text)


out.append("The margin of a port budget is the worst slack of the paths that start at its inputs or end "
           "at its outputs. Ports marked bound have a maximum delay in place of a budget and no hold check. "
           "A dash stands where no endpoint of the run has its worst path from or to the ports.")
out.append("")
body = []
for label, direction, ports, group_modes in port_groups:
    for mode in group_modes:
        row = [label, mode, budget(ports, mode)]
        for side in ("max", "min"):
            for corner in CORNERS:
                values = [results[(mode, corner)]["ports"].get((port, side)) for port in ports]
                values = [value for value in values if value is not None]
                row.append(number(min(values)) if values else "-")
        body.append(row)
out += list_table("Port budget margins (ns)", [22, 11, 17, 7, 7, 7, 7, 7, 7],
                  ["Ports", "Mode", "Budget (ns)", "Setup slow", "Setup typ", "Setup fast",
                   "Hold slow", "Hold typ", "Hold fast"], body)

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as table:
    table.write("\n".join(out))
print(f"timing_summary: {len(MODES)} modes at {len(CORNERS)} corners from {args.run_folder}")
