# Antenna ECO: a diode beside each SRAM input

# The strict antenna check counts each SRAM's own wire behind its pins, which
# the macro's LEF does not show in full, and credits a driver or diode only
# from the metal that joins it. So every SRAM input on a signal net gets a
# diode of its own, in its pin's column just beyond the keep-out, where the
# pin's short Metal2 run reaches it. Clock pins are left out because their
# nets are leaves of the tree, which stays as it was closed. The input buffers
# of the ports named in ANTENNA_PORT_BUFFERS take a larger size. Only the
# diodes and those buffers are placed, and only their nets are routed again.
# The drivers that the diodes slow down are resized in the next stage
# (flow/scripts/eco_antenna_slew.tcl), on the extraction of this one.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

source $::env(ROUTE_LAYERS_TCL)
remove_fillers
global_route -start_incremental

# Sign-off's extraction of each corner for the unchanged nets
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $::env(ECO_SPEF_NAMES) $corner].spef
}
utl::info FLW 70 "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

# Rows and their sites
# The rows are cut around the macros, so each row index holds one or more
# segments; site indices count from the leftmost row's origin.
set all_rows [$block getRows]
set site_width [[[lindex $all_rows 0] getSite] getWidth]
set row_height [[[lindex $all_rows 0] getSite] getHeight]
set row_y0 1e30
set row_x0 1e30
set row_y1 0
foreach row $all_rows {
  lassign [$row getOrigin] rx ry
  set row_y0 [expr { min($row_y0, $ry) }]
  set row_x0 [expr { min($row_x0, $rx) }]
  set row_y1 [expr { max($row_y1, $ry) }]
}
set row_y0 [expr { int($row_y0) }]
set row_x0 [expr { int($row_x0) }]
set row_count [expr { ($row_y1 - $row_y0) / $row_height + 1 }]
foreach row $all_rows {
  lassign [$row getOrigin] rx ry
  set r [expr { ($ry - $row_y0) / $row_height }]
  set s0 [expr { ($rx - $row_x0) / $site_width }]
  lappend segments($r) [list $s0 [expr { $s0 + [$row getSiteCount] }]]
  set row_orient($r) [$row getOrient]
}
set sites_per_diode [expr { $diode_width / $site_width }]

# Occupied sites near the macros' pin edges: cells, macros and hard blockages
set search_rows 40
set search_sites 200
proc row_of { y } {
  return [expr { ($y - $::row_y0) / $::row_height }]
}
proc mark_box { x0 y0 x1 y1 } {
  set r0 [expr { max(0, [row_of $y0]) }]
  set r1 [expr { min($::row_count - 1, [row_of [expr { $y1 - 1 }]]) }]
  set s0 [expr { max(0, ($x0 - $::row_x0) / $::site_width) }]
  set s1 [expr { ($x1 - $::row_x0 - 1) / $::site_width }]
  for { set r $r0 } { $r <= $r1 } { incr r } {
    if { ![dict exists $::watched $r] } {
      continue
    }
    for { set s $s0 } { $s <= $s1 } { incr s } {
      set ::occupied($r,$s) 1
    }
  }
}

# Targets: each SRAM input on a signal net, with the rows beyond its keep-out
set targets {}
set skipped_clock 0
set ::watched [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" || ![string match RM_IHPSG13_* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      incr skipped_clock
      continue
    }
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    # The keep-out that holds the pin
    set edge_low [$box yMin]
    set edge_high [$box yMax]
    foreach blockage [$block getBlockages] {
      set band [$blockage getBBox]
      if { ![$blockage isSoft] && $x >= [$band xMin] && $x <= [$band xMax]
           && $y >= [$band yMin] && $y <= [$band yMax] } {
        set edge_low [expr { min($edge_low, [$band yMin]) }]
        set edge_high [expr { max($edge_high, [$band yMax]) }]
      }
    }
    if { $y - [$box yMin] < [$box yMax] - $y } {
      # Pins on the macro's lower edge: rows below the keep-out, nearest first
      set first [expr { [row_of $edge_low] - 1 }]
      set step -1
    } else {
      set first [row_of [expr { $edge_high + $row_height - 1 }]]
      set step 1
    }
    set rows {}
    for { set k 0 } { $k < $search_rows } { incr k } {
      lappend rows [list [expr { $first + $step * $k }] $k]
      dict set ::watched [expr { $first + $step * $k }] 1
    }
    lappend targets [list $net $x $rows]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
utl::info FLW 141 "[llength $targets] SRAM inputs get a diode; $skipped_clock clock pins left alone"

