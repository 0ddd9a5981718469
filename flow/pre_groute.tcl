# ----------------------------------------------------------------------
# pre_groute.tcl    Routing capacity and timing modes for global route
# ----------------------------------------------------------------------

source [file join $::env(MIRABELLE_FLOW) fastroute.tcl]
source [file join $::env(MIRABELLE_FLOW) modes.tcl]

# The repair after global route gives hold cells to failing ends alone,
# as the stages before and after it do (HOLD_REPAIR_OPTIONS)
if {[info procs repair_timing_flow] eq ""} {
    rename repair_timing_helper repair_timing_flow
}
proc repair_timing_helper {args} {
    set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
    repair_timing_flow {*}$args {*}$hold_options
}
