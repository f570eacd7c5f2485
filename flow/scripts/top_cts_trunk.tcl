# Output slice at the east edge and clock roots in the spine

source [file join [file dirname $::env(PRE_CTS_TCL)] top_pin_bands.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set spine_bottom 0
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rake_partition" } {
    continue
  }
  if { [$inst getOrient] eq "MX" } {
    set spine_bottom [expr { max($spine_bottom, [[$inst getBBox] yMax]) }]
  } else {
    set spine_top [expr { min($spine_top, [[$inst getBBox] yMin]) }]
  }
}
set keepout [ord::microns_to_dbu 6.0]

# Output slice
# The symbol budget counts from the clk_core pin, so the slice's flip-flops sit
# beside the sym_* ports, clear of the merger that the placer pulls them towards.
set port_ys {}
foreach bterm [$block getBTerms] {
  if { [string match sym_* [$bterm getName]] } {
    lappend port_ys [[$bterm getBBox] yCenter]
  }
}
set port_ys [lsort -integer $port_ys]
set slice_y [lindex $port_ys [expr { [llength $port_ys] / 2 }]]
set slice_x [expr { [$core xMax] - [ord::microns_to_dbu 30.0] }]

# Port buffers, and placement's repeaters between them and the slice, go along
set port_cells {}
foreach bterm [$block getBTerms] {
  if { ![string match sym_* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      lappend port_cells [$iterm getInst]
    }
    continue
  }
  while { true } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    lappend port_cells $driver
    set net [[$driver findITerm A] getNet]
    if { [llength [$net getITerms]] != 2 } {
      break
    }
  }
}

set moved 0
foreach inst [$block getInsts] {
  if { ![string match u_output_slice.* [$inst getName]] && $inst ni $port_cells } {
    continue
  }
  set x $slice_x
  set y $slice_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set y [[$bterm getBBox] yCenter]
    }
  }
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 80 "$moved output slice cells moved to the sym_* ports"

# Data muxes and their enable tree
# Placement put each slice flip-flop's data mux and the sym_ready enable's
# buffer tree near the merger, about 1 mm west of the ports, so after the move
# above the enable ran west to the muxes and their outputs back east (sym_ready
# to sym_data[3] -1.17 ns on the routed top, a mux2_2 driving 0.28 pF). Each
# cell that drives only a slice flip-flop's D pin goes to its flip-flop, and
# the buffers that feed those cells' inputs are taken out, so that the tree
# stage's repair buffers those nets again from where their loads now are.
set data_cells {}
foreach inst [$block getInsts] {
  if { ![string match u_output_slice.* [$inst getName]] } {
    continue
  }
  set d [$inst findITerm D]
  if { $d eq "NULL" || [$d getNet] eq "NULL" } {
    continue
  }
  set net [$d getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set source [$driver getInst]
  if { [[$source getMaster] isBlock] || [string match u_output_slice.* [$source getName]]
       || [string match sg13g2_buf_* [[$source getMaster] getName]] || $source in $port_cells } {
    continue
  }
  lassign [$inst getLocation] x y
  $source setLocation $x $y
  lappend data_cells $source
}
set enable_buffers {}
set frontier $data_cells
while { [llength $frontier] } {
  set next {}
  foreach cell $frontier {
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
           || [[$iterm getNet] getSigType] ne "SIGNAL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { [string match sg13g2_buf_* [[$source getMaster] getName]]
           && $source ni $port_cells && [$source getName] ni $enable_buffers } {
        lappend enable_buffers [$source getName]
        lappend next $source
      }
    }
  }
  set frontier $next
}
if { [llength $enable_buffers] } {
  remove_buffers {*}$enable_buffers
}
utl::info FLW 97 "[llength $data_cells] data cells moved to their slice flip-flops,\
  [llength $enable_buffers] buffers on their inputs taken out"

# Output drivers
# A slice flip-flop also feeds the merger and its scan successor, up to 900 um
# back along the spine, and placement put the repeaters for those loads between
# the flip-flop and its port. Each symbol output gets a buffer of its own at its
# flip-flop, and the far loads go behind a second one.
set driver_master [[ord::get_db] findMaster sg13g2_buf_4]
set drivers 0
foreach bterm [$block getBTerms] {
  if { ![string match sym_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set port_net [$bterm getNet]
  set last [[$port_net getFirstOutput] getInst]
  set flop $last
  while { [string match sg13g2_buf_* [[$flop getMaster] getName]] } {
    set flop [[[[$flop findITerm A] getNet] getFirstOutput] getInst]
  }
  if { $flop eq $last || [llength [$port_net getITerms]] != 1 } {
    utl::warn FLW 91 "[$bterm getName] has no port buffer of its own, left as placed"
    continue
  }
  set q_net [[$flop findITerm Q] getNet]
  odb::dbInst_destroy $last
  lassign [$flop getLocation] flop_x flop_y

  set driver [odb::dbInst_create $block $driver_master output_driver_$drivers]
  [$driver findITerm A] connect $q_net
  [$driver findITerm X] connect $port_net
  $driver setLocation $flop_x $flop_y
  $driver setPlacementStatus PLACED

  set far_net [odb::dbNet_create $block output_far_$drivers]
  set far_buffer [odb::dbInst_create $block $driver_master output_fanout_$drivers]
  foreach iterm [$q_net getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getInst] eq $driver } {
      continue
    }
    $iterm disconnect
    $iterm connect $far_net
  }
  if { [llength [$far_net getITerms]] == 0 } {
    odb::dbInst_destroy $far_buffer
    odb::dbNet_destroy $far_net
  } else {
    [$far_buffer findITerm A] connect $q_net
    [$far_buffer findITerm X] connect $far_net
    $far_buffer setLocation $flop_x $flop_y
    $far_buffer setPlacementStatus PLACED
  }
  incr drivers
}
utl::info FLW 92 "$drivers symbol outputs driven from their flip-flops"
detailed_placement
check_placement

