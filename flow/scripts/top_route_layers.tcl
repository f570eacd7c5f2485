# Global routing layers and capacity

# Over the partitions only TopMetal1 is open, between their straps, so the south
# control nets and the clock trunks cross there. The global router blocks a
# layer over a macro when the layers on both sides of it are unusable there, so
# with TopMetal1 at the top of the range and Metal5 covered by the partition it
# took every TopMetal1 track over the partitions away and sent the south nets up
# the channel. The range therefore ends on TopMetal2 for the global router, with
# no capacity on TopMetal2, which carries only the supply trunks. The detailed
# router keeps to MAX_ROUTING_LAYER.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2 \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

# The rows along the partitions' pin edges are the fullest, where the partitions
# cover part of each routing cell, so the reductions stay small. Clock nets stay
# on Metal4 and above, where the tree builder estimated them. TopMetal1 has only
# three tracks in a routing cell, so any reduction there takes away one of them.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 1.0
