# ----------------------------------------------------------------------
# tap_paths.tcl    Chosen BIST status register paths of a saved layout
# ----------------------------------------------------------------------
# Run in the layout tool with TAP_DB (.odb), TAP_SDC, TAP_SPEF,
# LOAD_CORNER and TAP_REPORT (file) in the environment.

foreach name {TAP_DB TAP_SDC TAP_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "tap_paths: $name is not set or not readable"
        exit 1
    }
}
if {![info exists ::env(TAP_REPORT)]} {
    puts "tap_paths: TAP_REPORT is not set"
    exit 1
}

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TAP_DB)
read_sdc $::env(TAP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TAP_SPEF)

# ======================================================================
# Paths
# ======================================================================

proc flop {name} {
    set found [get_cells -quiet "$name\$*"]
    if {[llength $found] != 1} {
        puts "tap_paths: no single flop $name"
        exit 1
    }
    return $found
}

proc pin_of {cell name} {
    get_pins -of_objects $cell -filter "lib_pin_name == $name"
}

set shift_from [flop {u_core.u_jtag_tap.data_shift\[101\]}]
set shift_to   [flop {u_core.u_jtag_tap.data_shift\[100\]}]
set top_bit    [flop {u_core.u_jtag_tap.data_shift\[131\]}]
set report $::env(TAP_REPORT)
file delete $report

# Shift arc inside the register, the arc from tdi into its top bit and
# the capture arcs from the BIST status into bit 100
foreach delay {max min} {
    report_checks -path_delay $delay -from [pin_of $shift_from CLK] -to [pin_of $shift_to D] \
        -format full_clock_expanded -digits 4 >> $report
    report_checks -path_delay $delay -from [get_ports tdi] -to [pin_of $top_bit D] \
        -format full_clock_expanded -digits 4 >> $report
}
report_checks -path_delay max -from [get_cells u_core.u_mbist.*] -to [pin_of $shift_to D] \
    -format full_clock_expanded -digits 4 >> $report

puts "tap_paths: corner $corner, $::env(TAP_SDC), paths in $report"