# Clock roots
# Each clock port at the foot of the channel feeds one strong buffer right
# above it, so that the port's driver sees a single input pin. That buffer
# drives the trunk up the channel to a root buffer at the bottom of the spine,
# and the tree is built below the root buffer only, so that the tree builder
# leaves the trunk unbuffered.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set core_bottom [$core yMin]

# The floorplan keeps cells out of the channels, and the lowest four rows of
# the southern one are opened here for the clock port buffers.
set foot [expr { $core_bottom + 4 * [$root_master getHeight] }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] == $core_bottom && [$box yMax] == $spine_bottom
       && [$box getDX] < [ord::microns_to_dbu 100.0] } {
    set channel [list [$box xMin] $foot [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$channel
  }
}

set tree_nets {}
foreach clock_port {clk_core clk_reg tck} {
  set bterm [$block findBTerm $clock_port]
  set port_net [$bterm getNet]
  set root_net [odb::dbNet_create $block ${clock_port}_spine]
  $root_net setSigType CLOCK

  # Placement's long-wire repair leaves a buffer on the port net, which would
  # sit between the trunk and the root.
  set net $port_net
  set repeaters {}
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      break
    }
    lappend repeaters $inst
    set net [[$inst findITerm X] getNet]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $repeaters {
    set output_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }

  set trunk [odb::dbNet_create $block ${clock_port}_trunk]
  $trunk setSigType CLOCK
  set port_buffer [odb::dbInst_create $block $root_master ${clock_port}_port_buffer]
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $trunk
  set port_x [[$bterm getBBox] xCenter]
  $port_buffer setLocation [expr { $port_x - [$root_master getWidth] / 2 }] $core_bottom
  $port_buffer setPlacementStatus PLACED

  set root [odb::dbInst_create $block $root_master ${clock_port}_root]
  [$root findITerm A] connect $trunk
  [$root findITerm X] connect $root_net
  $root setLocation $port_x [expr { $spine_bottom + $keepout }]
  $root setPlacementStatus PLACED
  lappend tree_nets ${clock_port}_spine
}

# Output slice tree
# The slice's flip-flops launch the symbol outputs, so they get a tree of their
# own straight from the trunk, which the tree builder sizes for the slice alone
# instead of stretching the whole register tree to the east edge.
set slice_net [odb::dbNet_create $block clk_core_slice]
$slice_net setSigType CLOCK
set slice_root [odb::dbInst_create $block $root_master clk_core_slice_root]
[$slice_root findITerm A] connect [$block findNet clk_core_trunk]
[$slice_root findITerm X] connect $slice_net
set core_root [$block findInst clk_core_root]
$slice_root setLocation [lindex [$core_root getLocation] 0] [lindex [$core_root getLocation] 1]
$slice_root setPlacementStatus PLACED
foreach iterm [[$block findNet clk_core_spine] getITerms] {
  if { [string match u_output_slice.* [[$iterm getInst] getName]] } {
    $iterm disconnect
    $iterm connect $slice_net
  }
}
lappend tree_nets clk_core_slice

# Partition clock pins
# Left to the tree builder, the four partitions' clock pins hung on one macro
# tree whose last buffers each drove two pins 470 um apart, with 0.9 ns of slew.
# Each pin now gets a buffer of its own in the spine beside it, fed by a root
# of their own midway between the pins, so that the partitions, whose own
# trees add 2.3 ns, are clocked as early as the trunk allows. The net from that
# root is left unbuffered like the trunk.
set partition_net [odb::dbNet_create $block clk_core_partitions]
$partition_net setSigType CLOCK
set partition_root [odb::dbInst_create $block $root_master clk_core_partition_root]
[$partition_root findITerm A] connect [$block findNet clk_core_trunk]
[$partition_root findITerm X] connect $partition_net
set pin_xs {}
set partition_roots {clk_core_partition_root}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rake_partition" } {
    continue
  }
  set pin [$inst findITerm clk_core]
  set pin_x [[$pin getBBox] xCenter]
  lappend pin_xs $pin_x
  set branch [odb::dbNet_create $block [$inst getName]_clk_core]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $root_master [$inst getName]_clock_buffer]
  $pin disconnect
  $pin connect $branch
  [$buffer findITerm A] connect $partition_net
  [$buffer findITerm X] connect $branch
  if { [$inst getOrient] eq "MX" } {
    set y [expr { [[$inst getBBox] yMax] + $keepout }]
  } else {
    set y [expr { [[$inst getBBox] yMin] - $keepout - [$root_master getHeight] }]
  }
  $buffer setLocation [expr { $pin_x - [$root_master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  lappend partition_roots [$buffer getName]
}
set pin_xs [lsort -integer $pin_xs]
$partition_root setLocation [expr { ([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2 }] \
  [expr { ($spine_bottom + $spine_top) / 2 }]
$partition_root setPlacementStatus PLACED

detailed_placement
foreach root [list clk_core_port_buffer clk_reg_port_buffer tck_port_buffer \
                  clk_core_root clk_reg_root tck_root clk_core_slice_root {*}$partition_roots] {
  [$block findInst $root] setPlacementStatus FIRM
}
global_connect

# Clock wire estimate
# The platform's clock wire is about four times as resistive as Metal4 and
# Metal5, where the global router keeps the tree's nets.
set_wire_rc -clock -layers {Metal4 Metal5}

# Tree builder arguments
# Naming the nets here replaces every stage setting, so the fanout and spacing
# limits are repeated.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf sg13g2_buf_16 \
  -clk_nets $tree_nets]
