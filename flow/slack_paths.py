#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_paths.py    Worst setup paths of a layout by depth and delay
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

from rst_table import list_table
from slack_table import StaRun, fail, layout_of, run_folders

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


def columns(line):
    """Fanout, cap, slew, delay, time and the rest of one report line"""
    def value(text):
        text = text.strip()
        return float(text) if text else None
    try:
        numbers = [value(line[start:end]) for start, end in ((0, 6), (6, 16), (16, 26), (26, 36), (36, 46))]
    except ValueError:
        return None
    return numbers + [line[46:].strip()]


class Path:
    def __init__(self, start, start_kind, end):
        self.start = start
        self.start_kind = start_kind
        self.end = end
        self.arrival = []
        self.required = []
        self.labels = {}
        self.slack = None
        self.arrival_edge = None
        self.required_edge = None

    def finish(self, source):
        if self.slack is None or not self.arrival or not self.required_time:
            fail(f"{source}: path from {self.start} to {self.end} is incomplete")
        self.end_pin = self.arrival[-1]["pin"]

        # Launch: the start's clock pin for a register or macro, the
        # port itself for an input
        points = self.arrival
        if self.start_kind == "input port":
            first = next((index for index, point in enumerate(points) if point["pin"] == self.start), None)
            if first is None:
                fail(f"{source}: no line for input port {self.start}")
            self.launch = self.labels.get("clock network delay (propagated)")
            data = points[first:]
        else:
            first = next((index for index, point in enumerate(points)
                          if point["pin"].rsplit("/", 1)[0] == self.start), None)
            if first is None:
                fail(f"{source}: no clock pin line of {self.start}")
            self.launch = None if self.arrival_edge is None else points[first]["time"] - self.arrival_edge
            data = points[first + 1:]
        if self.required and self.required_edge is not None:
            self.capture = self.required[-1]["time"] - self.required_edge
        else:
            self.capture = None
        self.skew = self.capture - self.launch if self.capture is not None and self.launch is not None else None

        drivers = [point for point in data if point["fanout"] is not None]
        loads = [point for point in data if point["fanout"] is None]
        cells = drivers[1:]
        self.buffers = sum(1 for point in cells if BUFFER.match(point["cell"]))
        self.inverters = sum(1 for point in cells if INVERTER.match(point["cell"]))
        self.logic = len(cells) - self.buffers - self.inverters
        self.cell_delay = sum(point["delay"] for point in drivers)
        self.wire_delay = sum(point["delay"] for point in loads)
        self.max_slew = max(point["slew"] for point in data)
        self.max_slew_pin = max(data, key=lambda point: point["slew"])["pin"]


def read_paths(report_file):
    try:
        text = open(report_file).read()
    except OSError as error:
        fail(f"{report_file}: {error.strerror}")
    paths = []
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    for block in blocks[1:]:
        head = re.match(r"Startpoint: (\S+)\s+\(([^)]*)\)\s*\nEndpoint: (\S+)\s+\(([^)]*)\)", block)
        if not head:
            fail(f"{report_file}: path head not understood: {block[:200]!r}")
        start, start_text, end, end_text = head.groups()
        start_kind = "input port" if start_text.startswith("input port") else "cell"
        path = Path(start, start_kind, end)
        path.end_kind = "output port" if end_text.startswith("output port") else "cell"
        path.required_time = None
        section = None
        for line in block.split("\n"):
            if line.startswith("Fanout"):
                section = "arrival"
                continue
            if section is None or not line.strip() or line.startswith("---"):
                continue
            fields = columns(line)
            if fields is None:
                fail(f"{report_file}: line not understood: {line!r}")
            fanout, cap, slew, delay, time, rest = fields
            label = re.sub(r"^[\^v] (?=(input|output) external delay$)", "", rest)
            if re.match(r"^[\^v] ", label):
                match = re.match(r"^[\^v] (\S+)(?: \((\S+)\))?$", rest)
                if not match or delay is None or time is None:
                    fail(f"{report_file}: pin line not understood: {line!r}")
                point = {"pin": match.group(1), "cell": match.group(2) or "", "fanout": fanout,
                         "slew": slew or 0.0, "delay": delay, "time": time}
                if section == "arrival":
                    path.arrival.append(point)
                elif section == "required":
                    path.required.append(point)
                continue
            if re.match(r"^clock \S+ \((rise|fall) edge\)$", label):
                if section == "arrival":
                    path.arrival_edge = time
                elif section == "required":
                    path.required_edge = time
            elif label == "data arrival time" and section == "arrival":
                section = "required"
            elif label == "data required time" and section == "required":
                path.required_time = time
                section = "end"
            elif label.startswith("slack ("):
                path.slack = time
                break
            elif section in ("arrival", "required"):
                path.labels[label] = delay
        path.finish(report_file)
        paths.append(path)
    return paths


