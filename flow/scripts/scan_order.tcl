# Scan chain order of one level, traced in its database

source [file join [file dirname [info script]] scan_util.tcl]

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]

proc microns { value } {
  return [format %.3f [expr { $value / $::dbu }]]
}

# Cells that pass a chain on: 0 for a buffer or delay cell, 1 for an inverter
proc pass_parity { master } {
  set name [$master getName]
  if { [regexp {^sg13g2_(buf|clkbuf|dlygate|dlyb)} $name] } {
    return 0
  }
  if { [regexp {^sg13g2_(inv|clkinv)} $name] } {
    return 1
  }
  return {}
}

proc is_scan_register { master } {
  return [expr { [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" }]
}

proc is_lockup_latch { master } {
  return [expr { [$master findMTerm GATE_N] ne "NULL" && [$master findMTerm D] ne "NULL" }]
}

# Chain steps reached from a net through buffers and inverters, each as
# {kind name pin parity}: a scan register's SCD, a lockup latch's D, a scan
# input of a hardened block, or a scan_out port
proc next_steps { net parity } {
  set steps {}
  set queue [list [list $net $parity]]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net parity
    if { [$net getId] in $seen } {
      continue
    }
    lappend seen [$net getId]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend steps [list port [$bterm getName] {} $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        if { [string match {scan_in\[*\]} $pin] } {
          lappend steps [list block [$inst getName] $pin $parity]
        }
      } elseif { [is_scan_register $master] } {
        if { $pin eq "SCD" } {
          lappend steps [list register [$inst getName] $pin $parity]
        }
      } elseif { [is_lockup_latch $master] } {
        if { $pin eq "D" } {
          lappend steps [list lockup [$inst getName] $pin $parity]
        }
      } else {
        set flip [pass_parity $master]
        if { $flip eq "" } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] [expr { $parity ^ $flip }]]
          }
        }
      }
    }
  }
  return $steps
}

set output [open $::env(SCAN_ORDER) w]
set die [$block getDieArea]
puts $output [join [list die [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]] "\t"]

# Hardened blocks, for the level above to place their cells
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL" } {
    set box [$inst getBBox]
    puts $output [join [list block [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] "\t"]
  }
}

# Chain starts: the level's scan inputs and the blocks' scan outputs
set starts {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] eq "INPUT" && [string match {scan_in\[*\]} [$bterm getName]]
       && [$bterm getNet] ne "NULL" } {
    lappend starts [list [$bterm getName] [$bterm getNet]]
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match {scan_out\[*\]} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend starts [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]]
    }
  }
}

# Each start traced to its end
set failures 0
set segments 0
foreach start [lsort -dictionary -index 0 $starts] {
  lassign $start name net
  set parity 0
  set cells {}
  set registers 0
  set lockups 0
  set end {}
  while { $end eq "" } {
    set steps [next_steps $net $parity]
    if { [llength $steps] != 1 } {
      set names {}
      foreach step [lrange $steps 0 3] {
        lappend names [lindex $step 1]/[lindex $step 2]
      }
      if { [llength $steps] == 0 } {
        utl::warn FLW 81 "Chain from $name ends after [llength $cells] cells at net [$net getName]"
      } else {
        utl::warn FLW 82 "Chain from $name forks at net [$net getName] into [join $names {, }]"
      }
      incr failures
      break
    }
    lassign [lindex $steps 0] kind target pin parity
    if { $kind eq "port" } {
      set end $target
    } elseif { $kind eq "block" } {
      set end $target/$pin
    } else {
      set inst [$block findInst $target]
      if { [llength $cells] > 200000 } {
        utl::warn FLW 83 "Chain from $name does not end"
        incr failures
        break
      }
      lassign [scan_clock_tree $inst] tree edge
      set box [$inst getBBox]
      lappend cells [join [list cell [expr { [llength $cells] + 1 }] $target [[$inst getMaster] getName] \
        $kind $tree $edge [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] $parity] "\t"]
      if { $kind eq "register" } {
        incr registers
      } else {
        incr lockups
      }
      set net [[$inst findITerm Q] getNet]
      if { $net eq "NULL" } {
        utl::warn FLW 84 "Chain from $name stops at the unconnected Q of $target"
        incr failures
        break
      }
    }
  }
  if { $end eq "" } {
    continue
  }
  puts $output [join [list chain $name $end $registers $lockups $parity] "\t"]
  foreach line $cells {
    puts $output $line
  }
  incr segments
}
close $output

if { $failures > 0 } {
  utl::error FLW 85 "$failures chain segments could not be traced"
}
utl::info FLW 86 "Scan order: $segments chain segments written to $::env(SCAN_ORDER)"
