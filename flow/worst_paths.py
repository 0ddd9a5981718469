#!/usr/bin/env python3
# ----------------------------------------------------------------------
# worst_paths.py    Worst setup and hold path of each mode
# ----------------------------------------------------------------------

import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: worst_paths.py SIGNOFF_TIMING_FOLDER")
folder = sys.argv[1]

path_pattern = re.compile(r"Startpoint: (\S+).*?Endpoint: (\S+).*?Path Group: (\S+).*?(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.S)

print("%-13s %-16s %-6s %9s  %-12s %s" % ("mode", "corner", "check", "slack ns", "group", "startpoint -> endpoint"))
for mode in sorted(os.listdir(folder)):
    corners = sorted(os.listdir(os.path.join(folder, mode)))
    if not corners:
        sys.exit("worst_paths: no corner in " + os.path.join(folder, mode))
    for corner in corners:
        for check in ("setup", "hold"):
            report = os.path.join(folder, mode, corner, check + ".rpt")
            if not os.path.isfile(report):
                sys.exit("worst_paths: missing " + report)
            paths = path_pattern.findall(open(report).read())
            if not paths:
                sys.exit("worst_paths: no path in " + report)
            start, end, group, slack, _ = min(paths, key=lambda path: float(path[3]))
            print("%-13s %-16s %-6s %+9.3f  %-12s %s -> %s" % (mode, corner, check, float(slack), group, start, end))
