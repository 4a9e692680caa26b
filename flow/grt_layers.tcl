# Global routing layer adjustments, read before global routing and by the ECO stage
#
# Placement plans for a flat 0.3 (flow/fastroute.tcl, read at the floorplan), which spreads the resolver's cells for
# its wiring. Global routing at 0.3 on that placement still left about 1,300 overflowed gcells in the resolver after 30
# extra iterations, so global routing keeps the flat 0.2 that the router's tracks can take.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.2
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
