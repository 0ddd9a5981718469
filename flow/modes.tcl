# ----------------------------------------------------------------------
# modes.tcl    All four timing modes as scenes of one session
# ----------------------------------------------------------------------

# Repairs behind the tree see every mode, so that the shift paths and
# the crossings that scan_shift times as synchronous get their hold cells
# too. func stays the mode of commands, and the one the stage writes out.
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode {func scan_shift scan_capture bist} {
    read_sdc -mode $mode [file join $::env(MIRABELLE_FLOW) sdc $mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
    source [file join $::env(MIRABELLE_FLOW) slew.tcl]
    define_scene ${mode}_slow -mode $mode -liberty $libraries
}
set_mode func
