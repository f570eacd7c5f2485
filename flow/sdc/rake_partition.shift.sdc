# rake_partition, scan shift mode

# Clock
# The chip's 25 MHz test clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Mode
# SCAN_MODE holds test_mode at 1 in the top's unscanned TAP mode register. scan_en
# stays free so that both of its paths are timed, and so does bist_mode, because the
# top drives it from a scanned pipeline register.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rake_partition.ports.tcl]

# BIST mode from the top's command register
set_input_delay {*}$outside -max $input_budget [get_ports bist_mode]
set_input_delay {*}$outside -min 0.0 [get_ports bist_mode]

# Scan ports
# The chains and scan_en run straight to the top's pins, whose 45% leaves 55% here
# with the top's wire, its scan_en buffer tree and the clock offset.
set scan_budget [expr {0.55 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous reset
# The tester holds the reset steady while it shifts, and test_mode routes it straight
# to the flip-flops, so it is bounded to one core period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
