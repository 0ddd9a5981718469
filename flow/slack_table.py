#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_table.py    Failing endpoints of a sign-off run by class
# ----------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

from rst_table import list_table
from signoff_run import MODES, corner_folders


# Field counts of each line kind of sta.tsv, as (least, most); None
# means any count from the least
LINE_FIELDS = {
    "sdc": (3, None), "call": (5, 5), "cell": (3, None), "cell_arc": (6, 6),
    "clock": (5, 5), "diode": (2, 2), "end": (1, 1), "loaded": (2, 2),
    "macro_pin": (2, 2), "pad": (3, 3), "port": (7, 8), "register": (8, 8),
    "sink": (4, 4), "slack": (7, 7), "width": (3, 3), "worst": (3, 3),
}

# The final stage runs from the d(n-1) register through the selected
# multiple of b(1), the 26-bit sum and the slicer into the registers of
# S(n) and d(n) (slicer.sv: s_sum and dec, loaded on final_clk). Only
# their functional D pin ends it; SCD is the scan path.
FINAL_STAGE = re.compile(r"^u_core\.u_slicer\.(dec|s_sum)\[\d+\]\S*/D$")

CLASSES = ["reset recovery and removal", "port", "crossing", "macro input", "clock-gate enable",
           "final stage", "macro read", "register to register"]


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class StaRun:
    """Per-endpoint slacks of one mode and corner, with the cells and clocks behind them"""

    def __init__(self, path):
        self.path = path
        self.slacks = []
        self.cells = {}
        self.clocks = collections.defaultdict(set)
        self.ports = set()
        self.port_clocks = collections.defaultdict(set)
        self.worst = {}
        ended = False
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        if lines and lines[-1] == "":
            lines.pop()
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            kind = fields[0]
            if ended:
                fail(f"{path}:{number}: line after the end line")
            if kind not in LINE_FIELDS:
                fail(f"{path}:{number}: unknown line kind '{kind}'")
            least, most = LINE_FIELDS[kind]
            if len(fields) < least or (most is not None and len(fields) > most):
                fail(f"{path}:{number}: {kind} line with {len(fields)} fields")
            if kind == "slack":
                self.read_slack(fields, number)
            elif kind == "cell":
                for name in fields[3:]:
                    self.cells[name] = fields[1]
            elif kind == "sink":
                instance = instance_of(fields[2])
                if instance is None:
                    fail(f"{path}:{number}: sink {fields[2]} is not a pin")
                self.clocks[instance].add(fields[1])
            elif kind == "port":
                self.ports.add(fields[1])
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                self.read_port_delay(fields, number)
            elif kind == "worst":
                self.worst[fields[1]] = self.number(fields[2], number)
            elif kind == "end":
                ended = True
        if not ended:
            fail(f"{path}: no end line, the file is cut short")
        if not self.slacks:
            fail(f"{path}: no slack lines")

    def number(self, text, line):
        try:
            return float(text)
        except ValueError:
            fail(f"{self.path}:{line}: '{text}' is not a number")

    def read_slack(self, fields, line):
        _, side, role, is_port, slack, end, start = fields
        if side not in ("max", "min") or is_port not in ("0", "1"):
            fail(f"{self.path}:{line}: slack line with side '{side}' and port flag '{is_port}'")
        self.slacks.append((side, role, is_port == "1", self.number(slack, line), end, start))

    def read_port_delay(self, fields, line):
        clocks = [field[len("clocks:"):] for field in fields if field.startswith("clocks:")]
        ports = [field[len("ports:"):] for field in fields if field.startswith("ports:")]
        if len(clocks) != 1 or not ports:
            fail(f"{self.path}:{line}: {fields[1]} without one clock and its ports")
        for port in ports:
            self.port_clocks[port].add(clocks[0])

    def clocks_of(self, point):
        if point in self.ports:
            return self.port_clocks.get(point, set())
        return self.clocks.get(instance_of(point), set())

    def path_class(self, role, is_port, end, start):
        if role in ("recovery", "removal"):
            return "reset recovery and removal"
        if is_port or start in self.ports:
            return "port"
        start_clocks = self.clocks_of(start)
        end_clocks = self.clocks_of(end)
        if start_clocks and end_clocks and not start_clocks & end_clocks:
            return "crossing"
        end_cell = self.cells.get(instance_of(end), "")
        if end_cell.startswith("RM_IHPSG13_"):
            return "macro input"
        if "lgcp" in end_cell and end.endswith("/GATE"):
            return "clock-gate enable"
        if FINAL_STAGE.match(end):
            return "final stage"
        if self.cells.get(instance_of(start), "").startswith("RM_IHPSG13_"):
            return "macro read"
        return "register to register"


def unit_of(end, is_port):
    if is_port:
        return "(ports)"
    parts = re.split(r"[./]", end)
    if parts[0] != "u_core":
        return "(top)"
    return parts[1] if len(parts) > 2 else "u_core"


def run_folders(timing):
    return {(mode, corner): os.path.join(timing, mode, name, "sta.tsv")
            for (mode, corner), name in corner_folders(timing, fail).items()}


def layout_of(run_folder):
    report_file = os.path.join(run_folder, "report.json")
    try:
        inputs = json.load(open(report_file))["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report_file}: {error}")
    layouts = [f"{path} (SHA-256 {digest[:12]})" for path, digest in sorted(inputs.items()) if path.endswith(".def")]
    if not layouts:
        fail(f"{report_file}: no layout among the inputs")
    return ", ".join(layouts)


