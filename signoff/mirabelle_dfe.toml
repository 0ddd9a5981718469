# ----------------------------------------------------------------------
# mirabelle_dfe.toml    Sign-off configuration of the chip
# ----------------------------------------------------------------------

include = ["signoff/mirabelle_dfe.limits.toml", "signoff/timing.toml", "signoff/chip.toml"]
design  = "design.json"

# Time-outs are eight times the tools' own. The first part of the kit's
# extra DRC rules runs on one core: it took 6,624 s on the GDS of layout
# run 29 here and outlasted its 180 minutes (patience 3) on a slower
# machine. Eight times gives it 480 minutes, 4.3 times its time here and
# 2.7 times the time that it outlasted there.
patience = 8

# Built views; -D results=FOLDER judges a saved copy of the layout
[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"
