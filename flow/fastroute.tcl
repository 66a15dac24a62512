set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry most pin access, so they are derated more than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# MACRO CHANNELS
# Between two macros side by side only Metal2 and Metal4 carry the vertical traffic, and the channel
# between u_ring0 and u_sym1 (315 um) is the one way between the upper and lower core at that height.
# The seventh pass's global route overflowed there in one row of gcells on Metal2 and Metal4 at
# 19% usage overall, so channels narrower than 400 um keep more of their tracks.
set channel_limit [ord::microns_to_dbu 400]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach left $macro_boxes {
  foreach right $macro_boxes {
    set gap [expr {[$right xMin] - [$left xMax]}]
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top [expr {min([$left yMax], [$right yMax])}]
    if {$gap <= 0 || $gap > $channel_limit || $top <= $bottom} {
      continue
    }
    set box [list [ord::dbu_to_microns [$left xMax]] [ord::dbu_to_microns $bottom] \
      [ord::dbu_to_microns [$right xMin]] [ord::dbu_to_microns $top]]
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.3
    set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.05
    puts "Macro channel $box: Metal2 0.3, Metal4 0.05"
  }
}
