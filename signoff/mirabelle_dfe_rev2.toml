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
