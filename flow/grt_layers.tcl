# Global routing layer adjustments, read before global routing
#
# The floorplan's flat 0.2 (flow/fastroute.tcl, which the placer reads too) left Metal2 at 48.5% use and the first
# detailed routing pass with 130,733 violations, 69,216 of them Metal2 shorts (runs/10). Reserving more of Metal2 and
# Metal3 in global routing moves wires up to Metal4 and Metal5, where the router has room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
