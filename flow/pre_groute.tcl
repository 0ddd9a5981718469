# ----------------------------------------------------------------------
# pre_groute.tcl    Routing capacity and timing modes for global route
# ----------------------------------------------------------------------

source [file join $::env(MIRABELLE_FLOW) fastroute.tcl]
source [file join $::env(MIRABELLE_FLOW) modes.tcl]
