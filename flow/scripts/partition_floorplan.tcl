# Partition macro placement and keep-outs
#
# Drawn as u_partition_0, with the spine and the ports on the south edge.
# Macro pins lie on the master's south edge, so R0 faces them south and MX
# faces them north. No macro is rotated.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

proc macros_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $pattern [$master getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Lower-left corners on the site grid, so the rows between macros stay whole
proc on_site { x } {
  return [expr { floor($x / 0.48 + 1e-6) * 0.48 }]
}

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] \
            [ord::dbu_to_microns [$master getHeight]]]
}

set sample_rings [macros_of RM_IHPSG13_1P_256x64_*]
set coefficient_stores [macros_of RM_IHPSG13_1P_512x64_*]
set branch_rings [macros_of RM_IHPSG13_2P_512x32_*]
if { [llength $sample_rings] != 2 || [llength $coefficient_stores] != 2
     || [llength $branch_rings] != 1 } {
  utl::error FLW 1 "Expected 2 sample rings, 2 coefficient stores and\
    1 branch ring, found $sample_rings / $coefficient_stores / $branch_rings"
}

# Sample rings in the southern corners, pins facing north into the core
lassign [macro_size [lindex $sample_rings 0]] ring_width ring_height
place_macro -macro_name [lindex $sample_rings 0] \
  -location [list $core_llx $core_lly] -orientation MX -exact
place_macro -macro_name [lindex $sample_rings 1] \
  -location [list [on_site [expr {$core_urx - $ring_width}]] $core_lly] -orientation MX -exact

# Coefficient stores in the northern corners, pins facing the spine
lassign [macro_size [lindex $coefficient_stores 0]] store_width store_height
set store_y [expr {$core_ury - $store_height}]
place_macro -macro_name [lindex $coefficient_stores 0] \
  -location [list $core_llx $store_y] -orientation R0 -exact
place_macro -macro_name [lindex $coefficient_stores 1] \
  -location [list [on_site [expr {$core_urx - $store_width}]] $store_y] -orientation R0 -exact

# Branch ring in the middle of the core, pins facing the spine
# Against the west edge it cut that side's column in two, and the nets between
# the halves had to pass its east end: 1,000 gcells overflowed over it at global
# route. In the middle the logic passes it on both sides.
lassign [macro_size [lindex $branch_rings 0]] branch_width branch_height
set branch_x [on_site [expr {($core_llx + $core_urx - $branch_width) / 2.0}]]
set branch_y [expr {$core_lly + round(($core_ury - $core_lly - $branch_height) / 2.0
                                       / $row_height) * $row_height}]
place_macro -macro_name [lindex $branch_rings 0] \
  -location [list $branch_x $branch_y] -orientation R0 -exact

# Keep-outs
# The pin edge gets a wider keep-out, because each macro brings about 350
# pins out on Metal2 along it and the cells in front would block their access.
set pin_keepout 12.0
set side_keepout 4.0
foreach name [concat $sample_rings $coefficient_stores $branch_rings] {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set llx [expr {[ord::dbu_to_microns [$box xMin]] - $side_keepout}]
  set urx [expr {[ord::dbu_to_microns [$box xMax]] + $side_keepout}]
  set lly [ord::dbu_to_microns [$box yMin]]
  set ury [ord::dbu_to_microns [$box yMax]]
  if { [$inst getOrient] eq "MX" } {
    set lly [expr {$lly - $side_keepout}]
    set ury [expr {$ury + $pin_keepout}]
  } else {
    set lly [expr {$lly - $pin_keepout}]
    set ury [expr {$ury + $side_keepout}]
  }
  set llx [expr {max($llx, $core_llx)}]
  set lly [expr {max($lly, $core_lly)}]
  set urx [expr {min($urx, $core_urx)}]
  set ury [expr {min($ury, $core_ury)}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  utl::info FLW 2 "Placed $name ([[$inst getMaster] getName]) at\
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}

# Keep-in box for the partition's wiring (partition_keepin.tcl)
source [file join [file dirname [info script]] partition_keepin.tcl]
keepin_obstruct $block
