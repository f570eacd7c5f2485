# Partition ports on the spine side
#
# Every port lies on the south edge, in the gap between the two sample
# rings. The pins alternate between Metal2 and Metal4 to fit the gap.

set block [ord::get_db_block]
set gap_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set gap_urx [ord::dbu_to_microns [[$block getCoreArea] xMax]]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] == [[$block getCoreArea] xMin] } {
    set gap_llx [ord::dbu_to_microns [$box xMax]]
  } else {
    set gap_urx [ord::dbu_to_microns [$box xMin]]
  }
}
set margin 15.0
set gap_llx [expr { $gap_llx + $margin }]
set gap_urx [expr { $gap_urx - $margin }]

set_io_pin_constraint -region bottom:${gap_llx}-${gap_urx} -pin_names [get_ports *]
set ::env(IO_PLACER_V) "Metal2 Metal4"
set ::env(IO_PLACER_H) Metal3
