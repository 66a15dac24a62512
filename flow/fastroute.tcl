set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry most pin access, so they are derated more than the upper layers.
# Metal2 took 0.65 until the seventh pass, whose first global route ended with six overflowing
# gcells, all in the channel between u_ring0 and u_sym1 below u_cand, on Metal2 and Metal4
# (vertical) at 19% usage overall.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
