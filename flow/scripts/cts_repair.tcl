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
