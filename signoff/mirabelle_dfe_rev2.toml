# ----------------------------------------------------------------------
# mirabelle_dfe_rev2.toml    Sign-off of release 1.2, the metal ECO
# ----------------------------------------------------------------------

include = ["signoff/mirabelle_dfe.limits.toml", "signoff/timing.toml", "signoff/chip.toml"]
design  = "build/eco/src/design.json"

# As for release 1.1: the extra DRC rules need eight times the tools'
# own time-outs on this chip
patience = 8

[vars]
results = "build/eco/results"

[files]
synth = "build/eco/synth/mirabelle_dfe.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# Metal and via masks alone: the released cells, fill cells, pins and
# outline stay, and the grid's layers with them. Metal5 is not held. The
# ECO's new wires end on Metal4, but five nets that it changes had Metal5
# in their released wiring (_25534_, _26470_, net12904, net8697 and
# net8698), and the router draws such a net anew below its top layer.
[frozen]
start  = "build/flow/results/6_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.2 changes release 1.1's function in the metal and via masks alone (eco/connections.tsv)"

# No cell added, removed or moved; no net routed again beyond the 61
# nets that the connection list joins or leaves
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 61

# ======================================================================
# Faults of the new logic
# ======================================================================

# Each is planted in the patched copy's RTL and must fail the bench
[[fault]]
name  = "segment_never_set"
build = '''sed -i 's/segment_event  <= ev_segment;/segment_event  <= ev_segment \&\& scan_mode;/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_never_cleared"
build = '''sed -i 's/!(write_irq_status \&\& write_data\[4\])/!(write_irq_status \&\& write_data[4] \&\& scan_mode)/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_clear_wins"
build = '''sed -i 's/segment_status <= segment_event || (segment_status \&\& /segment_status <= (segment_event || segment_status) \&\& (/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_enable_bit"
build = '''sed -i 's/segment_en <= write_data\[4\]/segment_en <= write_data[3]/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_enable_reset"
build = '''sed -i 's/segment_en     <= 1/segment_en     <= !1/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_irq_unmasked"
build = '''sed -i 's/|| (segment_status \&\& segment_en);/|| segment_status;/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_irq_missing"
build = '''sed -i 's/ || (segment_status \&\& segment_en);/;/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_enable_readback"
build = '''sed -i 's/segment_en, irq_en}/segment_status, irq_en}/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_status_readback"
build = '''sed -i 's/segment_status, irq_status}/segment_en, irq_status}/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "id_bit_0"
build = '''sed -i 's/hDFE2;/hDFE3;/' build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "idcode_version"
build = '''sed -i 's/h2DFE0001/h3DFE0001/' build/eco/src/rtl/jtag_tap.sv'''
fails = "bench"

[[fault]]
name  = "segment_on_bad_boundary"
build = '''sed -i "s/segment_event  <= ev_segment;/segment_event  <= ev_segment || ev_seg_error;/" build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_only_when_adapting"
build = '''sed -i "s/segment_event  <= ev_segment;/segment_event  <= ev_segment \&\& cfg_adapt;/" build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_one_cycle_early"
build = '''sed -i "s/segment_status <= segment_event ||/segment_status <= ev_segment ||/" build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_not_held_in_scan"
build = '''sed -i "s/assign segment_rst_n = rst_n \&\& !scan_mode;/assign segment_rst_n = rst_n;/" build/eco/src/rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "id_bit_1"
build = '''sed -i "s/16'hDFE2/16'hDFE0/" build/eco/src/rtl/spi_regs.sv'''
fails = "bench"
