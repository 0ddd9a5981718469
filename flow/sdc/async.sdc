# ----------------------------------------------------------------------
# async.sdc    Asynchronous pads and the TAP crossings
# ----------------------------------------------------------------------

# ======================================================================
# Asynchronous inputs
# ======================================================================

# The SPI pins, test_mode and rst_n reach core_clk through two-stage
# synchronizers. The input delay of 0 only names a clock for the
# checks; the bound below replaces it.
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi test_mode rst_n}]
set_input_delay 0.0 -clock core_clk $async_inputs

# Asynchronous pads: each path bounded to one core_clk period, no hold
# check. rst_n takes the mode's reset bound, which is the scan clock
# period in the scan modes, where it reaches every flip-flop's reset
# pin through the bypass.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {spi_sclk spi_cs_n spi_mosi test_mode}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from $async_inputs

# ======================================================================
# Level outputs
# ======================================================================

# spi_miso, irq and lock are read by an outside clock of no fixed
# phase. The output delay of 0 names their clock for the checks.
set level_outputs [get_ports {spi_miso irq lock}]
set_output_delay 0.0 -clock core_clk $level_outputs

# Level outputs: bounded to one core_clk period from their registers
set_max_delay $core_period -ignore_clock_latency -to $level_outputs
set_false_path -hold -to $level_outputs

# ======================================================================
# tck and core_clk
# ======================================================================

# BIST start request into core_clk, BIST done and held status into tck,
# each through a two-stage synchronizer: bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
