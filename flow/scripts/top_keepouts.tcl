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
