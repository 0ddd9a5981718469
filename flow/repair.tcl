# ----------------------------------------------------------------------
# repair.tcl    Setup repair of the placed netlist
# ----------------------------------------------------------------------

# The stock flow repairs only slew and load before the clock tree. Long
# control nets across the die miss the core clock by far at that point,
# so setup is repaired after global placement and again after detailed
# placement, whose legalizing moves some repair buffers by up to 100 um.
# Pins are not swapped, as SKIP_PIN_SWAP says for the flow's own repairs.
source [file join $::env(MIRABELLE_FLOW) slew.tcl]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
