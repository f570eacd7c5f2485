# Liberty view of the routed partition at the one corner in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# Sign-off's extraction of this corner, else the flow's once routed, else
# estimates from placement
proc load_parasitics { } {
  set spef [file rootname $::env(VIEW_ODB)].spef
  if { [info exists ::env(VIEW_SPEF)] } {
    read_spef $::env(VIEW_SPEF)
  } elseif { [file exists $spef] } {
    read_spef $spef
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}
load_parasitics

# Constraints without a driver on the clock port
# write_timing_model counts the clock port's driving cell into every arc, while at
# the top that port hangs on the top's own tree. The SDC's set_driving_cell passes
# over clock ports in this session.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell { args } {
  set clock_free [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if { $port in $clock_free } {
      lappend ports $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The SDC's loads are timed only once the parasitics are read again.
load_parasitics

# write_timing_model would count the source latency into the arcs.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -cell_name rake_partition $::env(VIEW_LIB)
