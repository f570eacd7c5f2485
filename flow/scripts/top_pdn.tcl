# Top power grid
#
# The chip grid feeds each rail through five groups of TopMetal2 taps on the
# north edge and five on the south edge. Each group is a trunk of straps that
# run north-south, each straight over a partition TopMetal1 strap of its own
# net, joined to it and to the spine's strap under it by TopVia2 arrays.
# pdngen draws a layer only in its preferred direction (east-west on
# TopMetal2), so the trunks and their vias are drawn here. The spine has
# Metal1 rails, Metal4 straps across it, Metal5 straps along it and TopMetal1
# straps under the trunks' straps. Each channel has its rails and two
# TopMetal1 straps.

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
# A column carries five trunks that alternate between the nets: VDD, VSS,
# VDD, VSS, VDD over the west column and the reverse over the east one.
# Each trunk of the net with three is 80 um of TopMetal2 in three straps,
# and each of the other two 110 um in four, so no strap is wider than 28 um
# and none needs slits (Slt.c.TM2). A strap can only have vias where it lies
# over a partition strap of its own net, so each is centred on one, and a
# trunk takes consecutive straps of its net, 114 um apart.
# The column is shared out between its trunks by strap count, and each trunk
# takes the straps nearest the centre of its share that clear the trunk
# before it by the 5 um spacing of wide TopMetal2. The partition's VDD and
# VSS straps come in pairs 12 um apart, under which only one net's strap
# fits, so the 17 straps of a column take 17 of its 20 pairs.
#
# No strap stands over a partition's signal pin field. The spine's TopMetal1
# strap under it joins the Metal1 rails through via stacks every row, which
# block the horizontal layers where the field's nets leave it: with a VSS
# strap at 868 um in the west fields and a VDD strap at 3191 um in the east
# ones, the first global route of the rebuilt top overflowed there (315 over,
# 290 of them on Metal5) and stopped with GRT-0116.
set field_clearance [ord::microns_to_dbu 20.0]
# A pin is in the field when at least 16 others stand within 5 um of it, as for
# the placement bands in front of the fields (top_pin_bands.tcl).
set fields {}
foreach inst $partitions {
  set pin_xs {}
  foreach iterm [$inst getITerms] {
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
  set reach [ord::microns_to_dbu 5.0]
  for { set i 0 } { $i < $count } { incr i } {
    set x [lindex $pin_xs $i]
    while { [lindex $pin_xs $low] < $x - $reach } {
      incr low
    }
    while { $high + 1 < $count && [lindex $pin_xs [expr { $high + 1 }]] <= $x + $reach } {
      incr high
    }
    if { $high - $low >= 16 } {
      lappend field_xs $x
    }
  }
  if { [llength $field_xs] } {
    lappend fields [list [lindex $field_xs 0] [lindex $field_xs end]]
    utl::info FLW 67 "[$inst getName]: no trunk strap within [ord::dbu_to_microns $field_clearance] um of its pin field,\
      [ord::dbu_to_microns [lindex $field_xs 0]] to [ord::dbu_to_microns [lindex $field_xs end]] um"
  }
}
proc over_field { x width fields clearance } {
  foreach field $fields {
    lassign $field low high
    if { $x + $width / 2 > $low - $clearance && $x - $width / 2 < $high + $clearance } {
      return 1
    }
  }
  return 0
}
set column_nets {{VDD VSS VDD VSS VDD} {VSS VDD VSS VDD VSS}}
set spacing [ord::microns_to_dbu 5.0]
set trunks {}
set east_edge [expr { [$die xMin] - $spacing }]
foreach column $columns nets $column_nets {
  foreach inst $partitions {
    if { [[$inst getBBox] xMin] == $column } {
      set reference $inst
    }
  }
  set box [$reference getBBox]
  set counts [lmap net_name $nets { expr { $net_name eq [lindex $nets 0] ? 3 : 4 } }]
  set shares [tcl::mathop::+ {*}$counts]
  set taken 0
  foreach net_name $nets count $counts {
    set width [ord::microns_to_dbu [expr { $count == 3 ? 26.66 : 27.5 }]]
    set target [expr { [$box xMin] + ($taken + $count / 2.0) / $shares * [$box getDX] }]
    incr taken $count
    set centers [lsort -integer -unique [lmap strap [partition_straps $reference $net_name] {
      expr { ([lindex $strap 0] + [lindex $strap 1]) / 2 } }]]
    set best {}
    for { set first 0 } { $first + $count <= [llength $centers] } { incr first } {
      set window [lrange $centers $first [expr { $first + $count - 1 }]]
      if { [lindex $window 0] - $width / 2 < $east_edge + $spacing } {
        continue
      }
      set clear 1
      foreach x $window {
        if { [over_field $x $width $fields $field_clearance] } {
          set clear 0
        }
      }
      if { !$clear } {
        continue
      }
      set middle [expr { ([lindex $window 0] + [lindex $window end]) / 2.0 }]
      if { ![llength $best] || abs($middle - $target) < $best_distance } {
        set best $window
        set best_distance [expr { abs($middle - $target) }]
      }
    }
    if { ![llength $best] } {
      utl::error FLW 64 "No room for a $net_name trunk of $count straps over [$reference getName]"
    }
    lappend trunks [list $net_name $width $best]
    set east_edge [expr { [lindex $best end] + $width / 2 }]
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
# The spine's cells reach a TopMetal1 strap of their net east-west over up
# to 503 um (VSS at the sample packer, the west end), so the Metal5 straps
# are 10 um wide, a pair every 75.6 um, 26% of the spine's Metal5.
add_pdn_stripe -grid spine -layer Metal5 -width 10.0 -spacing 27.8 -pitch 75.6 \
  -offset [expr { [ord::dbu_to_microns [expr { $spine_bottom - [$core yMin] }]] + 20.0 }]

# TopMetal1 under the straps and in the channels
set single_pitch [ord::dbu_to_microns [$core dx]]
foreach trunk $trunks {
  lassign $trunk net_name width centers
  foreach x $centers {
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
# Every strap is a tap pin at both die edges, so a tap of the chip grid is a
# group of three or four pins.
set tap_depth [ord::microns_to_dbu 4.0]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set topvia2 [$tech findLayer TopVia2]
set swires {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set swires $net_name [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr { $net_name eq "VDD" ? "POWER" : "GROUND" }]
  $bterm setIoType INOUT
}
foreach trunk $trunks {
  lassign $trunk net_name width centers
  set bterm [$block findBTerm $net_name]
  foreach x $centers {
    set left [expr { $x - $width / 2 }]
    set right [expr { $left + $width }]
    odb::dbSBox_create [dict get $swires $net_name] $topmetal2 $left [$die yMin] $right [$die yMax] STRIPE
    foreach {bottom top} [list [$die yMin] [expr { [$die yMin] + $tap_depth }] \
                            [expr { [$die yMax] - $tap_depth }] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal2 $left $bottom $right $top
      $pin setPlacementStatus FIRM
    }
  }
  utl::info FLW 60 "$net_name trunk of [llength $centers] straps of [ord::dbu_to_microns $width] um\
    at [join [lmap x $centers { ord::dbu_to_microns $x }] {, }] um"
}

# TopVia2 arrays
# One array joins a strap to each TopMetal1 strap of its net beneath it,
# partition pins and the spine's own straps alike: three columns of cuts
# across the 6 um strap, one row every 1.96 um along it.
set cut [ord::microns_to_dbu 0.9]
set cut_pitch [ord::microns_to_dbu 1.96]
set enclosure [ord::microns_to_dbu 0.5]
set arrays 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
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
  set centers {}
  foreach trunk $trunks {
    if { [lindex $trunk 0] eq $net_name } {
      lappend centers {*}[lindex $trunk 2]
    }
  }
  foreach x $centers {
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
      odb::dbSBox_create [dict get $swires $net_name] $via $x [expr { ($bottom + $top) / 2 }] STRIPE
      incr arrays
    }
  }
}
utl::info FLW 63 "$arrays TopVia2 arrays onto partition and spine straps"

# Nothing is left for the flow's own pdngen call
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
