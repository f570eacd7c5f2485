# Top pin sides
#
# Samples and the finger link enter on the west edge inside the spine,
# symbols leave on the east edge inside the spine, and control, clock and
# test ports sit on the south edge in the channel between the southern
# partitions and beside it.

set block [ord::get_db_block]
set spine_lly 0
set spine_ury 0
set channel_llx 0
set channel_urx 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rake_partition" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set spine_lly [ord::dbu_to_microns [$box yMax]]
    if { [$box xMin] < [[$block getDieArea] xMax] / 2 } {
      set channel_llx [ord::dbu_to_microns [$box xMax]]
    } else {
      set channel_urx [ord::dbu_to_microns [$box xMin]]
    }
  } else {
    set spine_ury [ord::dbu_to_microns [$box yMin]]
  }
}

set west [get_ports {smp_* fng_*}]
set east [get_ports {sym_*}]
set south [get_ports {reg_* tap_* scan_* clk_* rst_* tck trst_n}]
set_io_pin_constraint -region left:[expr { $spine_lly + 10 }]-[expr { $spine_ury - 10 }] -pin_names $west
set_io_pin_constraint -region right:[expr { $spine_lly + 10 }]-[expr { $spine_ury - 10 }] -pin_names $east

# About 150 south ports do not fit the 40 um channel, so they spread over
# the southern partitions, whose TopMetal1 is open between the straps.
set_io_pin_constraint -region bottom:[expr { $channel_llx - 600 }]-[expr { $channel_urx + 600 }] \
  -pin_names $south
set ::env(IO_PLACER_V) "Metal2 Metal4 TopMetal1"
set ::env(IO_PLACER_H) "Metal3 Metal5"
