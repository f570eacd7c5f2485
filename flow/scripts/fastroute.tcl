# Global routing layers and capacity

# The clock tree's wire estimate (cts_partition_tree.tcl) assumes Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Capacity held back for the detailed router, by layer
# The partition's congestion is horizontal, in the lattice engine in front of
# the coefficient macros and at the ends of the branch ring. With 0.3 on every
# layer its global route still had 207 gcells over by one or two tracks after
# 20 rip-up rounds, so the upper layers, which keep their tracks free of pins,
# give back more. In the third build (8,076 registers, clock nets on Metal4
# and Metal5) 0.4, 0.25, 0.25 and 0.15 left 61 to 68 gcells over at the west
# end of the south port band and at the macros' pin corners; 0.35, 0.2, 0.15
# and 0.1 left 3, and these values none.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.15
if { $::env(MAX_ROUTING_LAYER) eq "TopMetal1" } {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
