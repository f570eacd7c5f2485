# The top's abstract for the chip, and its pin list

read_db $::env(LEF_ODB)
set block [ord::get_db_block]

# Every layer that the top occupies is blocked over the whole die, so the chip
# routes nothing across it and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# Pins by side
set dbu [expr { double([$block getDefUnits]) }]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box xMin] == [$die xMin] } {
        set side west
      } elseif { [$box xMax] == [$die xMax] } {
        set side east
      } elseif { [$box yMin] == [$die yMin] } {
        set side south
      } elseif { [$box yMax] == [$die yMax] } {
        set side north
      } else {
        set side inside
      }
      set width [expr { $side in {west east} ? [$box getDY] : [$box getDX] }]
      set depth [expr { $side in {west east} ? [$box getDX] : [$box getDY] }]
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
        [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $side \
        [format %.3f [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }]] \
        [format %.3f [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]] \
        [format %.3f [expr { $width / $dbu }]] [format %.3f [expr { $depth / $dbu }]]]
    }
  }
}

set output [open $::env(LEF_PINS) w]
puts $output "pin\tdirection\tuse\tlayer\tside\tx_um\ty_um\twidth_um\tdepth_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $output [join $row "\t"]
}
close $output
