# ----------------------------------------------------------------------
# stream.sdc    Sample input and symbol output at sym_clk
# ----------------------------------------------------------------------

# Samples valid 2 to 40 ns after sym_clk at the pad
set sample_inputs [get_ports {smp_data[*] smp_valid smp_seg_sync smp_fld_sync}]
set_input_delay -clock sym_clk -max 40.0 $sample_inputs
set_input_delay -clock sym_clk -min  2.0 $sample_inputs

# Outputs valid within 45 ns of sym_clk (92.92 - 45 = 47.92)
set symbol_outputs [get_ports {out_soft[*] out_dec[*] out_valid out_seg_sync out_fld_sync}]
set_output_delay -clock sym_clk -max 47.92 $symbol_outputs
set_output_delay -clock sym_clk -min  0.0  $symbol_outputs
