# ----------------------------------------------------------------------
# scan.sdc    Scan ports at the pads, against both scan clocks
# ----------------------------------------------------------------------

# The tester drives scan in, scan enable and the other inputs 2 to 20 ns
# after each rising edge of the 50 ns scan clocks and strobes the
# outputs 25 ns after it. A chain may start or end in either domain, so
# each port is timed against both clocks.
set scan_inputs [get_ports {smp_data[*] smp_valid smp_seg_sync smp_fld_sync}]
foreach clock {core_clk sym_clk} {
    set_input_delay -clock $clock -max 20.0 -add_delay $scan_inputs
    set_input_delay -clock $clock -min  2.0 -add_delay $scan_inputs
}

set scan_outputs [get_ports {out_soft[*] out_dec[*] out_valid out_seg_sync out_fld_sync}]
foreach clock {core_clk sym_clk} {
    set_output_delay -clock $clock -max 25.0 -add_delay $scan_outputs
    set_output_delay -clock $clock -min  0.0 -add_delay $scan_outputs
}
