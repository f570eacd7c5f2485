# Keep-outs around the partitions
#
# Added after the macro placer's check, which counts a blockage over a
# placed block twice and then finds no room for the spine's cells.

set block [ord::get_db_block]
set keepout [ord::microns_to_dbu 4.0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rake_partition" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
    [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]
}

# Channels between the partitions
# No cells go into the channels. Cells that the placer put at the foot of the
# southern channel, as the nearest rows to the south pins, pulled the south
# nets into its 40 um instead of over the partitions on TopMetal1. The clock
# tree script opens the foot of that channel for the clock port buffers.
set die_middle [expr { [[$block getDieArea] xMax] / 2 }]
foreach row {north south} {
  set west_edge 0
  set east_edge 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "rake_partition" || ([$inst getOrient] eq "MX") != ($row eq "south") } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $die_middle } {
      set west_edge [$box xMax]
      set bottom [$box yMin]
      set top [$box yMax]
    } else {
      set east_edge [$box xMin]
    }
  }
  odb::dbBlockage_create $block $west_edge $bottom $east_edge $top
}
