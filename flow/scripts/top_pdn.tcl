# Top power grid
#
# The chip grid feeds each rail through five TopMetal2 taps on the north
# edge and five on the south edge. From each pair of taps a trunk runs
# north-south on TopMetal2 straight over a partition TopMetal1 strap of the
# same net and joins it, and the spine's own straps, with TopVia2 arrays.
# pdngen draws a layer only in its preferred direction (east-west on
# TopMetal2), so the trunks are drawn here. The spine has Metal1 rails and
# TopMetal1 straps of its own.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid
# The partitions carry their own TopMetal1 straps, so the spine's straps
# are kept off them by temporary obstructions.
set covers {}
set halo [ord::microns_to_dbu 8.0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rake_partition" } {
    set box [$inst getBBox]
    lappend covers [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
      [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid spine -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 114.0 -offset 40.0
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
pdngen
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}

# Partition straps in top coordinates
proc partition_straps { net_name } {
  set straps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "rake_partition" } {
      continue
    }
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
  }
  return $straps
}

# Trunks and taps
# Tap i of each rail lies near (i + 0.5) / 5 of the die width. Each trunk
# sits on the partition strap of its net nearest to that point, VSS one
# strap pitch east of VDD so that the two trunks stay apart.
set trunk_width [ord::microns_to_dbu 22.0]
set tap_depth [ord::microns_to_dbu 4.0]
set trunk_layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} offset {0.0 114.0} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set straps [partition_straps $net_name]
  set centers {}
  foreach strap $straps {
    lappend centers [expr { ([lindex $strap 0] + [lindex $strap 1]) / 2 }]
  }
  set centers [lsort -integer -unique $centers]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr { $net_name eq "VDD" ? "POWER" : "GROUND" }]
    $bterm setIoType INOUT
  }
  for { set tap 0 } { $tap < 5 } { incr tap } {
    set target [expr { [$die xMin] + ($tap + 0.5) * [$die dx] / 5.0
                       + [ord::microns_to_dbu $offset] }]
    set best [lindex $centers 0]
    foreach center $centers {
      if { abs($center - $target) < abs($best - $target) } {
        set best $center
      }
    }
    set llx [expr { $best - $trunk_width / 2 }]
    set urx [expr { $best + $trunk_width / 2 }]
    odb::dbSBox_create $swire $trunk_layer $llx [$die yMin] $urx [$die yMax] STRIPE
    foreach {bottom top} [list [$die yMin] [expr { [$die yMin] + $tap_depth }] \
                            [expr { [$die yMax] - $tap_depth }] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $trunk_layer $llx $bottom $urx $top
      $pin setPlacementStatus FIRM
    }
    utl::info FLW 60 "$net_name trunk $tap at [ord::dbu_to_microns $best] um"
  }
}

# TopVia2 wherever a trunk crosses TopMetal1 of its own net, spine straps
# and partition straps alike
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name trunks -existing
add_pdn_connect -grid trunks -layers {TopMetal1 TopMetal2}
