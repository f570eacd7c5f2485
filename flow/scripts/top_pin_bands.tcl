# Pin fields kept free of cells

# At the west end of each partition's pin row a Metal2 and a Metal4 pin stand
# on every track. Hold buffers and diodes placed right in front of them took
# the Metal2 tracks that the pins need to leave the edge, and the detailed
# router stalled there. A placement blockage in front of each such field keeps
# every cell back, and the nets fan out over the free band.
set block [ord::get_db_block]
set band_depth [ord::microns_to_dbu 60.0]
set band_margin [ord::microns_to_dbu 10.0]

# A pin is in a field when at least 16 others stand within 5 um of it.
set window [ord::microns_to_dbu 5.0]
set crowd 16

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "rake_partition" } {
    continue
  }
  set pin_xs {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend pin_xs [[$iterm getBBox] xCenter]
    }
  }
  set pin_xs [lsort -integer $pin_xs]

  set field_xs {}
  set count [llength $pin_xs]
  set low 0
  set high 0
  for { set i 0 } { $i < $count } { incr i } {
    set x [lindex $pin_xs $i]
    while { [lindex $pin_xs $low] < $x - $window } {
      incr low
    }
    while { $high + 1 < $count && [lindex $pin_xs [expr { $high + 1 }]] <= $x + $window } {
      incr high
    }
    if { $high - $low >= $crowd } {
      lappend field_xs $x
    }
  }
  if { $field_xs eq "" } {
    continue
  }

  # Southern partitions are mirrored, so their pins face the spine at the top edge
  set edge_box [$partition getBBox]
  if { [$partition getOrient] eq "MX" } {
    set y0 [$edge_box yMax]
    set y1 [expr { $y0 + $band_depth }]
  } else {
    set y1 [$edge_box yMin]
    set y0 [expr { $y1 - $band_depth }]
  }
  set x0 [expr { [lindex $field_xs 0] - $band_margin }]
  set x1 [expr { [lindex $field_xs end] + $band_margin }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  utl::info FLW 93 "[$partition getName]: [llength $field_xs] pins in a field from\
    [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um, cells kept\
    [ord::dbu_to_microns $band_depth] um back"
}
