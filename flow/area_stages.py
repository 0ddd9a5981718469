#!/usr/bin/env python3
# ----------------------------------------------------------------------
# area_stages.py    Standard-cell area and counts by layout stage
# ----------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

from rst_table import list_table

# Saved databases in flow order; the first of each row that exists is read
STAGES = [
    ("synthesis", ["1_synth.odb", "2_1_floorplan.odb"]),
    ("floorplan (scan flops, spares)", ["2_floorplan.odb"]),
    ("global placement", ["3_3_place_gp.odb"]),
    ("placement repair", ["3_4_place_resized.odb"]),
    ("detailed placement", ["3_5_place_dp.odb", "3_place.odb"]),
    ("clock tree and its repair", ["4_cts.odb"]),
    ("global route and its repair", ["5_1_grt.odb"]),
    ("detailed route", ["5_2_route.odb"]),
    ("fill cells", ["5_3_fillcell.odb"]),
    ("ECO", ["5_route.odb"]),
    ("final", ["6_final.odb"]),
]

# Cell classes, by instance name and cell; the first match wins
CLASSES = [
    ("spares", lambda name, cell: name.startswith("spare_")),
    ("tree buffers", lambda name, cell: re.match(r"(clkbuf|clkload|cts)", name) is not None),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("repair buffers", lambda name, cell: re.match(r"sg13g2_(buf|dlygate)", cell) and not re.match(r"(_|u_core)", name)),
    ("other buffers", lambda name, cell: re.match(r"sg13g2_(buf|dlygate)", cell) is not None),
    ("repair inverters", lambda name, cell: cell.startswith("sg13g2_inv_") and name.startswith("rebuffer")),
    ("other inverters", lambda name, cell: cell.startswith("sg13g2_inv_")),
    ("flops and latches", lambda name, cell: re.match(r"sg13g2_(s?dfr|dll)", cell) is not None),
    ("clock gates", lambda name, cell: "lgcp" in cell),
    ("logic", lambda name, cell: True),
]


def fail(message):
    sys.exit(f"area_stages: {message}")


def read_list(path):
    """Area and count by class of every standard cell but fill"""
    masters = {}
    area = collections.Counter()
    count = collections.Counter()
    ended = False
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split("\t")
        if ended:
            fail(f"{path}:{number}: line after the end line")
        if fields[0] == "master" and len(fields) == 5:
            masters[fields[1]] = (fields[2], float(fields[3]) * float(fields[4]))
        elif fields[0] == "inst" and len(fields) == 3:
            if fields[2] not in masters:
                fail(f"{path}:{number}: instance of an unlisted master {fields[2]}")
            kind, cell_area = masters[fields[2]]
            if not kind.startswith("CORE") or kind == "CORE_SPACER":
                continue
            name = next(label for label, test in CLASSES if test(fields[1], fields[2]))
            area[name] += cell_area
            count[name] += 1
        elif fields == ["end"]:
            ended = True
        else:
            fail(f"{path}:{number}: line not understood: {line[:120]!r}")
    if not ended:
        fail(f"{path}: no end line, the list is cut short")
    return area, count


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of each saved layout stage")
    parser.add_argument("results", help="results folder of a layout run")
    parser.add_argument("--lists", required=True, help="folder of the cell lists of flow/area_stages.tcl")
    parser.add_argument("--signoff", help="sign-off run folder whose cell_area_um2 the final stage must equal")
    parser.add_argument("--title", default="the layout run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ==================================================================
    # Stages
    # ==================================================================

    rows = []
    for stage, files in STAGES:
        found = [name for name in files if os.path.isfile(os.path.join(args.results, name))]
        if not found:
            fail(f"{args.results}: none of {', '.join(files)}")
        area, count = read_list(os.path.join(args.lists, found[0].replace(".odb", ".tsv")))
        if stage == "synthesis" and not count and len(found) > 1:
            found = found[1:]
            area, count = read_list(os.path.join(args.lists, found[0].replace(".odb", ".tsv")))
        if not count:
            fail(f"{found[0]}: no standard cells")
        rows.append((stage, found[0], area, count))

    final_area = sum(rows[-1][2].values())
    check = ""
    if args.signoff:
        report_file = os.path.join(args.signoff, "report.json")
        try:
            signoff_area = json.load(open(report_file))["figures"]["cell_area_um2"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{report_file}: {error}")
        if abs(signoff_area - final_area) > 0.01:
            fail(f"final stage {final_area:.2f} um2, sign-off cell_area_um2 {signoff_area:.2f} um2")
        check = (f"The final stage's {final_area:,.2f} um2 equals the figure cell_area_um2 of the sign-off "
                 f"run in {args.signoff}.")
        print(f"area_stages: final {final_area:.2f} um2 equals the sign-off figure")

    # ==================================================================
    # Document
    # ==================================================================

    largest = max(range(len(rows)), key=lambda index: sum(rows[index][2].values()))
    name = os.path.basename(args.out)
    out = [f".. Generated by flow/area_stages.py from {args.results}; edits are lost.",
           ".. " + "-" * 70,
           f".. {name}    Standard-cell area and counts by layout stage",
           ".. " + "-" * 70, ""]
    title = f"Cell area by stage of {args.title}"
    out += [title, "=" * len(title), "",
            f"Every standard cell of the saved databases in {args.results} is counted, fill cells",
            "excepted, as the sign-off figure counts them. Pads and macros are left out.",
            "Buffers are told apart by the names that the flow gives them: clkbuf for the tree,",
            "hold for hold repair, and the synthesis and RTL names (_N_, u_core) for other buffers.",
            "The rest come from repair, and so do the inverters named rebuffer.",
            check, "",
            f"The area is largest after the stage '{rows[largest][0]}' ({rows[largest][1]}), at "
            f"{sum(rows[largest][2].values()):,.0f} um2. The ECO stage repairs hold and setup and then",
            "sizes cells down in one session of the layout tool, so no saved database holds the layout",
            "between its repair and its sizing.", ""]

    out += ["The table below gives the area of each stage and its change from the stage before, in um2.", ""]
    labels = [label for label, _ in CLASSES]
    body = []
    previous = None
    for stage, file, area, count in rows:
        total = sum(area.values())
        change = "" if previous is None else f"{total - previous:+,.0f}"
        body.append([stage, file, f"{total:,.0f}", change] + [f"{area[label]:,.0f}" for label in labels])
        previous = total
    out += list_table("Standard-cell area by stage, um2", [14, 14, 8, 7] + [6] * len(labels),
                      ["Stage", "Database", "Area", "Change"] + labels, body)

    out += ["The table below gives the cell counts of each stage by class.", ""]
    body = [[stage, f"{sum(count.values()):,}"] + [f"{count[label]:,}" for label in labels]
            for stage, _, _, count in rows]
    out += list_table("Standard cells by stage and class", [14, 8] + [6] * len(labels),
                      ["Stage", "Cells"] + labels, body)
    try:
        with open(args.out, "w") as file:
            file.write("\n".join(out))
    except OSError as error:
        fail(f"{args.out}: {error.strerror}")
    print(f"area_stages: {len(rows)} stages, largest {sum(rows[largest][2].values()):,.0f} um2 at {rows[largest][1]}, "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
