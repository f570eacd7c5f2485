# Functional ECO on the routed partition: the initialization pass ends with a
# read of word 0
#
# The layout is built from the coefficient store whose initialization pass
# writes words 0 to 511 (flow/rake_partition/layout_base/rake_coef_store.sv).
# In the RTL the pass's last request, at init_addr 511, is a read of word 0
# instead, so that each coefficient macro's output register holds a known word
# before the engine's first access:
#
#   !init_done:  mem_write <= init_addr != 511
#                mem_addr  <= (init_addr == 511) ? 0 : init_addr
#
# Every other request is unchanged, so for each macro k the patch takes the
# present next-state logic of mem_write and mem_addr[8:0] and clears it while
# the pass stands at word 511:
#
#   keep_n = !(!init_done & init_addr == 511)       one gate tree, shared
#   D      = D_before & keep_n                      an AND2 at each of the 20 D pins,
#                                                   keep_n buffered to them
#
# mem_write keeps its reset and mem_addr has none, as before. Only the new
# cells are placed and legalized; every other cell stays where it is. Only the
# nets whose pins changed lose their wires: the 20 former D nets, the nets of
# init_addr and init_done, which gain a load, and the new ones. Sign-off's
# equivalence proves the result equal to the synthesis of the RTL.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The register whose name matches, tie cells of the same name aside. The
# database escapes the brackets in instance names.
proc find_one { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [regexp $pattern [string map {\\ {}} [$inst getName]]]
         && [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 90 "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 91 "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc master { name } {
  set found [[ord::get_db] findMaster $name]
  if { $found eq "NULL" } {
    utl::error FLW 92 "no cell $name"
  }
  return $found
}

# Centre of a list of instances, in database units
proc centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

set new_insts {}
set new_nets {}
proc new_cell { name cell location connections } {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 93 "cannot create $name"
  }
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_insts $inst
  return $inst
}
proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    utl::error FLW 94 "cannot create net $name"
  }
  lappend ::new_nets $net
  return $net
}

# Registers of the initialization pass and the request registers
set init_done [find_one {^u_coef_store\.init_done\$}]
set init_addr {}
for { set bit 0 } { $bit < 9 } { incr bit } {
  lappend init_addr [find_one "^u_coef_store\\.init_addr\\\[$bit\\\]\\\$"]
}
set requests [dict create]
foreach k {0 1} {
  set flops [list [find_one "^u_coef_store\\.g_macro\\\[$k\\\]\\.mem_write\\\$"]]
  for { set bit 0 } { $bit < 9 } { incr bit } {
    lappend flops [find_one "^u_coef_store\\.g_macro\\\[$k\\\]\\.mem_addr\\\[$bit\\\]\\\$"]
  }
  dict set requests $k $flops
}
foreach inst [concat $init_done $init_addr {*}[dict values $requests]] {
  utl::info FLW 95 "[$inst getName] ([[$inst getMaster] getName])"
}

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

# keep_n = !(!init_done & init_addr == 511)
# The nets that gain a load are routed again as well.
set dirty [dict create]
set addr_q [lmap inst $init_addr { pin_net $inst Q }]
foreach net [concat $addr_q [pin_net $init_done Q]] {
  dict set dirty [$net getName] 1
}
set at [centre $init_addr]
set low [new_net eco_init_read_addr_low]
set high [new_net eco_init_read_addr_high]
set last [new_net eco_init_read_addr_last]
set keep_n [new_net eco_init_read_keep_n]
new_cell eco_init_read_and_low sg13g2_and4_1 $at \
  [dict create A [lindex $addr_q 0] B [lindex $addr_q 1] C [lindex $addr_q 2] D [lindex $addr_q 3] X $low]
new_cell eco_init_read_and_high sg13g2_and4_1 $at \
  [dict create A [lindex $addr_q 4] B [lindex $addr_q 5] C [lindex $addr_q 6] D [lindex $addr_q 7] X $high]
new_cell eco_init_read_and_last sg13g2_and3_1 $at \
  [dict create A $low B $high C [lindex $addr_q 8] X $last]
new_cell eco_init_read_keep sg13g2_nand2b_1 $at \
  [dict create A_N [pin_net $init_done Q] B $last Y $keep_n]

# keep_n reaches the 20 AND2 cells through a buffer beside the decoder and one
# buffer for each group of request registers. The registers of macro 1 stand
# up to 1.2 mm apart, and the kit's fanout limit is 8, so the registers are
# split in halves along the longer side of their box until each group holds at
# most 8 and spans at most 300 um.
proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc groups { flops } {
  set xs [lmap flop $flops { lindex [location $flop] 0 }]
  set ys [lmap flop $flops { lindex [location $flop] 1 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $flops] <= 8 && max($dx, $dy) <= [ord::microns_to_dbu 300.0] } {
    return [list $flops]
  }
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set sorted [lsort -command [list compare_on $axis] $flops]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [groups [lrange $sorted 0 [expr { $half - 1 }]]] [groups [lrange $sorted $half end]]]
}
proc compare_on { axis a b } {
  set ca [lindex [location $a] $axis]
  set cb [lindex [location $b] $axis]
  if { $ca != $cb } {
    return [expr { $ca < $cb ? -1 : 1 }]
  }
  return [string compare [$a getName] [$b getName]]
}

set keep_root [new_net eco_init_read_keep_root]
new_cell eco_init_read_keep_root_buf sg13g2_buf_8 $at [dict create A $keep_n X $keep_root]
set flop_list {}
dict for {k flops} $requests {
  set index 0
  foreach flop $flops {
    lappend flop_list [list $flop ${k}_$index]
    incr index
  }
}
set tags [dict create]
foreach entry $flop_list {
  dict set tags [lindex $entry 0] [lindex $entry 1]
}
set group_index 0
foreach group [groups [lmap entry $flop_list { lindex $entry 0 }]] {
  set keep [new_net eco_init_read_keep_$group_index]
  new_cell eco_init_read_keep_buf_$group_index sg13g2_buf_4 [centre $group] [dict create A $keep_root X $keep]
  foreach flop $group {
    set tag [dict get $tags $flop]
    set d_pin [$flop findITerm D]
    set before [pin_net $flop D]
    dict set dirty [$before getName] 1
    set after [new_net eco_init_read_d_$tag]
    $d_pin disconnect
    $d_pin connect $after
    new_cell eco_init_read_and_$tag sg13g2_and2_1 [centre [list $flop]] \
      [dict create A $before B $keep X $after]
  }
  utl::info FLW 99 "Group $group_index: [llength $group] request registers"
  incr group_index
}
utl::info FLW 96 "[llength $new_insts] cells and [llength $new_nets] nets added"

# Only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $inst ni $new_insts && $status in {PLACED FIRM SUGGESTED} } {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}
utl::info FLW 74 "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $new_insts {
  set box [$inst getBBox]
  utl::info FLW 97 "[$inst getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) um"
}

# Wires of the nets whose pins changed
set rewired 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 71 "[expr { [dict size $dirty] + [llength $new_nets] }] nets changed, $rewired of them lose their wires"
global_route -end_incremental -congestion_iterations 30 -allow_congestion

# Timing of the patched logic, with placement estimates for the changed nets
utl::info FLW 98 "After the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst $new_insts {
  if { [string match eco_init_read_and_?_* [$inst getName]] } {
    report_checks -path_delay min_max -through [get_pins [$inst getName]/X] -format end
  }
}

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
