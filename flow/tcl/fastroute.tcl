# routing layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the pin access of every cell and of the SRAMs, so
# global routing leaves them the larger reserve. A level sets its own
# Metal3 reserve, since the top's band carries the die-wide buses on it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $::env(METAL3_RESERVE)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
