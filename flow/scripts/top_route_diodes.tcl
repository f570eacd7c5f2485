# Antenna diodes at the partitions' edges

# The partition's abstract carries no antenna areas, so the router cannot see the
# gates behind a partition input, nor charge a top gate with the metal inside the
# partition that drives it. A diode goes beside every partition input, in the
# spine just outside the keep-out or the band in front of a pin field, and
# beside every gate that a partition output drives, and the placer legalizes
# them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [ord::microns_to_dbu 6.0]

proc add_diode { block diode net x y } {
  global diode_count
  set inst [odb::dbInst_create $block $diode partition_diode_$diode_count]
  incr diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::diode_count 0
set inputs 0
set gates 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "rake_partition" } {
    continue
  }
  set edge_box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$iterm isInputSignal] } {
      # Southern partitions are mirrored, so their pins face the spine at the top edge
      if { [$partition getOrient] eq "MX" } {
        set y [expr { [$edge_box yMax] + $clearance }]
      } else {
        set y [expr { [$edge_box yMin] - $clearance - [$diode getHeight] }]
      }
      # Where a pin field's band lies in front of the pin, the diode goes
      # beyond it. It needs only the net, not the pin.
      set x [$pin_box xCenter]
      foreach blockage [$block getBlockages] {
        set band [$blockage getBBox]
        if { $x >= [$band xMin] && $x < [$band xMax] && $y >= [$band yMin] && $y < [$band yMax] } {
          if { [$partition getOrient] eq "MX" } {
            set y [expr { [$band yMax] + $clearance }]
          } else {
            set y [expr { [$band yMin] - $clearance - [$diode getHeight] }]
          }
        }
      }
      add_diode $block $diode $net $x $y
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        set type [[$inst getMaster] getType]
        if { ![$sink isInputSignal] || $type in {BLOCK CORE_ANTENNACELL} } {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $block $diode $net $x $y
        incr gates
      }
    }
  }
}
utl::info FLW 86 "Antenna diodes placed at $inputs partition inputs and $gates gates driven by partitions"

detailed_placement
check_placement -verbose
global_connect
