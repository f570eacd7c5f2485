# Timing repair on the built clock tree

# Macro BIST clock pins
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^([AB])_BIST_CLK$} [[$iterm getMTerm] getName] -> port] } {
      continue
    }
    $iterm connect [[$inst findITerm ${port}_CLK] getNet]
    incr joined
  }
}
utl::info FLW 62 "$joined macro BIST clock pins joined to their functional clock nets"

# Root buffer at the clock pin
# The builder starts the tree at the middle of the core, so the pin would drive
# the whole trunk. A buffer beside the pin gives the top a single input load,
# and the trunk behind it runs on Metal4 and Metal5 under the tree's
# non-default rule.
estimate_parasitics -placement
set clock_pin [$block findBTerm clk_core]
set core [$block getCoreArea]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$clock_pin getNet] getName]] \
  -location [list [ord::dbu_to_microns [[$clock_pin getBBox] xCenter]] \
               [ord::dbu_to_microns [expr { [$core yMin] + 2000 }]]] \
  -buffer_name clk_core_root -net_name clk_core_trunk
set root_buffer [[lindex [[$clock_pin getNet] getITerms] 0] getInst]
set trunk [[$root_buffer findITerm X] getNet]
$trunk setSigType CLOCK
$trunk setNonDefaultRule [[$clock_pin getNet] getNonDefaultRule]
utl::info FLW 113 "Root buffer [$root_buffer getName] at the clock pin drives [$trunk getName]"

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only
# now, so the mode's SDC is read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers far from their tree buffer
# The tree builder can hang a register straight on a branch net: one of the
# finger table's gated gain registers sat 945 um from its buffer, with 450 ps
# of clock slew at the typical corner (at most 150). Such sinks get a buffer
# of their own beside them. The buffers go in once the parasitics are estimated
# (insert_buffer stops with EST-0104 before), and the estimate is made again.
set clock_sink_reach 250.0
set far_fixed 0
foreach net [$block getNets] {
  if { ![string match clknet_* [$net getName]] } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu $clock_sink_reach] } {
      lappend far $iterm
    }
  }
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clksink_buf_$far_fixed -net_name clknet_sink_$far_fixed
    incr far_fixed
  }
}
utl::info FLW 64 "$far_fixed registers more than $clock_sink_reach um from their tree buffer got a buffer of their own"
estimate_parasitics -placement

# Branch balancing
# The builder matches the clock gates' branches to the register tree with
# chains of delay buffers, at the root and in front of the gates, and overshoots:
# in the trial trees the gated registers ended 0.3 ns either side of the rest.
# Its chains are taken out. Then each gated branch that runs more than 80 ps
# early, or macro clock pin more than 80 ps ahead of its aim below, gets a
# buffer in front of its gate or pin, each late
# gate moves one level up its branch where its buffer has other loads, and
# ungated registers that the builder hung one level above the leaves get a
# buffer for each group on one net, pass by pass.
set delay_buffers {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend delay_buffers [$inst getName]
  }
}
if { [llength $delay_buffers] } {
  remove_buffers {*}$delay_buffers
}
utl::info FLW 114 "[llength $delay_buffers] delay buffers of the tree builder removed"
estimate_parasitics -placement