def signoff_slacks(run_folder):
    folder = run_folders(os.path.join(run_folder, "timing"))[("func", "slow")]
    run = StaRun(folder)
    slacks = {}
    for side, role, _, slack, end, _ in run.slacks:
        if side == "max":
            slacks[end] = min(slack, slacks.get(end, slack))
    return slacks, folder


def ns(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths of a layout, from the layout tool's report")
    parser.add_argument("report", help="report of flow/slack_paths.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off run folder whose parasitics the report used")
    parser.add_argument("--database", required=True, help="layout database that the report timed")
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = read_paths(args.report)
    if len(paths) < args.count:
        fail(f"{args.report}: {len(paths)} paths, {args.count} wanted")
    worst = {}
    for path in sorted(paths, key=lambda path: path.slack):
        worst.setdefault(path.end_pin, path)
    paths = sorted(worst.values(), key=lambda path: path.slack)[:args.count]
    slacks, sta_file = signoff_slacks(args.signoff)
    layout = layout_of(args.signoff)

    # ==================================================================
    # Agreement with the sign-off run
    # ==================================================================

    differences = []
    for path in paths:
        if path.end_pin not in slacks:
            fail(f"{sta_file}: no setup slack of {path.end_pin}")
        differences.append((abs(path.slack - slacks[path.end_pin]), path))
    largest, largest_path = max(differences, key=lambda item: item[0])
    agree = largest <= 0.005
    print(f"slack_paths: worst path {paths[0].slack:.4f} ns here, {slacks[paths[0].end_pin]:.4f} ns at sign-off; "
          f"largest difference {largest * 1000:.1f} ps at {largest_path.end_pin}")
    if not agree:
        print("slack_paths: the layout tool and the sign-off run disagree by more than 5 ps")

    # ==================================================================
    # Document
    # ==================================================================

    count = len(paths)
    mean = lambda values: sum(values) / len(values)
    skews = [path.skew for path in paths if path.skew is not None]
    cell_share = mean([path.cell_delay / (path.cell_delay + path.wire_delay) for path in paths])
    name = os.path.basename(args.out)
    out = [f".. Generated by flow/slack_paths.py from {args.signoff} and {args.database}; edits are lost.",
           ".. " + "-" * 70,
           f".. {name}    Worst setup paths by depth, delay and skew",
           ".. " + "-" * 70, ""]
    title = "Worst setup paths"
    out += [title, "=" * len(title), "",
            f"The layout tool timed {args.database} in the func mode at the slow corner, with the",
            f"parasitics of the sign-off run in {args.signoff} (on {layout}) and propagated clocks.",
            f"The {count} worst setup endpoints are listed, one path each.",
            "Logic counts the cells of the data path other than the launching register, inverters and",
            "buffers (delay cells included), and cell delay includes the launch clock to output.",
            "Skew is the capture clock latency less the launch latency, before the reconvergence credit.", ""]
    if agree:
        out += [f"Every slack agrees with the sign-off run's ({sta_file}) within {largest * 1000:.1f} ps.", ""]
    else:
        out += [f"The slacks disagree with the sign-off run's ({sta_file}) by up to {largest * 1000:.1f} ps,",
                f"at {largest_path.end_pin}.", ""]
    out += [f"Over the {count} paths the mean logic depth is {mean([path.logic for path in paths]):.1f} cells with",
            f"{mean([path.inverters for path in paths]):.1f} inverters and {mean([path.buffers for path in paths]):.1f} "
            f"buffers, cells take {cell_share * 100:.0f}% of the data path delay, and the mean skew is "
            f"{mean(skews):+.3f} ns (from {min(skews):+.3f} to {max(skews):+.3f} ns).", ""]
    body = []
    for rank, path in enumerate(paths, 1):
        body.append([rank, ns(path.slack), path.logic, path.inverters, path.buffers, ns(path.cell_delay),
                     ns(path.wire_delay), ns(path.launch), ns(path.capture), ns(path.skew),
                     ns(path.labels.get("clock reconvergence pessimism")), ns(path.max_slew),
                     path.start, path.end_pin])
    out += ["The table below lists the paths, with delays and slews in ns.", ""]
    out += list_table("Worst setup paths, func mode, slow corner",
                      [3, 6, 4, 4, 4, 6, 6, 6, 6, 6, 6, 6, 18, 19],
                      ["#", "Slack", "Logic", "Inv", "Buf", "Cell delay", "Wire delay", "Launch latency",
                       "Capture latency", "Skew", "CRPR", "Max slew", "Startpoint", "Endpoint"], body)
    try:
        with open(args.out, "w") as file:
            file.write("\n".join(out))
    except OSError as error:
        fail(f"{args.out}: {error.strerror}")
    print(f"slack_paths: {count} paths, wrote {args.out}")


if __name__ == "__main__":
    main()
