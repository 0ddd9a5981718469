# ----------------------------------------------------------------------
# mirabelle_dfe_rev2.toml    Sign-off of release 1.2, the metal ECO
# ----------------------------------------------------------------------

include = ["signoff/mirabelle_dfe.limits.toml", "signoff/timing.toml", "signoff/chip.toml"]
design  = "build/eco/src/design.json"

# As for release 1.1: the extra DRC rules need eight times the tools'
# own time-outs on this chip
patience = 8

[vars]
results = "build/eco/results"

[files]
synth = "build/eco/synth/mirabelle_dfe.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# Metal and via masks alone: the released cells, fill cells, pins and
# outline stay, and the grid's layers with them. Metal5 is not held. The
# ECO's new wires end on Metal4, but five nets that it changes had Metal5
# in their released wiring (_25534_, _26470_, net12904, net8697 and
# net8698), and the router draws such a net anew below its top layer.
[frozen]
start  = "build/flow/results/6_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.2 changes release 1.1's function in the metal and via masks alone (eco/connections.tsv)"

# No cell added, removed or moved; no net routed again beyond the 61
# nets that the connection list joins or leaves
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 61
