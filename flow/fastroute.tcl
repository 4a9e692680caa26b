# Global routing layers, set at the floorplan so that routability-driven placement reads them too
#
# 0.3 on Metal2 to Metal5 with the tracks on the cell grid (flow/tracks.tcl). With 0.2, global routing showed no
# overflow, yet detailed routing left 15,911 violations, 93% in the resolver, and most where its cells stood at only
# 25 to 45% density (runs/14, runs/16): its wiring needed more of Metal2 than 0.2 left reserved.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
