# ----------------------------------------------------------------------
# scan_capture.sdc    Scan capture mode
# ----------------------------------------------------------------------

set sdc_dir [file dirname [info script]]

# ======================================================================
# Clocks
# ======================================================================

source [file join $sdc_dir core_period.sdc]
set scan_period 50.0

# In capture the reset bypass drives every flip-flop's reset pin from
# rst_n. The tester moves rst_n only on a scan clock edge and captures
# one scan clock later, so that path is bounded by the scan period, not
# by the functional one, which func and bist apply to the synchronized
# reset.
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

# Scan mode with scan enable low: test_mode high, the TAP holding
# SCAN_MODE (1000) and smp_valid low
set_case_analysis 1 [get_ports test_mode]
set tap_instruction 0x8
source [file join $sdc_dir tap.sdc]
set_case_analysis 0 [get_ports smp_valid]

# ======================================================================
# Interfaces
# ======================================================================

source [file join $sdc_dir board.sdc]
source [file join $sdc_dir scan.sdc]
source [file join $sdc_dir jtag.sdc]
source [file join $sdc_dir async.sdc]

# ======================================================================
# core_clk and sym_clk
# ======================================================================

# Each capture pattern pulses one clock pad only (specification,
# section 7.1), so no path between registers of the two domains captures
# in this mode: such paths keep the functional bound of one core_clk
# period and have no hold check. Port paths stay timed against both.
set sym_registers  [all_registers -clock sym_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay $core_period -ignore_clock_latency -from $sym_registers -to $core_registers
set_false_path -hold -from $sym_registers -to $core_registers
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $sym_registers
set_false_path -hold -from $core_registers -to $sym_registers
