#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_recovery.py    Hold-buffer and drop targets of release 1.3
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the full sign-off run")
parser.add_argument("--summary", required=True, help="summary.tsv of make power-table")
parser.add_argument("--hold-total", type=int, required=True)
parser.add_argument("--hold-macro", type=int, required=True)
parser.add_argument("--vdd-below", type=float, required=True, help="drop on VDD in percent")
parser.add_argument("--vss-below", type=float, required=True, help="drop on VSS in percent")
args = parser.parse_args()


def fail(message):
    print(f"Recovery: FAIL, {message}")
    sys.exit(1)


# Hold buffers by class, from the power table of the same layout
summary = {}
try:
    for line in open(args.summary):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"unreadable summary line: {line.strip()}")
        summary[fields[0]] = fields[1]
except OSError as error:
    fail(str(error))
try:
    hold_total = int(summary["hold.total"])
    hold_macro = int(summary["hold.macro_input"])
except (KeyError, ValueError):
    fail("the summary gives no hold.total or hold.macro_input")

# Drop per rail, from the sign-off run's ir items
try:
    report = json.load(open(args.report))
    items = report["checks"]["ir"]["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no ir items in {args.report} ({error})")
drops = {}
for item in items:
    match = re.match(r"drop/(\w+)$", item.get("name", ""))
    if not match:
        continue
    value = re.match(r"([0-9.]+) %", item.get("text", ""))
    if not value:
        fail(f"unreadable ir item: {item}")
    drops[match.group(1)] = float(value.group(1))
if "VDD" not in drops or "VSS" not in drops:
    fail(f"the ir check gives {sorted(drops)}, not VDD and VSS")

rows = [
    ("hold buffers", hold_total, args.hold_total, hold_total <= args.hold_total, "at most"),
    ("hold buffers on macro inputs", hold_macro, args.hold_macro, hold_macro <= args.hold_macro, "at most"),
    ("VDD drop (%)", drops["VDD"], args.vdd_below, drops["VDD"] < args.vdd_below, "below"),
    ("VSS drop (%)", drops["VSS"], args.vss_below, drops["VSS"] < args.vss_below, "below"),
]
for name, value, bound, ok, relation in rows:
    print(f"{'PASS' if ok else 'FAIL'}  {name:30s} {value:>10} ({relation} {bound})")
failed = [row[0] for row in rows if not row[3]]
if failed:
    fail(", ".join(failed))
print("Recovery: PASS")
