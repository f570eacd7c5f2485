# Timing ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(TIMING_SDC)
# Constraints of the ECO on top of the flow's, if any
if { [info exists ::env(ECO_EXTRA_SDC)] } {
  source $::env(ECO_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Connections before the repair
# A net keeps its wires only if none of its instances was added, removed,
# resized or moved, and no pin changed net.
proc instance_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
proc instance_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  set name [$inst getName]
  dict set before $name [instance_state $inst]
  dict set nets_before $name [instance_nets $inst]
}

# Tie cells far from their pin
# Placement left over a hundred tie cells of the macros' constant inputs up to
# 680 um from their pin, and their long nets broke the macros' slew limits. Each
# one with a single load (antenna diodes aside) more than 50 um away moves onto
# that pin and is legalized with the repair's cells.
set tie_distance [ord::microns_to_dbu 50.0]
set ties_moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set tie_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set tie_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { ![$load isOutputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]] } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    if { $found && abs($pin_x - $tie_x) + abs($pin_y - $tie_y) > $tie_distance } {
      $inst setLocation [expr { $pin_x - [$box getDX] / 2 }] [expr { $pin_y - [$box getDY] / 2 }]
      $inst setPlacementStatus PLACED
      incr ties_moved
    }
  }
}
utl::info FLW 75 "$ties_moved tie cells moved onto their pins"

# Incremental global route
# It uses the stage's own layers and capacity.
source $::env(ROUTE_LAYERS_TCL)
remove_fillers
global_route -start_incremental

# Extracted parasitics over placement estimates
# They are loaded once the fillers are gone and the ties have moved, since
# the estimator stops on any later change of that kind (EST-0104).
# The SPEF overrides the estimate of every net that it names. Nets that the
# repair adds or changes keep the placement estimate. Without it they were
# timed with no wire at all, and the buffers that the first rounds added drove
# up to 0.5 pF once routed.
# Either one extraction for both library corners or, with ECO_SPEF_DIR, the
# sign-off extraction of each corner (maximum RC for slow, minimum for fast).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  if { [info exists ::env(ECO_SPEF_DIR)] } {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $::env(ECO_SPEF_NAMES) $corner].spef
  } else {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)
  }
}

utl::info FLW 70 "Before the ECO"
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_tns -min -digits 1

# Repair
set repair_args [list -verbose]
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  lappend repair_args -setup_margin $::env(ECO_SETUP_MARGIN)
}
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  lappend repair_args -hold_margin $::env(ECO_HOLD_MARGIN)
}
# Slew and capacitance first: after routing, some long nets hang on the small
# drivers that placement estimates gave them.
set design_args [list -verbose]
if { [info exists ::env(ECO_DESIGN_MARGIN)] } {
  lappend design_args -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
}
repair_design {*}$design_args
set setup_args {}
if { [info exists ::env(ECO_SETUP_ARGS)] } {
  set setup_args $::env(ECO_SETUP_ARGS)
}
repair_timing -setup {*}$repair_args {*}$setup_args
repair_timing -hold {*}$repair_args

