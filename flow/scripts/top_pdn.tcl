# Top power grid
#
# The chip grid feeds each rail through five TopMetal2 taps on the north
# edge and five on the south edge. From each pair of taps a trunk runs
# north-south on TopMetal2 straight over a partition TopMetal1 strap of the
# same net and joins it, and the spine's strap under it, with TopVia2
# arrays. pdngen draws a layer only in its preferred direction (east-west on
# TopMetal2), so the trunks and their vias are drawn here. The spine has
# Metal1 rails, Metal4 straps across it, Metal5 straps along it and TopMetal1
# straps under the trunks. Each channel has its rails and two TopMetal1 straps.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partitions, west column first
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rake_partition" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 4 } {
  utl::error FLW 62 "Expected four partitions, found [llength $partitions]"
}
set columns [lsort -integer -unique [lmap inst $partitions { [$inst getBBox] xMin }]]

# TopMetal1 pin shapes of one net of a partition: {xMin xMax yMin yMax}
proc partition_straps { inst net_name } {
  set straps {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ne $net_name } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if { [$layer getName] eq "TopMetal1" } {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

# Trunk positions
# Five trunks of a rail can't serve two columns evenly, so VDD gets three
# over the west column and two over the east one, and VSS the reverse. Three
# trunks sit near 1/6, 1/2 and 5/6 of the partition width, two near 1/4 and
# 3/4, which keeps every cell within about 600 um of a trunk of each net.
# Each trunk snaps to the partition strap of its net nearest that point.
# A trunk of a pair carries half of its column's current, one of three a
# third, so pairs are 130 um wide and the others 90 um. That leaves 16 um
# between the close VSS and VDD trunks at the middle of the die.
set trunk_fractions [dict create \
  VDD [list {0.1667 0.5 0.8333} {0.25 0.75}] \
  VSS [list {0.25 0.75} {0.1667 0.5 0.8333}]]
set trunks {}
set trunk_widths {}
foreach net_name {VDD VSS} {
  foreach column $columns fractions [dict get $trunk_fractions $net_name] {
    foreach inst $partitions {
      if { [[$inst getBBox] xMin] == $column } {
        set reference $inst
      }
    }
    set box [$reference getBBox]
    set centers [lsort -integer -unique [lmap strap [partition_straps $reference $net_name] {
      expr { ([lindex $strap 0] + [lindex $strap 1]) / 2 } }]]
    foreach fraction $fractions {
      set target [expr { [$box xMin] + $fraction * [$box getDX] }]
      set best [lindex $centers 0]
      foreach center $centers {
        if { abs($center - $target) < abs($best - $target) } {
          set best $center
        }
      }
      dict lappend trunks $net_name $best
      dict set trunk_widths $best [ord::microns_to_dbu [expr { [llength $fractions] == 2 ? 130.0 : 90.0 }]]
    }
  }
}

# Spine and channel grid
# Temporary obstructions keep the spine's straps off the partitions, which
# carry their own, and keep TopMetal1 8 um clear of them.
set covers {}
set halo [ord::microns_to_dbu 8.0]
foreach inst $partitions {
  set box [$inst getBBox]
  lappend covers [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  foreach layer_name {Metal4 Metal5} {
    lappend covers [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spine_bottom [$core yMin]
foreach inst $partitions {
  if { [[$inst getBBox] yMax] < [$core yCenter] } {
    set spine_bottom [expr { max($spine_bottom, [[$inst getBBox] yMax]) }]
  }
}
foreach inst $partitions {
  if { [[$inst getBBox] xMin] == [lindex $columns 0] } {
    set channel [expr { ([[$inst getBBox] xMax] + [lindex $columns 1]) / 2 }]
  }
}

define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins

# Metal4 across the spine
# A VDD and VSS pair every 50.4 um takes 6% of the spine's Metal4. The
# offset puts one pair in each channel, 6.5 um from the partitions, because
# pdngen stops with PDN-0179 where rails cross no strap of the next layer.
set channel_offset [expr { [ord::dbu_to_microns [expr { $channel - [$core xMin] }]] - 12.6 }]
add_pdn_stripe -grid spine -layer Metal4 -width 1.6 -spacing 23.6 -pitch 50.4 \
  -offset [expr { fmod($channel_offset, 50.4) - 0.8 }]

# Metal5 along the spine
# The spine's cells reach the trunks east-west over up to 620 um (the
# sample packer at the west end), so the Metal5 straps are 10 um wide, a
# pair every 75.6 um, 26% of the spine's Metal5.
add_pdn_stripe -grid spine -layer Metal5 -width 10.0 -spacing 27.8 -pitch 75.6 \
  -offset [expr { [ord::dbu_to_microns [expr { $spine_bottom - [$core yMin] }]] + 20.0 }]

# TopMetal1 under the trunks and in the channels
set single_pitch [ord::dbu_to_microns [$core dx]]
foreach net_name {VDD VSS} {
  foreach x [dict get $trunks $net_name] {
    add_pdn_stripe -grid spine -layer TopMetal1 -nets $net_name -width 6.0 -pitch $single_pitch \
      -offset [ord::dbu_to_microns [expr { $x - [$core xMin] }]]
  }
}
foreach net_name {VSS VDD} shift {-6.0 6.0} {
  add_pdn_stripe -grid spine -layer TopMetal1 -nets $net_name -width 6.0 -pitch $single_pitch \
    -offset [expr { [ord::dbu_to_microns [expr { $channel - [$core xMin] }]] + $shift }]
}

add_pdn_connect -grid spine -layers {Metal1 Metal4}
add_pdn_connect -grid spine -layers {Metal4 Metal5}
add_pdn_connect -grid spine -layers {Metal5 TopMetal1}
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
pdngen
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}

# Trunks and taps
# TopMetal2 wider than 30 um needs slits (Slt.c.TM2), so each trunk is drawn as
# an odd number of straps at most 28 um wide with 5 um between them, the
# spacing of wide TopMetal2 lines. The middle strap stays centred on the
# TopMetal1 strap below, under the TopVia2 array.
# Only the middle strap has vias, so TopMetal2 bridges 10 um wide cross the
# whole trunk every 100 um to join the outer straps to it. Without them each
# outer strap hangs on its own two taps, carries no current into the block,
# and check_power_grid stops with PSM-0069. A 30 um square fits nowhere in the
# bridged trunk, so it still needs no slits.
proc trunk_straps { center width } {
  set gap [ord::microns_to_dbu 5.0]
  set widest [ord::microns_to_dbu 28.0]
  set count [expr { int(ceil(double($width + $gap) / ($widest + $gap))) }]
  if { $count % 2 == 0 } {
    incr count
  }
  # Strap width on the 10 nm grid
  set strap [expr { (($width - ($count - 1) * $gap) / $count) / 10 * 10 }]
  set span [expr { $count * $strap + ($count - 1) * $gap }]
  set left [expr { $center - $span / 2 }]
  set straps {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend straps [list $left [expr { $left + $strap }]]
    incr left [expr { $strap + $gap }]
  }
  return $straps
}
set tap_depth [ord::microns_to_dbu 4.0]
set bridge_width [ord::microns_to_dbu 10.0]
set bridge_pitch [ord::microns_to_dbu 100.0]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set topvia2 [$tech findLayer TopVia2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr { $net_name eq "VDD" ? "POWER" : "GROUND" }]
  $bterm setIoType INOUT
  foreach x [dict get $trunks $net_name] {
    set width [dict get $trunk_widths $x]
    set straps [trunk_straps $x $width]
    foreach strap $straps {
      lassign $strap left right
      odb::dbSBox_create $swire $topmetal2 $left [$die yMin] $right [$die yMax] STRIPE
      foreach {bottom top} [list [$die yMin] [expr { [$die yMin] + $tap_depth }] \
                              [expr { [$die yMax] - $tap_depth }] [$die yMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $topmetal2 $left $bottom $right $top
        $pin setPlacementStatus FIRM
      }
    }

    set bridges 0
    set trunk_left [lindex $straps 0 0]
    set trunk_right [lindex $straps end 1]
    for { set y [expr { [$core yMin] + $bridge_pitch / 2 }] } { $y + $bridge_width <= [$core yMax] } \
        { incr y $bridge_pitch } {
      odb::dbSBox_create $swire $topmetal2 $trunk_left $y $trunk_right [expr { $y + $bridge_width }] STRIPE
      incr bridges
    }
    utl::info FLW 60 "$net_name trunk at [ord::dbu_to_microns $x] um, [ord::dbu_to_microns $width] um wide\
      in [llength $straps] straps with $bridges bridges"
  }
}

# TopVia2 arrays
# One array joins a trunk to each TopMetal1 strap of its net beneath it,
# partition pins and the spine's own straps alike: three columns of cuts
# across the 6 um strap, one row every 1.96 um along it.
set cut [ord::microns_to_dbu 0.9]
set cut_pitch [ord::microns_to_dbu 1.96]
set enclosure [ord::microns_to_dbu 0.5]
set arrays 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] end]
  set straps {}
  foreach inst $partitions {
    lappend straps {*}[partition_straps $inst $net_name]
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $topmetal1 } {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach x [dict get $trunks $net_name] {
    foreach strap $straps {
      lassign $strap left right bottom top
      if { ($left + $right) / 2 != $x || $top - $bottom < 2 * $cut_pitch } {
        continue
      }
      set rows [expr { ($top - $bottom - 2 * $enclosure - $cut) / $cut_pitch + 1 }]
      set via [$block findVia via6_7_trunk_3x$rows]
      if { $via eq "NULL" } {
        set via [odb::dbVia_create $block via6_7_trunk_3x$rows]
        set half_height [expr { (($rows - 1) * $cut_pitch + $cut) / 2 + $enclosure }]
        foreach layer [list $topmetal1 $topmetal2] {
          odb::dbBox_create $via $layer [ord::microns_to_dbu -3.0] [expr { -$half_height }] \
            [ord::microns_to_dbu 3.0] $half_height
        }
        for { set row 0 } { $row < $rows } { incr row } {
          set y [expr { -$half_height + $enclosure + $row * $cut_pitch }]
          foreach column {-1 0 1} {
            set cut_x [expr { $column * $cut_pitch - $cut / 2 }]
            odb::dbBox_create $via $topvia2 $cut_x $y [expr { $cut_x + $cut }] [expr { $y + $cut }]
          }
        }
      }
      odb::dbSBox_create $swire $via $x [expr { ($bottom + $top) / 2 }] STRIPE
      incr arrays
    }
  }
}
utl::info FLW 63 "$arrays TopVia2 arrays onto partition and spine straps"

# Nothing is left for the flow's own pdngen call
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
