# Bad input of the flat timing check: clocks and port budgets without
# sign-off's clock-arrival helper, so the top's mean is never narrowed to its
# own registers and the check must refuse the run
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]
set_input_delay -clock clk_core 3.0 [get_ports {smp_* fng_* sym_ready}]
set_output_delay -clock clk_core 3.9 [get_ports {sym_* fng_ready}]
