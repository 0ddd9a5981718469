# ----------------------------------------------------------------------
# tap.sdc    TAP instruction held by case analysis
# ----------------------------------------------------------------------

# The mode file sets tap_instruction to the 4-bit code that the TAP
# holds through the mode. Each bit of the instruction register is held
# at its Q pin; a bit that resets to 1 is stored inverted, in a flop
# named $_DFFE_NN1P_ (falling edge, reset to 1), because the kit's flops
# have a reset pin only.
set ir_cells [get_cells u_core.u_jtag_tap.ir*]
foreach bit {0 1 2 3} {
    set value [expr {($tap_instruction >> $bit) & 1}]
    set flop  {}
    foreach cell $ir_cells {
        if {[string first "u_core.u_jtag_tap.ir\[$bit\]\$" [get_full_name $cell]] == 0} {
            lappend flop $cell
        }
    }
    if {[llength $flop] != 1} {
        error "tap.sdc: no single instruction register flop for bit $bit"
    }
    if {[regexp {\$_DFFE?_[NP]N1} [get_full_name $flop]]} {
        set value [expr {1 - $value}]
    }
    # Instruction register bit held for the whole mode
    set_case_analysis $value [get_pins -of_objects $flop -filter "direction == output"]
}

# The scan-mode register loads with the instruction and is high only
# under SCAN_MODE (1000).
set scan_flop {}
foreach cell $ir_cells {
    if {[string first "u_core.u_jtag_tap.ir_scan_mode\$" [get_full_name $cell]] == 0} {
        lappend scan_flop $cell
    }
}
if {[llength $scan_flop] != 1} {
    error "tap.sdc: no single scan-mode register flop"
}
set_case_analysis [expr {$tap_instruction == 0x8}] [get_pins -of_objects $scan_flop -filter "direction == output"]
