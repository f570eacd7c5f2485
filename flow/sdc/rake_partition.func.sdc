# rake_partition, functional mode

# Clock
create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Mode
# Scan is off in this mode and its enable is a static port.
set_case_analysis 0 [get_ports scan_en]
# test_mode comes from the top's TAP mode register, which is 0 outside SCAN_MODE.
set_case_analysis 0 [get_ports test_mode]
# bist_mode is 0 outside MBIST_RUN.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] rake_partition.ports.tcl]

# Scan ports
# The chains run straight to the top's pins, which keep their 45% at every clock rate.
# With the top's wire and clock offset that leaves 65% here, and no exception.
set scan_budget [expr {0.65 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous reset
# rst_n is released through the partition's own reset synchronizer, so it is bounded
# to one period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
