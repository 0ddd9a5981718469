# ----------------------------------------------------------------------
# board.sdc    Board drive, loads, derates and design rules
# ----------------------------------------------------------------------

# Board drive and load on every port
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TDO drives one TDI and a short trace. The three-state pad's tables end
# at 10 pF with its own pad pin, so a heavier board net is buffered there.
set_load 5.0 [get_ports tdo]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Fanout limit of the kit, clocks included
set_max_fanout 8 [current_design]
