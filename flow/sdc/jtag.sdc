# ----------------------------------------------------------------------
# jtag.sdc    Test access port timing at the pads
# ----------------------------------------------------------------------

# TDI and TMS are changed by the tester on the falling edge of tck
set_input_delay -clock tck -max 60.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 10.0 [get_ports {tdi tms}]

# TDO leaves on the falling edge and is strobed on the next rising edge
set_output_delay -clock tck -clock_fall -max 60.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min  0.0 [get_ports tdo]

# trst_n is asynchronous. The input delay of 0 names tck for the checks.
set_input_delay 0.0 -clock tck [get_ports trst_n]

# TAP reset: bounded to one tck period, no hold check
set_max_delay 100.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
