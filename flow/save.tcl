# ----------------------------------------------------------------------
# save.tcl    DEF and netlist of a saved layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_db $::env(SAVE_DB)
write_def $::env(SAVE_DEF)

# Corners and pad fillers have no function
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler*} $::env(SAVE_NETLIST)
