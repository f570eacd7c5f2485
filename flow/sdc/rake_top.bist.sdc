# rake_top, memory BIST mode

# Clocks
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan is off in this mode and its enable is a static port.
set_case_analysis 0 [get_ports scan_en]
# MBIST_RUN clears test_mode in the unscanned TAP mode register.
set_case_analysis 0 [get_pins {u_tap.test_mode$*/Q}]
# The BIST synchronizer's output is left free. bist_mode rises at a clk_core edge in
# mid traffic, and its loads in the controller, the packer, the top and the partitions
# must all see that edge, so this mode times the rise as any register output.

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
# rst_core_n and rst_reg_n are released through their own synchronizers, and trst_n is
# released with tap_tms high, which keeps every TAP flip-flop at its reset value. Each
# is bounded to one core period and has no hold check.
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
