#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_count.py    Markers of the strict antenna deck by rule
# ----------------------------------------------------------------------

import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit("usage: antenna_count.py REPORT.lyrdb")
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit("antenna_count: cannot read %s: %s" % (sys.argv[1], error))

categories = root.find("categories")
rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
if not rules:
    sys.exit("antenna_count: no rule ran, %s has no category" % sys.argv[1])

markers = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    markers[rule] = markers.get(rule, 0) + 1

print("antenna: %d rules, %d markers" % (len(rules), sum(markers.values())))
for rule in sorted(markers):
    print("  %-20s %d" % (rule, markers[rule]))
sys.exit(1 if markers else 0)
