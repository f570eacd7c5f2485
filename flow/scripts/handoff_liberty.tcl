# Liberty view of the top at the one corner whose libraries are given

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# write_timing_model counts an input's driving cell into every arc from that
# input, while the chip drives these pins with cells of its own. The ports'
# drivers are therefore left out.
proc set_driving_cell { args } {}

set ::clock_tree_built 1
source $::env(VIEW_SDC)

# One view serves every mode, so the scan enable, the test mode and the BIST
# request are released and each arc is the worst over the modes. Held as in
# the functional mode, the scan and BIST inputs would get no arc at all. The
# scan enable is timed from the clock edge, as in the flow's constraints,
# because it only switches between shift cycles of 40 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_tap.test_mode$*/Q}]
unset_case_analysis [get_pins {u_tap.u_bist_sync.sync_out$*/Q}]
set_input_delay {*}$scan_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_CONSTRAINTS)

# Clock latency at the top's own registers, least, greatest and mean, and at
# the partitions' clock pins, in ns
set latency [open $::env(VIEW_LATENCY) w]
foreach clock {clk_core clk_reg tck} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      lappend times [expr { $time * 1e9 }]
    }
  }
  puts $latency [format "%s %.3f %.3f %.3f %d" $clock [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [mean_clock_arrival $clock] [dict size $pins]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rake_partition" *] -filter "name == clk_core"] {
  puts $latency [format "%s %.3f %.3f" [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}
close $latency

# The model would otherwise count the source latency into its arcs.
set_clock_latency -source 0 [all_clocks]

# The scan enable's paths miss here at the functional period. Shift mode times
# them at 40 ns.
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_timing_model -cell_name rake_top $::env(VIEW_LIB)
