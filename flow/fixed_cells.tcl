# ----------------------------------------------------------------------
# fixed_cells.tcl    Read registers and spare groups before placement
# ----------------------------------------------------------------------

# Runs after the rows are cut at the macros, so that no row stays
# whole under a macro because of a fixed cell in it
source [file join $::env(MIRABELLE_FLOW) read_bands.tcl]
source [file join $::env(MIRABELLE_FLOW) spares.tcl]
source [file join $::env(MIRABELLE_FLOW) regions.tcl]
