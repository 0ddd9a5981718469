# ----------------------------------------------------------------------
# check_scan_mode.tcl    Scan mode comes from a TAP register
# ----------------------------------------------------------------------

# Names in a selection, read back from the list that select prints
proc objects {selection} {
    close [file tempfile path]
    yosys tee -q -o $path select -list {*}$selection
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    file delete $path
    return [lmap line $lines {regsub {^[^/]*/} $line {}}]
}

set failures {}

# ======================================================================
# Driver of ir_scan_mode in the TAP
# ======================================================================
yosys read_slang rtl/cell_sync2.sv rtl/jtag_tap.sv --top jtag_tap
yosys proc
yosys opt_clean

set drivers [llength [objects {o:ir_scan_mode %ci1 o:ir_scan_mode %d}]]
set flops   [llength [objects {o:ir_scan_mode %ci1 o:ir_scan_mode %d t:$*dff* %i}]]
if {$drivers != 1 || $flops != 1} {
    lappend failures "ir_scan_mode of jtag_tap has $drivers driver cells and $flops flip-flops among them, expected one flip-flop alone"
}

# ======================================================================
# Cone of scan_mode in dfe_core
# ======================================================================

# Kit cells and macros enter as black boxes from their Liberty views
yosys design -reset
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [glob $kit/sg13g2_sram/lib/*_typ_1p20V_25C.lib] {
    yosys read_liberty -lib $macro
}
yosys read_slang {*}[lsort [glob rtl/*.sv]] --top dfe_core --ignore-assertions
yosys proc
yosys flatten
yosys opt_clean

# The combinational cone stops at flip-flops, so a TAP net in it other
# than the register and test_mode is a decode that reaches scan mode
set cone     {w:scan_mode %cie*}
set register [objects "$cone w:u_jtag_tap.ir_scan_mode %i"]
set tap_nets [objects "$cone w:u_jtag_tap.* %i w:u_jtag_tap.ir_scan_mode w:u_jtag_tap.test_mode %u %d"]
if {[llength $register] != 1} {
    lappend failures "the logic cone of scan_mode in dfe_core does not hold u_jtag_tap.ir_scan_mode, expected it as an input"
}
if {[llength $tap_nets] != 0} {
    lappend failures "the logic cone of scan_mode in dfe_core holds the TAP nets [join $tap_nets {, }], expected none but ir_scan_mode and test_mode"
}

# ======================================================================
# Verdict
# ======================================================================
if {[llength $failures] == 0} {
    puts "Scan mode: PASS"
} else {
    foreach failure $failures {
        puts "Scan mode: FAIL $failure"
    }
    exit 1
}
