# Timing repair on the built clock trees

# Clock fanout
# The tree builder leaves the root of a small tree (clk_reg, tck) with up to 16
# loads, above the kit's limit of 8. Such a net's loads are split by position
# under new buffers of eight loads or fewer.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set group [lrange $loads $first [expr { $first + $size - 1 }]]
    set name split_[$net getName]_[expr { $first / $size }]
    set split_net [odb::dbNet_create $block $name]
    $split_net setSigType CLOCK
    # A netlist cannot hold an instance and a net of one name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 1]
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 87 "[$net getName]: [llength $loads] loads split under $groups buffers"
}
detailed_placement
global_connect

# Tree offsets
# The partitions' registers land at their clock pin's arrival plus their own
# tree's mean, about 1.2 and 1.5 ns at the slow corner, some 2.7 ns after the
# clk_core pin, while the top's own registers came at 1.69 ns and those of
# clk_reg, which shift with clk_core as one clock, at 1.02 ns. Every path from
# the top into a partition then needed the difference as hold delay: in the
# first tree against the partition's fourth build, 1,513 hold cells, 550 of
# them on the configuration words. The roots of the top's clk_core trees (the
# register tree and the output slice's together, since the merger feeds the
# slice: delayed alone, the register tree left the slice's inputs -0.16 ns)
# and of clk_reg are therefore delayed until their mean comes as close to
# the specification's bound for the top's mean (2.0 ns) as 0.07 ns of margin
# allows. The symbol outputs had 1.4 ns of slack before the delay.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
set offset_target 1.93
set delay_master sg13g2_buf_8
set offset_roots [dict create clk_core {clk_core_root/A clk_core_slice_root/A} clk_reg {clk_reg_root/A}]
proc top_register_mean { clock } {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners slow]
  }
  return [expr { [tcl::mathfunc::sum {*}$times] / [llength $times] * 1e9 }]
}
proc tcl::mathfunc::sum { args } {
  set total 0.0
  foreach value $args {
    set total [expr { $total + $value }]
  }
  return $total
}
foreach clock {clk_core clk_reg} {
  set root [$block findInst ${clock}_root]
  lassign [$root getLocation] root_x root_y
  set before [top_register_mean $clock]
  set mean $before
  set added 0
  # A buffer is added only while the mean stays at or below the target after
  # it, counting each buffer like the last one (about 0.09 ns).
  set step 0.09
  while { $mean + $step <= $offset_target && $added < 24 } {
    set previous $mean
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins [dict get $offset_roots $clock]] \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
      -buffer_name ${clock}_offset_$added -net_name ${clock}_offset_$added
    incr added
    estimate_parasitics -placement
    set mean [top_register_mean $clock]
    set step [expr { max($mean - $previous, 0.01) }]
  }
  utl::info FLW 98 [format "%s: %d offset buffers ahead of the root, register mean %.3f -> %.3f ns at the slow corner" \
    $clock $added $before $mean]
}
detailed_placement
global_connect

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only
# now, so the mode's SDC is read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

utl::info FLW 85 "Before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_tns -min -digits 1

# Design rules on the test signals
# Placement's repair passes over nets held constant by case analysis, which left
# scan_en driving every scan flip-flop. They are released while the buffer
# trees are built.
set test_pins [get_pins {u_tap.test_mode$*/Q u_tap.u_bist_sync.sync_out$*/Q}]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $test_pins
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_pins
detailed_placement
estimate_parasitics -placement

# Setup
repair_timing_helper -setup {*}$::env(CTS_SETUP_REPAIR_ARGS)

# Hold at every corner
# Hold is repaired on the wire of Metal4 and Metal5, where the global router
# lays the long spine nets. On the platform's own estimate the broadcast nets
# into the partitions, up to 2.3 mm long, came out three times slower than
# routed, and hold at the global route then missed by 0.57 ns at the
# partitions' inputs.
# The functional constraints hold scan_en at 0, which leaves the top's chains
# without a hold check. It is released for hold repair and held again before
# the constraints are written.
set_wire_rc -signal -layers {Metal4 Metal5}
estimate_parasitics -placement
#
# In shift, clk_reg and clk_core come from the tester as one clock, so the
# register port's held write data into the register block and the last
# clk_reg flop's path to scan_out[29] have hold checks there, which the
# functional constraints set false (sign-off of runs/top_route_4.rst: -0.244 ns
# over up to 48 endpoints in shift at the fast corner). Those two exceptions
# are lifted for the repair, tck's stays, and all are set again after it.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks {clk_reg tck}] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# The chain inputs run to the partitions on TopMetal1, faster than the Metal4
# and Metal5 estimate: the first routed top missed hold by 0.29 ns from
# scan_in[23] into u_partition_3 after a repair met it here. They are repaired
# against an arrival 0.3 ns earlier.
set_input_delay {*}$scan_outside -min -0.3 [get_ports {scan_in[*]}]
# sym_ready, by contrast, meets only cells beside its port, where the estimate
# holds, and the stage's hold margin padded it by over 2 ns at the slow corner
# against a setup budget of 3.5 ns: it is repaired to a margin of 0.05 ns.
set_input_delay -clock clk_core -min 0.1 [get_ports sym_ready]
repair_timing_helper -hold
# Setup once more with the hold buffers in place, none of which it may take
# out, and hold again. The hold repair pads sym_ready by over a nanosecond and
# put a delay cell at the root of the slice's enable tree, which then drove
# 0.19 pF through buf_1 fanout buffers that the first setup pass had sized
# without it (sym_ready to sym_data[0] -1.08 ns on the third trial top).
repair_timing_helper -setup -skip_buffer_removal
repair_timing_helper -hold
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports sym_ready]
set_false_path -hold -from [get_clocks {clk_reg tck}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_case_analysis 0 [get_ports scan_en]

# Hold buffers on the nets that cross a partition or the blocked channel start
# far from any free row, as the port buffers do in placement.
detailed_placement -max_displacement {240 1600}
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname $::env(POST_CTS_TCL)] top_cts_report.tcl]
