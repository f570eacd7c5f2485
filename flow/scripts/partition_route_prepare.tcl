# Before the partition's global route

# The layer adjustments set at the floorplan are kept in the database. The
# global route takes the current ones from ROUTE_LAYERS_TCL, so that a change
# to them restarts the route without a new placement.
if { [info exists ::env(ROUTE_LAYERS_TCL)] && $::env(ROUTE_LAYERS_TCL) ne "" } {
  source $::env(ROUTE_LAYERS_TCL)
}

source [file join [file dirname [info script]] route_port_diodes.tcl]