proc branch_head { iterm } {
  # First clock gate above a register, or NULL for the ungated tree
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

set balance_tolerance 0.08
# The SRAMs are clocked ahead of the registers. Their data inputs need 0.36 ns
# of hold at the fast corner and 1.05 ns at the slow one, and their read paths
# take 6.4 ns of the 8.68 ns period at the slow corner. Balanced to the
# register mean, the fourth build's macros got three or four balancing buffers
# each and their clock pins ended 0.19 ns after the registers that write them
# at the fast corner: hold repair at global route stopped at -0.235 ns on a
# coefficient store's data input, with its buffers piled at the macros' pin
# edges (GRT-0232). A macro's clock pin aims 0.3 ns before the register mean.
set macro_lead 0.3
set balance_buffers 0
set balance_moves 0
set hoisted [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set total 0.0
  set branch_sum [dict create]
  set branch_count [dict create]
  dict for {pin corners} $arrivals {
    set arrival [expr { [dict get $corners slow] * 1e9 }]
    set total [expr { $total + $arrival }]
    set head [branch_head [sta::sta_to_db_pin $pin]]
    if { $head ne "NULL" } {
      dict incr branch_count $head
      dict set branch_sum $head [expr { ([dict exists $branch_sum $head] ? [dict get $branch_sum $head] : 0.0) + $arrival }]
    }
  }
  set mean [expr { $total / [dict size $arrivals] }]
  set early {}
  set late {}
  dict for {head count} $branch_count {
    set branch_mean [expr { [dict get $branch_sum $head] / $count }]
    if { $branch_mean < $mean - $balance_tolerance } {
      lappend early [$head findITerm CLK]
    } elseif { $branch_mean > $mean + $balance_tolerance } {
      lappend late [$head findITerm CLK]
    }
  }

  # Ungated registers hung one level above the leaves, grouped by their net
  set early_groups [dict create]
  dict for {pin corners} $arrivals {
    if { [dict get $corners slow] * 1e9 < $mean - $balance_tolerance } {
      set iterm [sta::sta_to_db_pin $pin]
      if { [branch_head $iterm] eq "NULL" } {
        dict lappend early_groups [$iterm getNet] $pin
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
      # Each macro gets a buffer of its own in the first pass whatever its
      # arrival: left on a tree net, a coefficient store's clock pins slowed
      # that net to 0.6 ns of slew and eight gain gate copies below it by
      # 0.2 ns.
      if { [dict get $times slow] * 1e9 < $mean - $macro_lead - $balance_tolerance || $pass == 0 } {
        lappend early $iterm
      }
    }
  }
  utl::info FLW 115 [format "Balancing pass %d: register mean %.3f ns, %d branches early, %d late, %d register groups early" \
    $pass $mean [llength $early] [llength $late] [dict size $early_groups]]
  if { [llength $early] + [llength $late] + [dict size $early_groups] == 0 } {
    break
  }
  set moves_before $balance_moves

  # A late gate moves one level up its branch
  foreach iterm $late {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || [$driver getInst] eq "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    # A buffer that drives the gate alone stays, since removing it would
    # leave the estimator's parasitics stale (EST-0104). A gate moves once, and
    # only onto a net with room under the fanout limit of 8: moved freely, gates
    # piled onto the upper nets, slowed them and made more branches late.
    if { [dict exists $hoisted $iterm] || $input eq "NULL" || [$input getNet] eq "NULL"
         || [[$input getNet] getFirstOutput] eq "NULL"
         || [llength [[$driver getNet] getITerms]] <= 2
         || [llength [[$input getNet] getITerms]] >= 9 } {
      continue
    }
    $iterm disconnect
    $iterm connect [$input getNet]
    dict set hoisted $iterm 1
    incr balance_moves
  }
  estimate_parasitics -placement
  if { [llength $early] + [dict size $early_groups] == 0 && $balance_moves == $moves_before } {
    break
  }

  dict for {net pins} $early_groups {
    set inst [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbalance_buf_$balance_buffers -net_name clknet_balance_$balance_buffers
    incr balance_buffers
  }
  foreach iterm $early {
    set inst [$iterm getInst]
    set loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach other [[$iterm getNet] getITerms] {
      # Both clock pins of a dual-port macro move together
      if { $other ne $iterm && [$other getInst] eq $inst && ![$other isOutputSignal] } {
        lappend loads [get_pins [$inst getName]/[[$other getMTerm] getName]]
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbalance_buf_$balance_buffers -net_name clknet_balance_$balance_buffers
    incr balance_buffers
  }
  estimate_parasitics -placement
}
utl::info FLW 116 "$balance_buffers balancing buffers added, $balance_moves late gates moved up"

utl::info FLW 63 "Before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_tns -min -digits 1

# Setup
repair_timing_helper -setup {*}$::env(CTS_SETUP_REPAIR_ARGS)

# Hold at every corner
# The flow's constraints leave scan_en free, so the shift paths get hold repair
# as well.
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname $::env(POST_CTS_TCL)] backend_report.tcl]
