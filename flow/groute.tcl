# ----------------------------------------------------------------------
# groute.tcl    Global route of the placed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_db $::env(GROUTE_DB)

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]

set out $::env(GROUTE_OUT)
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/route.guide

# The router writes the report only where it found overflow
if {![file exists $out/congestion.rpt]} {
    set report [open $out/congestion.rpt w]
    puts $report "no overflow"
    close $report
}
