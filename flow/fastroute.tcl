# ----------------------------------------------------------------------
# fastroute.tcl    Global routing layers and capacity
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the pin access and keep the most room for it
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Between the west pads and the coefficient column the router would run
# core nets north and south in the ring gap, round the column's west
# end. The inner 32 um of the gap get no upright capacity, so that such
# nets go round the column's east end; the pads' own nets enter the
# core on the horizontal layers.
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set west_gap [list [expr {[$core xMin] / double($dbu) - 32}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment $west_gap -layer $layer -adjustment 1.0
}
