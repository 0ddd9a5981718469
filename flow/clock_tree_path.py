#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_tree_path.py    Macro Liberty copy with a clock insertion delay
# ----------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: clock_tree_path.py DELAY_NS KIT_LIB OUT_LIB")
delay, kit_lib, out_lib = sys.argv[1:]

# The tree builder balances a sink's clock pin arrival plus its insertion
# delay against the registers, so a macro that states one gets its clock
# that much ahead of them. Timing does not read these groups.
groups = "".join(f"""
       timing () {{
         timing_type : {kind};
         timing_sense : positive_unate;
         cell_rise (scalar) {{ values ("{delay}"); }}
         cell_fall (scalar) {{ values ("{delay}"); }}
       }}""" for kind in ("max_clock_tree_path", "min_clock_tree_path"))

text = open(kit_lib).read()
text, count = re.subn(r"pin\s*\(\s*[AB](?:_BIST)?_CLK\s*\)\s*\{[^{}]*?pin_func_type\s*:\s*active_rising\s*;",
                      lambda match: match.group(0) + groups, text)
if count == 0:
    sys.exit(f"clock_tree_path.py: no clock pin found in {kit_lib}")
open(out_lib, "w").write(text)
print(f"clock_tree_path.py: {count} clock pins of {kit_lib} at {delay} ns")