# Each diode takes the free sites nearest to its pin's column. A step sideways
# costs forty times a step along the column, because the pin's straight run
# joins the diode on Metal2 at any length, and a jog may take Metal3.
proc free_at { r s } {
  if { $r < 0 || $r >= $::row_count || ![info exists ::segments($r)] } {
    return 0
  }
  set inside 0
  foreach segment $::segments($r) {
    lassign $segment s0 s1
    if { $s >= $s0 && $s + $::sites_per_diode <= $s1 } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  for { set k 0 } { $k < $::sites_per_diode } { incr k } {
    if { [info exists ::occupied($r,[expr { $s + $k }])] } {
      return 0
    }
  }
  return 1
}

set new_insts {}
set dirty [dict create]
set worst_offset 0
set worst_row 0
set in_line 0
set index 0
# Pins in order along each edge, so that neighbours share the rows evenly
foreach target [lsort -integer -index 1 $targets] {
  lassign $target net x rows
  # The diode's pin spans 0.38 to 0.98 um of its width
  set pin_offset [ord::microns_to_dbu 0.68]
  set centre_site [expr { round(double($x - $row_x0 - $pin_offset) / $site_width) }]
  set best {}
  set best_cost 1e30
  foreach entry $rows {
    lassign $entry r k
    set row_cost [expr { $k * $row_height }]
    if { $row_cost >= $best_cost } {
      continue
    }
    for { set d 0 } { $d <= $search_sites } { incr d } {
      set cost [expr { $row_cost + 40 * max(0, $d * $site_width - $site_width / 2) }]
      if { $cost >= $best_cost } {
        break
      }
      foreach s [list [expr { $centre_site - $d }] [expr { $centre_site + $d }]] {
        if { [free_at $r $s] } {
          set best [list $r $s $k]
          set best_cost $cost
          break
        }
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 142 "no free site for a diode on net [$net getName]"
  }
  lassign $best r s depth
  for { set k 0 } { $k < $sites_per_diode } { incr k } {
    set ::occupied($r,[expr { $s + $k }]) 1
  }
  set inst [odb::dbInst_create $block $diode antenna_diode_$index]
  incr index
  [$inst findITerm A] connect $net
  $inst setOrient $row_orient($r)
  $inst setLocation [expr { $row_x0 + $s * $site_width }] [expr { $row_y0 + $r * $row_height }]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  dict set dirty [$net getName] 1
  set pin_box [[$inst findITerm A] getBBox]
  set beside [expr { max(0, [$pin_box xMin] - $x, $x - [$pin_box xMax]) }]
  if { $beside == 0 } {
    incr in_line
  }
  set offset [expr { abs($row_x0 + $s * $site_width + $diode_width / 2 - $x) }]
  set worst_offset [expr { max($worst_offset, $offset) }]
  set worst_row [expr { max($worst_row, $depth) }]
}
utl::info FLW 143 "[llength $new_insts] diodes placed, $in_line of them under their pin's column, the others at most\
  [ord::dbu_to_microns $worst_offset] um beside it, at most $worst_row rows beyond the first"

# Input buffers of the ports that the top's route loads most
# The top's wire on a partition's input pin joins the port's input buffer on
# the pin's own metal, while the port diode may join only higher up. For the
# ports in ANTENNA_PORT_BUFFERS the buffer takes a larger size, whose gate area
# carries that wire. These cells alone are placed again.
set resized {}
if { [info exists ::env(ANTENNA_PORT_BUFFERS)] } {
  set port_master $::env(ANTENNA_PORT_BUFFER_CELL)
  foreach port $::env(ANTENNA_PORT_BUFFERS) {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" } {
      utl::error FLW 144 "$port is not an input port of the block"
    }
    set net [$bterm getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend buffers $inst
      }
    }
    if { [llength $buffers] != 1 } {
      utl::error FLW 145 "$port drives [llength $buffers] buffers, not one"
    }
    set inst [lindex $buffers 0]
    set from [[$inst getMaster] getName]
    replace_cell [$inst getName] $port_master
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      set inet [$iterm getNet]
      if { $inet ne "NULL" && [$inet getSigType] eq "SIGNAL" } {
        dict set dirty [$inet getName] 1
      }
    }
    utl::info FLW 146 "Port $port: input buffer [$inst getName] from $from to $port_master"
  }
}
set start_location [dict create]
foreach inst $resized {
  dict set start_location [$inst getName] [$inst getLocation]
}

# Only the new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $inst ni $new_insts && $inst ni $resized && $status in {PLACED FIRM SUGGESTED} } {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
foreach inst $resized {
  set to [$inst getLocation]
  lassign [dict get $start_location [$inst getName]] x0 y0
  utl::info FLW 147 "[$inst getName] placed at ([ord::dbu_to_microns [lindex $to 0]],\
    [ord::dbu_to_microns [lindex $to 1]]) um, moved\
    [ord::dbu_to_microns [expr { abs([lindex $to 0] - $x0) + abs([lindex $to 1] - $y0) }]] um"
}

# Wires of the nets that gained a diode
set rewired 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 71 "[dict size $dirty] nets gain a diode or a resized buffer, $rewired of them lose their wires"
global_route -end_incremental -congestion_iterations 30 -allow_congestion

utl::info FLW 98 "After the change, placement estimates for the changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna rounds, as in the timing ECO (flow/scripts/eco_repair.tcl)
set antenna_round 0
while { [check_antennas] && $antenna_round < 3 } {
  incr antenna_round
  utl::info FLW 73 "Antenna round $antenna_round after the ECO route"
  source $::env(ROUTE_LAYERS_TCL)
  grt::set_allow_congestion 1
  repair_antennas
  set flagged 0
  foreach net [$block getNets] {
    set congested {}
    foreach guide [$net getGuides] {
      if { [$guide isCongested] } {
        lappend congested [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isConnectedToTerm] [$guide isJumper]]
        odb::dbGuide_destroy $guide
      }
    }
    foreach entry $congested {
      lassign $entry layer via_layer box to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
      incr flagged
    }
  }
  utl::info FLW 76 "$flagged congested guides of the antenna repair passed on unflagged"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(ECO_OUTPUT_ODB)
