# ----------------------------------------------------------------------
# scan_shift.sdc    Scan shift mode
# ----------------------------------------------------------------------

set sdc_dir [file dirname [info script]]

# ======================================================================
# Clocks
# ======================================================================

# Both clock pads carry the 20 MHz scan clock. They are timed as one
# synchronous pair, so shift paths across the lockup latches are
# checked for setup and hold.
source [file join $sdc_dir core_period.sdc]
set scan_period 50.0
set reset_bound $scan_period

create_clock -name core_clk -period $scan_period [get_ports core_clk]
create_clock -name sym_clk  -period $scan_period [get_ports sym_clk]
create_clock -name tck      -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 1.5  [get_clocks {core_clk sym_clk}]
set_clock_uncertainty -setup 3.0  [get_clocks tck]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ======================================================================
# Mode
# ======================================================================

# Scan mode: test_mode high and the TAP holding SCAN_MODE (1000)
set_case_analysis 1 [get_ports test_mode]
set tap_instruction 0x8
source [file join $sdc_dir tap.sdc]

# The tester holds rst_n high while it shifts
set_case_analysis 1 [get_ports rst_n]

# ======================================================================
# Interfaces
# ======================================================================

source [file join $sdc_dir board.sdc]
source [file join $sdc_dir scan.sdc]
source [file join $sdc_dir jtag.sdc]
source [file join $sdc_dir async.sdc]
