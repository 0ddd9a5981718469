# ----------------------------------------------------------------------
# timing.toml    Modes, port budgets and crossings of the chip
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]
