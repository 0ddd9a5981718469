#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py    design.json of the patched source copy
# ----------------------------------------------------------------------
"""Print design.json with the RTL and bench files taken from the copy."""

import json
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2].rstrip("/")

design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{copy}/{path}" for path in design["bench"]["inc"]]

json.dump(design, sys.stdout, indent=2)
print()
