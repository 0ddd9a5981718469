# ----------------------------------------------------------------------
# repair.tcl    Setup repair of the placed netlist
# ----------------------------------------------------------------------

# The stock flow repairs only slew and load before the clock tree. Long
# control nets across the die miss the core clock by far at that point,
# so setup is repaired after global placement and again after detailed
# placement, whose legalizing moves some repair buffers by up to 100 um.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
