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

# Pin field exits
# With the bands in front of the pin fields free of cells, the detailed router
# still turned most nets sideways on Metal3 and Metal5 within 5 um of the
# partition's edge, where the guides put them, and the pins on every track
# left no room for that. In the first two routing cells in front of each field
# those two layers lose half their capacity, so more nets leave on Metal2 and
# Metal4 and turn inside the band.
set block [ord::get_db_block]
set exit_depth [ord::microns_to_dbu 14.4]
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "rake_partition" } {
    continue
  }
  set edge_box [$partition getBBox]
  foreach blockage [$block getBlockages] {
    set band [$blockage getBBox]
    if { [$band xMin] < [$edge_box xMin] || [$band xMax] > [$edge_box xMax] } {
      continue
    }
    if { [$partition getOrient] eq "MX" && [$band yMin] == [$edge_box yMax] } {
      set y0 [$band yMin]
      set y1 [expr { $y0 + $exit_depth }]
    } elseif { [$partition getOrient] ne "MX" && [$band yMax] == [$edge_box yMin] } {
      set y1 [$band yMax]
      set y0 [expr { $y1 - $exit_depth }]
    } else {
      continue
    }
    set exit [lmap value [list [$band xMin] $y0 [$band xMax] $y1] { ord::dbu_to_microns $value }]
    foreach layer {Metal3 Metal5} {
      set_global_routing_region_adjustment $exit -layer $layer -adjustment 0.5
    }
  }
}
