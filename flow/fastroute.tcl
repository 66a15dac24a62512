set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry most pin access, so they are derated more than the upper layers.
# Between u_ring0 and u_sym1 only Metal2 and Metal4 carry the vertical traffic of the 315 um
# channel that is the one way between the upper and lower core at that height. On the seventh
# pass the route overflowed there, in one row of gcells, with Metal2 at 0.65 or 0.6 and Metal4
# at 0.15 (19% usage overall). A region adjustment in the channel only lowers its capacity
# further, so both vertical layers keep more tracks everywhere.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

