# Ahead of global routing

# The flow reads FASTROUTE_TCL only at the floorplan, so the top's routing layers
# and capacities are set again here.
set route_scripts [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)]
source [file join $route_scripts top_route_layers.tcl]
source [file join $route_scripts top_route_diodes.tcl]
