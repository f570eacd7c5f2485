# Top placement of the four partitions around the spine
#
# u_partition_0 and 1 sit in the north as drawn, 2 and 3 in the south
# mirrored about the x axis, so every partition has its ports on the spine.
# The spine between the rows holds the top's logic.

set block [ord::get_db_block]
set core [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rake_partition" } {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 50 "Expected four rake_partition instances, found: $partitions"
}

set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
# The partitions stand in the core's corners, whose edges lie on the site
# grid about 20 um inside the die. The channel is what is left between them.
set west_x [ord::dbu_to_microns [$core xMin]]
set east_x [expr { [ord::dbu_to_microns [$core xMax]] - $width }]
set south_y [ord::dbu_to_microns [$core yMin]]
set north_y [expr { [ord::dbu_to_microns [$core yMax]] - $height }]
set channel [expr { $east_x - $west_x - $width }]
set spine [expr { $north_y - $south_y - $height }]
utl::info FLW 51 [format "Spine %.1f um high, channel %.1f um, partitions %.2f x %.2f um" \
  $spine $channel $width $height]

foreach name $partitions location [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $south_y MX] [list $east_x $south_y MX]] {
  lassign $location x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED

}
