# Before the partition's global route

# The layer adjustments set at the floorplan are kept in the database. The
# global route takes the current ones from ROUTE_LAYERS_TCL, so that a change
# to them restarts the route without a new placement.
if { [info exists ::env(ROUTE_LAYERS_TCL)] && $::env(ROUTE_LAYERS_TCL) ne "" } {
  source $::env(ROUTE_LAYERS_TCL)
}

source [file join [file dirname [info script]] route_port_diodes.tcl]

# Port nets of the clock tree
# The tree's double-width rule cannot keep its spacing to the pins beside a
# clock port, which stand one track away on the south edge. In the partition's
# third back-end run the detailed router spent about three hours on these two
# spacing faults, so the port nets are routed at the default width from the
# global route on.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    utl::info FLW 72 "[$net getName] routed without its non-default rule"
  }
}
