# Macro BIST clock pins off the tree

# The tree builder clusters sinks freely, so a macro's A_CLK and A_BIST_CLK could
# end on different leaf nets, while the Liberty times the read data from A_CLK only.
# The BIST clock pins leave the clock net here and join their functional pin's leaf
# net once the tree is built (cts_repair.tcl).
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [regexp {^[AB]_BIST_CLK$} [[$iterm getMTerm] getName]] } {
      $iterm disconnect
      incr detached
    }
  }
}
utl::info FLW 61 "$detached macro BIST clock pins detached for clock tree synthesis"

# Port buffers on inputs held by case analysis
# The flow's port buffering passes over an input that its constraints hold
# constant: bist_mode, 0 in the functional modes, met its logic with no buffer
# in the freeze run (sign-off's electrical port_buffers item). Each input net
# that reaches a load other than a buffer gets one at its pin.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set unbuffered 1
    }
  }
  if { !$unbuffered || [string match clk* [$bterm getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { [$box yMax] + 20000 }]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  utl::info FLW 68 "Input [$bterm getName] buffered at its pin"
  incr port_buffers
}
utl::info FLW 69 "$port_buffers inputs buffered at their pins"
