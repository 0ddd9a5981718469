# ----------------------------------------------------------------------
# eco_paths.tcl    Slack at the pins that the ECO changed
# ----------------------------------------------------------------------
# Run in the layout tool with ECO_DB, ECO_SPEF, ECO_SDC, ECO_OUT (.tsv)
# and LOAD_CORNER in the environment, one corner a session

foreach name {ECO_DB ECO_SPEF ECO_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "eco_paths: $name is not set or not readable"
        exit 1
    }
}

source [file join [file dirname [info script]] load.tcl]
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Endpoints whose fan-in the connection list changed: the new flip-flops'
# data and reset pins and the data pins that the ECO moved
set endpoints {
    spare_5_4_dff_0/D spare_5_4_dff_0/RESET_B
    spare_6_4_dff_1/D spare_6_4_dff_1/RESET_B
    spare_5_4_dff_1/D spare_5_4_dff_1/RESET_B
    u_core.u_spi_regs.irq$_DFF_PN0_/D
    u_core.u_spi_regs.read_shift[0]$_DFFE_PN0P_/D
    u_core.u_spi_regs.read_shift[1]$_DFFE_PN0P_/D
    u_core.u_spi_regs.read_shift[4]$_DFFE_PN0P_/D
    u_core.u_jtag_tap.data_shift[28]$_DFFE_PN0P_/D
    u_core.u_jtag_tap.data_shift[29]$_DFFE_PN0P_/D
}

set out [open $::env(ECO_OUT) w]
foreach name $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        puts "eco_paths: no pin $name"
        exit 1
    }
    set row [list $name]
    foreach delay {max min} {
        set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
            puts "eco_paths: no $delay path to $name"
            exit 1
        }
        lappend row [sta::format_time [[lindex $ends 0] slack] 3]
    }
    puts $out [join $row \t]
}
close $out
puts "ECO paths: [llength $endpoints] endpoints timed at the $::env(LOAD_CORNER) corner"
