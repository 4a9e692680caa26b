# Global routing layer adjustments, read before global routing
#
# The floorplan's flat 0.2 (flow/fastroute.tcl, which the placer reads too) left Metal2 at 48.5% and Metal3 at 52% use,
# Metal4 and Metal5 at about 21%, and the first detailed routing pass with 130,733 violations, 69,216 of them Metal2
# shorts (runs/10). Reserving more of Metal2 and Metal3 moves wires up. With 0.65 on Metal2 (less capacity than its
# demand at 0.2) global routing had not removed its overflow after an hour.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