def ns(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints of a sign-off run by class and unit")
    parser.add_argument("run_folder", help="sign-off run folder (report.json, timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--near", type=float, help="also count setup endpoints with slack below this (ns)")
    args = parser.parse_args()

    layout = layout_of(args.run_folder)
    folders = run_folders(os.path.join(args.run_folder, "timing"))

    # ==================================================================
    # Failing endpoints
    # ==================================================================

    summary = []
    sections = []
    class_tables = []
    for (mode, corner), path in folders.items():
        run = StaRun(path)
        failing = {"max": {}, "min": {}}
        final_worst = {}
        near = set()
        for side, role, is_port, slack, end, start in run.slacks:
            path_class = run.path_class(role, is_port, end, start)
            if FINAL_STAGE.match(end):
                final_worst[side] = min(slack, final_worst.get(side, slack))
            if side == "max" and args.near is not None and slack < args.near:
                near.add(end)
            if slack >= 0:
                continue
            key = (path_class, unit_of(end, is_port), end)
            failing[side][key] = min(slack, failing[side].get(key, slack))

        row = [mode, os.path.basename(os.path.dirname(path))]
        for side in ("max", "min"):
            ends = {end for _, _, end in failing[side]}
            row += [len(ends), ns(run.worst[side]) if side in run.worst else "none"]
        row += [ns(final_worst[side]) if side in final_worst else "none" for side in ("max", "min")]
        if args.near is not None:
            row.append(len(near))
        summary.append(row)

        # Worst slack of every class, failing or not: setup at the slow
        # corner, hold at the fast one
        check_side = {"slow": ("max", "setup"), "fast": ("min", "hold")}.get(corner)
        if check_side:
            side, check = check_side
            by_class = collections.defaultdict(list)
            for end_side, role, is_port, slack, end, start in run.slacks:
                if end_side == side:
                    by_class[run.path_class(role, is_port, end, start)].append(slack)
            body = [[path_class, len(slacks), sum(1 for slack in slacks if slack < 0), ns(min(slacks))]
                    for path_class, slacks in sorted(by_class.items(), key=lambda item: CLASSES.index(item[0]))]
            class_tables.append((f"{mode}, {row[1]}, {check}", body))

        for side, check in (("max", "setup"), ("min", "hold")):
            if not failing[side]:
                continue
            groups = collections.defaultdict(list)
            for (path_class, unit, _), slack in failing[side].items():
                groups[(path_class, unit)].append(slack)
            body = [[path_class, unit, len(slacks), ns(min(slacks))]
                    for (path_class, unit), slacks in sorted(groups.items(),
                                                             key=lambda item: (CLASSES.index(item[0][0]), item[0][1]))]
            by_class = collections.defaultdict(list)
            for (path_class, _, _), slack in failing[side].items():
                by_class[path_class].append(slack)
            body += [[f"all {path_class}", "", len(slacks), ns(min(slacks))]
                     for path_class, slacks in sorted(by_class.items(), key=lambda item: CLASSES.index(item[0]))]
            sections.append((f"{mode}, {row[1]}, {check}", body))

    # ==================================================================
    # Document
    # ==================================================================

    name = os.path.basename(args.out)
    out = [f".. Generated by flow/slack_table.py from {args.run_folder}; edits are lost.",
           ".. " + "-" * 70,
           f".. {name}    Failing endpoints by class, unit, mode and corner",
           ".. " + "-" * 70, ""]
    title = "Failing endpoints by class and unit"
    out += [title, "=" * len(title), "",
            f"The slacks are those of the sign-off run in {args.run_folder} on {layout}.",
            "An endpoint is counted once for each class in which it fails, and once in",
            "the totals. The final stage ends at the D pins of u_core.u_slicer.dec and",
            "s_sum, whatever class its paths fall in.", ""]

    out += ["1 Summary", "=========", "",
            "The table below gives the failing endpoints and the worst slack of every mode and corner, in ns.", ""]
    heading = ["Mode", "Corner", "Setup failing", "Worst setup", "Hold failing", "Worst hold",
               "Final stage setup", "Final stage hold"]
    widths = [12, 16, 10, 10, 10, 10, 10, 10]
    if args.near is not None:
        heading.append(f"Setup below {args.near:.3f}")
        widths.append(10)
    out += list_table("Failing endpoints by mode and corner", widths, heading, summary)

    out += ["2 Failing endpoints by class", "============================", ""]
    if not sections:
        out += ["No endpoint fails in any mode or corner.", ""]
    else:
        out += ["Each table below lists the failing endpoints of one mode, corner and check by class",
                "and unit, with the count and the worst slack in ns. Classes are taken in the order",
                "of the rows, so a path falls in the first class that it meets.", ""]
        for label, body in sections:
            out += list_table(f"Failing endpoints, {label}", [40, 20, 10, 10],
                              ["Class", "Unit", "Endpoints", "Worst (ns)"], body)

    out += ["3 Worst slack by class", "======================", "",
            "Each table below gives, for one mode, the endpoints of every class with their count,",
            "the count that fails and the worst slack in ns, setup at the slow corner and hold at",
            "the fast one.", ""]
    for label, body in class_tables:
        out += list_table(f"Slack by class, {label}", [40, 10, 10, 10],
                          ["Class", "Endpoints", "Failing", "Worst (ns)"], body)

    try:
        with open(args.out, "w") as file:
            file.write("\n".join(out))
    except OSError as error:
        fail(f"{args.out}: {error.strerror}")
    print(f"slack_table: {len(folders)} mode and corner runs, {len(sections)} with failing endpoints, wrote {args.out}")


if __name__ == "__main__":
    main()
