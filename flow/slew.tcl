# ----------------------------------------------------------------------
# slew.tcl    Data slew limit of the layout's repairs
# ----------------------------------------------------------------------

# Set in the layout session alone. In the mode files it would also hold
# the output pads' board-side pins, whose slews of 2 to 4 ns no repair
# can touch.
set_max_transition $::env(DATA_MAX_TRANSITION) [current_design]
