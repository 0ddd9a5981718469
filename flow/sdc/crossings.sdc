# ----------------------------------------------------------------------
# crossings.sdc    sym_clk and core_clk crossings
# ----------------------------------------------------------------------

# FIFO pointers, INIT_DONE and the event toggles pass two-stage
# synchronizers, and the FIFO words are held until the synchronized
# pointers qualify them. Each path is bounded to one core_clk period
# and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sym_clk]
