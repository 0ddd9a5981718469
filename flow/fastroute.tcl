# ----------------------------------------------------------------------
# fastroute.tcl    Global routing layers and capacity
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back. The west lane and the ring gap hold no pins, so
# their upright layers keep none back.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15

# Among the cells Metal2 and Metal3 carry the pin access and keep the
# most room for it
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set column [$block findInst u_core.u_fbbank4.g_macro.u_macro]
set cells  [list [expr {[[$column getBBox] xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set_global_routing_region_adjustment $cells -layer Metal2 -adjustment 0.40
set_global_routing_region_adjustment $cells -layer Metal4 -adjustment 0.15
