# After global routing

# The guides are written by now. The layer range goes back to MAX_ROUTING_LAYER
# so that no later step routes a signal on TopMetal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] top_cts_report.tcl]
