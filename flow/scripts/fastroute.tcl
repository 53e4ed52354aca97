# Metal2 and Metal3 carry most pin access, so global routing leaves them the larger share of
# free tracks, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# TopMetal1 has no pin access to ease, and its 2.28 um pitch leaves three tracks in a global
# routing cell, of which any cut takes a whole one.
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.0
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
