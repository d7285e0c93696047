# global routing capacity
# Crowding Metal2 slows detailed routing most, so the router plans it at a
# third of its tracks and Metal3 at half, and the upper layers nearly full.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
