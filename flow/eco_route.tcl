# ----------------------------------------------------------------------
# eco_route.tcl    Route of the ECO's nets beside held wiring
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_def $::env(ECO_HELD_DEF)

# The ECO's wiring stays below Metal5
set_routing_layers -signal Metal2-$::env(ECO_TOP_LAYER)
global_route -verbose

detailed_route -bottom_routing_layer Metal2 -top_routing_layer $::env(ECO_TOP_LAYER) -no_timing \
    -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

detailed_route -check_only -output_drc $::env(ECO_ROUTE_DRC)
set report [open $::env(ECO_ROUTE_DRC)]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "ECO: $violations routing violations"
set opens [check_wiring]
puts "ECO: $opens wiring faults"

write_def $::env(ECO_ROUTED_DEF)
if {$opens > 0} {
    error "eco_route: the ECO's nets are not all connected"
}
