# rake_partition, at-speed capture mode

# Clock
create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Mode
# Capture cycles run with scan_en low from the tester.
set_case_analysis 0 [get_ports scan_en]
# SCAN_MODE holds test_mode at 1 in the top's unscanned TAP mode register. bist_mode
# stays free, because the top drives it from a scanned pipeline register.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rake_partition.ports.tcl]

# BIST mode from the top's command register
set_input_delay {*}$outside -max $input_budget [get_ports bist_mode]
set_input_delay {*}$outside -min 0.0 [get_ports bist_mode]

# Scan ports
# The chains run straight to the top's pins, which keep their 45% at every clock rate.
# With the top's wire and clock offset that leaves 65% here, and no exception.
set scan_budget [expr {0.65 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous reset
# The tester holds the reset steady around the capture pulses, and test_mode routes it
# straight to the flip-flops, so it is bounded to one period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
