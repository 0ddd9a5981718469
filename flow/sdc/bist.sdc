# ----------------------------------------------------------------------
# bist.sdc    Memory BIST mode
# ----------------------------------------------------------------------

set sdc_dir [file dirname [info script]]

# ======================================================================
# Clocks
# ======================================================================

source [file join $sdc_dir core_period.sdc]
set reset_bound $core_period

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sym_clk  -period 92.92 [get_ports sym_clk]
create_clock -name tck      -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.2256 [get_clocks core_clk]
set_clock_uncertainty -setup 2.788  [get_clocks sym_clk]
set_clock_uncertainty -setup 3.0    [get_clocks tck]
set_clock_uncertainty -hold  0.05   [all_clocks]

# ======================================================================
# Mode
# ======================================================================

# test_mode is high and the TAP holds BIST_RUN (1001), so scan mode is
# off while the private instructions act.
set tap_instruction 0x9
source [file join $sdc_dir tap.sdc]

# ======================================================================
# Interfaces
# ======================================================================

source [file join $sdc_dir board.sdc]
source [file join $sdc_dir stream.sdc]
source [file join $sdc_dir jtag.sdc]
source [file join $sdc_dir async.sdc]
source [file join $sdc_dir crossings.sdc]
