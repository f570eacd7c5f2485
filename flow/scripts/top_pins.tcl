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
set southern {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rake_partition" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    lappend southern $inst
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
set_io_pin_constraint -region left:[expr { $spine_lly + 10 }]-[expr { $spine_ury - 10 }] -pin_names $west
set_io_pin_constraint -region right:[expr { $spine_lly + 10 }]-[expr { $spine_ury - 10 }] -pin_names $east
set ::env(IO_PLACER_V) "Metal2 Metal4 TopMetal1"
set ::env(IO_PLACER_H) "Metal3 Metal5"

# Clock ports in the channel
# Each clock enters at the foot of the channel on Metal4, right below the rows
# where the clock tree script puts its first buffer, so that the port's driver
# sees one input pin and not the trunk up to the spine. The ports share the
# widest gap between the channel's Metal4 supply straps.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal4_pitch [ord::dbu_to_microns [$metal4 getPitch]]
set edges [list [list 0 [expr { $channel_llx + 4.0 }]] [list [expr { $channel_urx - 4.0 }] $channel_urx]]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getTechLayer] ne $metal4 } {
        continue
      }
      set west_edge [ord::dbu_to_microns [$sbox xMin]]
      set east_edge [ord::dbu_to_microns [$sbox xMax]]
      if { $east_edge > $channel_llx && $west_edge < $channel_urx
           && [ord::dbu_to_microns [$sbox yMin]] < $spine_lly } {
        lappend edges [list $west_edge $east_edge]
      }
    }
  }
}
set edges [lsort -real -index 0 $edges]
set gap_start 0
set gap_end 0
for { set i 1 } { $i < [llength $edges] } { incr i } {
  set start [lindex $edges [expr { $i - 1 }] 1]
  set end [lindex $edges $i 0]
  if { $end - $start > $gap_end - $gap_start } {
    set gap_start $start
    set gap_end $end
  }
}
set clock_ports {clk_core clk_reg tck}
set step [expr { ($gap_end - $gap_start - 4.0) / ([llength $clock_ports] - 1) }]
if { $step < 4.0 } {
  utl::error FLW 90 "The channel has no room between its supply straps for the clock ports"
}
set clock_x [expr { $gap_start + 2.0 }]
foreach clock_port $clock_ports {
  set x [expr { round($clock_x / $metal4_pitch) * $metal4_pitch }]
  place_pin -pin_name $clock_port -layer Metal4 -location [list $x 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  set clock_x [expr { $clock_x + $step }]
}

# South signal ports on free TopMetal1 columns
# Above the 20 um margin only TopMetal1 is open over the southern partitions,
# so each south signal port takes a TopMetal1 track whose column is clear of
# every TopMetal1 shape up to the spine. Left to the pin placer, about 115 of
# them packed on Metal2 within 60 um at the ends of their region.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set clearance [expr { [$topmetal1 getSpacing] + [$topmetal1 getWidth] / 2 }]
set spine_bottom [ord::microns_to_dbu $spine_lly]

# TopMetal1 shapes below the spine
# The southern partitions are mirrored about the x axis, which keeps x.
set blocked {}
foreach inst $southern {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    if { [$shape getTechLayer] eq $topmetal1 } {
      lappend blocked [list [expr { [$box xMin] + [$shape xMin] }] [expr { [$box xMin] + [$shape xMax] }]]
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $topmetal1 && [$sbox yMin] < $spine_bottom } {
        lappend blocked [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}

# Free tracks over the southern partitions, the channel left to the clock trunks
set track_grid [$block findTrackGrid $topmetal1]
set region_west [ord::microns_to_dbu [expr { $channel_llx - 600.0 }]]
set region_east [ord::microns_to_dbu [expr { $channel_urx + 600.0 }]]
set free {}
foreach x [$track_grid getGridX] {
  if { $x < $region_west || $x > $region_east } {
    continue
  }
  if { $x > [ord::microns_to_dbu $channel_llx] - $clearance && $x < [ord::microns_to_dbu $channel_urx] + $clearance } {
    continue
  }
  set clear 1
  foreach interval $blocked {
    lassign $interval west_edge east_edge
    if { $x > $west_edge - $clearance && $x < $east_edge + $clearance } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend free $x
  }
}

# Every second free track, so that no routing cell gets more than two ports'
# nets on its three TopMetal1 tracks
set free [lmap {track skipped} $free { set track }]

# Ports in the order of their cells
# Each port's place is the mean x of the pins on its net, which global
# placement has spread over the spine and the partitions' edges.
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports } {
    continue
  }
  if { ![regexp {^(reg_|tap_|scan_|rst_|trst_n)} $name] } {
    continue
  }
  set sum 0
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    incr sum [[$iterm getBBox] xCenter]
    incr count
  }
  if { $count == 0 } {
    set x [ord::microns_to_dbu [expr { ($channel_llx + $channel_urx) / 2 }]]
  } else {
    set x [expr { $sum / $count }]
  }
  lappend ports [list $x $name]
}
set ports [lsort -integer -index 0 $ports]

# Nearest free tracks, order kept
# Each port takes the free track nearest to it, or the next one east of its
# western neighbour. Each packed run of ports is then centred on the ports'
# own positions, so a cluster spreads both ways, and a run that overshoots the
# region's east end is pushed back.
set targets {}
foreach port $ports {
  set x [lindex $port 0]
  set best 0
  for { set i 0 } { $i < [llength $free] } { incr i } {
    if { abs([lindex $free $i] - $x) < abs([lindex $free $best] - $x) } {
      set best $i
    }
  }
  lappend targets $best
}
set tracks {}
set previous -1
foreach target $targets {
  set previous [expr { max($target, $previous + 1) }]
  lappend tracks $previous
}
set run_start 0
set limit 0
for { set i 1 } { $i <= [llength $tracks] } { incr i } {
  if { $i < [llength $tracks] && [lindex $tracks $i] == [lindex $tracks [expr { $i - 1 }]] + 1 } {
    continue
  }
  set push 0
  for { set j $run_start } { $j < $i } { incr j } {
    incr push [expr { [lindex $tracks $j] - [lindex $targets $j] }]
  }
  set shift [expr { min($push / ($i - $run_start), [lindex $tracks $run_start] - $limit) }]
  for { set j $run_start } { $j < $i } { incr j } {
    lset tracks $j [expr { [lindex $tracks $j] - $shift }]
  }
  set limit [expr { [lindex $tracks [expr { $i - 1 }]] + 1 }]
  set run_start $i
}
set next [llength $free]
for { set i [expr { [llength $tracks] - 1 }] } { $i >= 0 } { incr i -1 } {
  set next [expr { min([lindex $tracks $i], $next - 1) }]
  lset tracks $i $next
}
if { [lindex $tracks 0] < 0 } {
  utl::error FLW 88 "The south ports need more free TopMetal1 tracks than the region has"
}

set width [ord::dbu_to_microns [$topmetal1 getWidth]]
foreach port $ports track $tracks {
  set x [ord::dbu_to_microns [lindex $free $track]]
  place_pin -pin_name [lindex $port 1] -layer TopMetal1 -location [list $x 0] \
    -pin_size [list $width [expr { 2 * $width }]] -force_to_die_boundary
}
utl::info FLW 89 "[llength $ports] south ports on free TopMetal1 tracks from\
  [format %.1f [ord::dbu_to_microns [lindex $free [lindex $tracks 0]]]] to\
  [format %.1f [ord::dbu_to_microns [lindex $free [lindex $tracks end]]]] um"
