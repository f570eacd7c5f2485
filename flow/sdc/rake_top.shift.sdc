# rake_top, scan shift mode

# Clocks
# The chip's 25 MHz test clock drives both clk_core and clk_reg in shift, so the two
# clocks have one waveform and are timed together, hold included. This covers the
# chain steps between their trees and the lockup latches there.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# SCAN_MODE holds test_mode at 1 in the unscanned TAP mode register, which also keeps
# bist_mode low. scan_en stays free so that both of its paths are timed.
set_case_analysis 1 [get_pins {u_tap.test_mode$*/Q}]

source [file join [file dirname [info script]] rake_top.ports.tcl]

# Symbols, east edge
# The decoder takes no symbols in shift, so the port keeps its share of the period
# against the mean clock arrival like every other port.
set symbol_outputs [get_ports {sym_valid sym_user[*] sym_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# Scan enable
set_input_delay {*}$scan_outside -max [expr {0.45 * $core_period}] [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]

# Asynchronous resets
# test_mode routes rst_core_n and rst_reg_n straight to the flip-flops, trst_n clears
# the TAP directly, and the tester holds every reset steady while it shifts. Each is
# bounded to one core period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n trst_n}]

# Crossings between the test clock and tck
# Only the BIST handshake crosses. Its request and done pass two-flop synchronizers, and
# pass and the fail map are held once done is set, so each crossing is bounded to one
# core period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk_core clk_reg}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk_core clk_reg}]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks {clk_core clk_reg}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks {clk_core clk_reg}] -to [get_clocks tck]
