# ----------------------------------------------------------------------
# handoff.tcl    Abstract and timing view of the final layout
# ----------------------------------------------------------------------
# Run in the layout tool with HANDOFF_DB, HANDOFF_SDC,
# HANDOFF_SPEF, HANDOFF_OUT and LOAD_CORNER in the environment

source [file join [file dirname [info script]] load.tcl]
read_db $::env(HANDOFF_DB)

set out $::env(HANDOFF_OUT)
file mkdir $out

# ======================================================================
# Abstract
# ======================================================================

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mirabelle_dfe.lef
}

# ======================================================================
# Timing view
# ======================================================================

# One corner a session, so that the view holds that corner's delays alone
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name mirabelle_dfe_$cell_corner $out/mirabelle_dfe_$cell_corner.lib