# Cells that the repair put over a block (ECO_MOVE_OFF_BLOCKS)
# repair_design and the hold repair buffer long nets along their Steiner trees,
# and at the top some of those cross a partition, which has no rows there: the
# seventh top's round put wire11905 and three hold buffers of the chain inputs
# over one, more than the legalizer's 100 rows from a free row, and
# legalization failed (DPL-0036). Each new cell whose centre lies over a block
# or its halo moves just outside it, inside the core, to the side nearest the
# pins of its nets. Moved to the nearest side instead, hold11907 landed in the
# channel 1.5 mm from the partition pin that it serves and drove 0.38 pF.
# The partition's SRAMs are small enough for the legalizer's reach, so there
# the step is left out.
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 2.0]
set block_boxes {}
foreach inst [$block getInsts] {
  if { [info exists ::env(ECO_MOVE_OFF_BLOCKS)] && $::env(ECO_MOVE_OFF_BLOCKS) && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      lappend block_boxes [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    } else {
      lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# Pins of the nets of a cell, other than its own and the diodes': instance
# pins where placed, and ports
proc net_pin_points { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst || [string match sg13g2_antenna* [[[$other getInst] getMaster] getName]] } {
        continue
      }
      lassign [$other getAvgXY] found px py
      if { $found } {
        lappend points [list $px $py]
      }
    }
    foreach bterm [$net getBTerms] {
      set bbox [$bterm getBBox]
      lappend points [list [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }] [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]]
    }
  }
  return $points
}
set moved_off 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] } {
    continue
  }
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach keep $block_boxes {
    lassign $keep x0 y0 x1 y1
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set points [net_pin_points $inst]
    # Lower left corners just outside each side, kept where the cell fits in
    # the core; the cost is the wire to the pins of its nets, else the move
    set best {}
    foreach candidate [list \
        [list [expr { $x0 - $width - $margin }] [expr { $y - $height / 2 }]] \
        [list [expr { $x1 + $margin }] [expr { $y - $height / 2 }]] \
        [list [expr { $x - $width / 2 }] [expr { $y0 - $height - $margin }]] \
        [list [expr { $x - $width / 2 }] [expr { $y1 + $margin }]]] {
      lassign $candidate cx cy
      if { $cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax] } {
        continue
      }
      set mx [expr { $cx + $width / 2 }]
      set my [expr { $cy + $height / 2 }]
      set cost 0
      foreach point $points {
        lassign $point px py
        set cost [expr { $cost + abs($mx - $px) + abs($my - $py) }]
      }
      if { ![llength $points] } {
        set cost [expr { abs($mx - $x) + abs($my - $y) }]
      }
      if { $best eq {} || $cost < [lindex $best 0] } {
        set best [list $cost $cx $cy]
      }
    }
    if { $best ne {} } {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved_off
      utl::info FLW 79 "[$inst getName] moved off a block from\
        ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) to\
        ([ord::dbu_to_microns [lindex $best 1]], [ord::dbu_to_microns [lindex $best 2]]) um"
    }
    break
  }
}
utl::info FLW 77 "$moved_off new cells moved off the blocks"

# Only new and resized cells are legalized. Left free, the legalizer moved
# cells that the repair had not touched, and every net on them lost its wires.
# Cells that placement scripts left FIRM are locked as well, and every cell gets
# its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if { $status in {PLACED FIRM SUGGESTED} && [dict exists $before $name]
       && [dict get $before $name] eq [instance_state $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}
utl::info FLW 74 "[llength $locked] unchanged cells locked for legalization"
# A new cell that finds no free site within the legalizer's default reach
# (500 sites and 100 rows) among the locked cells is given a wider one.
if { [catch { detailed_placement } message] } {
  utl::warn FLW 78 "Legalization failed within the default reach ($message); again within 1,000 um"
  detailed_placement -max_displacement {1000 1000}
}
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Wires of every net whose pins changed
set dirty [dict create]

# Port nets of the clock tree
# The tree's double-width rule cannot keep its spacing to the pins beside a
# clock port, which stand one track away on the edge, so these nets are routed
# again at the default width.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    dict set dirty [$net getName] 1
    utl::info FLW 72 "[$net getName] routed without its non-default rule"
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [instance_state $inst] } {
    dict unset before $name
    continue
  }
  foreach net [instance_nets $inst] {
    dict set dirty $net 1
  }
}
foreach name [dict keys $before] {
  foreach net [dict get $nets_before $name] {
    dict set dirty $net 1
  }
}
set rewired 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 71 "[dict size $dirty] nets changed, $rewired of them lose their wires"

# At the top, where the unchanged nets keep their guides through the full spine,
# the incremental route spent over half an hour in maze rip-up rounds without
# output, so there it takes a few rounds and leaves what remains to the
# detailed router (ECO_GRT_ARGS).
set grt_args {}
if { [info exists ::env(ECO_GRT_ARGS)] } {
  set grt_args $::env(ECO_GRT_ARGS)
}
global_route -end_incremental {*}$grt_args

# The detailed router keeps to the stage's range, which the top's global route
# widens to TopMetal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again: each round places
# diodes and routes their nets.
set antenna_round 0
while { [check_antennas] && $antenna_round < 3 } {
  incr antenna_round
  utl::info FLW 73 "Antenna round $antenna_round after the ECO route"
  # The antenna repair reroutes the diodes' nets globally, so it takes the
  # global route's layers and capacity again. With the detailed router's range
  # the top's global router drops TopMetal1 over the partitions and stops on
  # congestion (GRT-0232).
  source $::env(ROUTE_LAYERS_TCL)
  if { "-allow_congestion" in $grt_args } {
    grt::set_allow_congestion 1
  }
  repair_antennas
  # With congestion allowed, the antenna repair's reroute flags the guides of
  # the crowded cells as congested, and the detailed router refuses the whole
  # input on the first one (DRT-0352: the fourth partition build's ECO round
  # stopped so). The round's first detailed route had taken the same overflow
  # from the incremental global route, unflagged, and routed it clean, so the
  # flags are cleared here and the guides kept.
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
