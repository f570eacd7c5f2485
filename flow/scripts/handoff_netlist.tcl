# Verilog netlist of a database for the hand-off

read_db $::env(NETLIST_ODB)

# With supply pins, every cell stays, fillers and diodes included, as the GDS
# holds them. Without, cells that have no logic are left out, as in the flow's
# own netlist.
if { $::env(NETLIST_SUPPLY) } {
  write_verilog -include_pwr_gnd $::env(NETLIST)
  exit
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|CORE_FEEDTHROUGH|ENDCAP)} \
                                 [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
