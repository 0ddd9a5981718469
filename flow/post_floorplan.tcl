# ----------------------------------------------------------------------
# post_floorplan.tcl    Scan flip-flops and shared tie cells
# ----------------------------------------------------------------------

source [file join $::env(MIRABELLE_FLOW) scan_replace.tcl]
source [file join $::env(MIRABELLE_FLOW) tie_share.tcl]
