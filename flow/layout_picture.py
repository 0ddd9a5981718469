# ----------------------------------------------------------------------
# layout_picture.py    Small picture of the final GDS
# ----------------------------------------------------------------------
# klayout -zz -r flow/layout_picture.py -rd input=GDS -rd output=PNG

import os
import sys

import pya

for name in ("input", "output"):
    if name not in globals():
        sys.exit("layout_picture: -rd %s=... is missing" % name)
if not os.path.isfile(input):
    sys.exit("layout_picture: no GDS at " + input)
properties = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = pya.LayoutView()
view.load_layout(input, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(output, 640, 640)
print("layout_picture: wrote " + output)
