# ----------------------------------------------------------------------
# post_cts.tcl    Timing repair behind the clock tree
# ----------------------------------------------------------------------

# The flow's copy of the constraints predates the tree, so the mode
# files are read again and the clocks propagate through the tree.
set ::clock_tree_built 1
source [file join $::env(MIRABELLE_FLOW) modes.tcl]
estimate_parasitics -placement

# Only cells of failing paths change (SETUP_REPAIR_OPTIONS)
set setup_options [expr {[info exists ::env(SETUP_REPAIR_OPTIONS)] ? $::env(SETUP_REPAIR_OPTIONS) : ""}]
repair_timing_helper -setup {*}$setup_options
# Only ends under the margin get hold cells (HOLD_REPAIR_OPTIONS)
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_timing_helper -hold {*}$hold_options
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
