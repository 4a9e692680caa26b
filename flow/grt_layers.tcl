# Global routing layer adjustments, read before global routing
#
# Keep the floorplan's flat 0.2 (flow/fastroute.tcl). Reserving more of Metal2 and Metal3 moves wires up to Metal4 and
# Metal5, which were about 21% used, but 0.65 on Metal2 (less capacity than its demand at 0.2) left overflow after an
# hour, and 0.45 on Metal2 with 0.4 on Metal3 took 26 extra iterations and then stalled again on the diodes of
# antenna repair (runs/12).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.2
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
