# Scan procedures used by the swap and the stitch

# Plain flop master and its scan twin
set ::scan_twin [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# The TAP holds the test mode during scan, so every register on the tck
# tree stays out of the chains.
set ::scan_excluded_clocks {tck}

# Clock tree of a register: the port at the root of its clock pin and the
# edge it captures on. Buffers, inverters and clock gates are passed through.
proc scan_clock_tree { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm GATE_N]
  }
  set net [$iterm getNet]
  set inverted 0
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] [expr { $inverted ? "fall" : "rise" }]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
        lappend inputs [$mterm getName]
      }
    }
    if { [string match sg13g2_inv_* $name] || [string match sg13g2_buf_* $name]
         || [string match sg13g2_clkbuf_* $name] || [string match sg13g2_clkinv_* $name] } {
      if { [string match *inv_* $name] } {
        set inverted [expr { !$inverted }]
      }
      set net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
    } elseif { [string match sg13g2_*lgcp_* $name] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list "internal:[[$driver getInst] getName]" rise]
    }
  }
  return {none rise}
}

proc scan_is_excluded { inst } {
  return [expr { [lindex [scan_clock_tree $inst] 0] in $::scan_excluded_clocks }]
}

# Synchronizer first stages come from the rake_sync and rake_reset_sync
# wrappers, whose first register is named meta.
proc scan_is_sync_first_stage { inst } {
  return [regexp {(^|[./])meta(\[[0-9]+\])?(\$|\.|$|_reg)} [$inst getName]]
}
