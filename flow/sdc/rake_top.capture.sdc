# rake_top, at-speed capture mode

# Clocks
# The chip's clock controller gives the two capture pulses on clk_core at full rate.
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Capture cycles run with scan_en low from the tester.
set_case_analysis 0 [get_ports scan_en]
# SCAN_MODE holds test_mode at 1 in the unscanned TAP mode register, which also keeps
# bist_mode low.
set_case_analysis 1 [get_pins {u_tap.test_mode$*/Q}]

source [file join [file dirname [info script]] rake_top.ports.tcl]

# Symbols, east edge
# The decoder across the die counts from the clk_core pin, so these delays take no
# reference pin and the output slice's clock insertion comes out of the budget.
set symbol_outputs [get_ports {sym_valid sym_user[*] sym_data[*]}]
set_input_delay -clock clk_core -max [expr {0.65 * $core_period}] [get_ports sym_ready]
set_input_delay -clock clk_core -min 0.0 [get_ports sym_ready]
set_output_delay -clock clk_core -max [expr {0.65 * $core_period}] $symbol_outputs
set_output_delay -clock clk_core -min 0.0 $symbol_outputs

# Asynchronous resets
# test_mode routes rst_core_n and rst_reg_n straight to the flip-flops, trst_n clears
# the TAP directly, and the tester holds every reset steady around the capture pulses. Each is
# bounded to one core period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n trst_n}]

# Crossings between clk_core, clk_reg and tck
# Each crossing ends in a two-flop synchronizer or carries data that a synchronized
# handshake holds stable (register port request and acknowledge, BIST request and
# done), so it is bounded to one core period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks {clk_reg tck}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_reg tck}] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
