name,figure,value
rake_partition,bench_symbol_cycles,1393
rake_partition,cell_area_um2,1.22974e+06
rake_partition,core_area_um2,3.37757e+06
rake_partition,die_area_um2,3.45932e+06
rake_partition,excepted_endpoints,1520
rake_partition,exceptions,17
rake_partition,hold_slack_ns,0.015455
rake_partition,max_delays_ns,8.68
rake_partition,period_ns,8.68
rake_partition,power_mw,84.7437
rake_partition,setup_slack_ns,0.177831
rake_partition,synth_cells,54615
rake_partition,timed_endpoints,76742
rake_partition,wire_length_um,6.24974e+06
rake_top,bench_symbol_cycles,1393
rake_top,cell_area_um2,388474
rake_top,core_area_um2,1.61062e+07
rake_top,die_area_um2,1.64581e+07
rake_top,excepted_endpoints,8470
rake_top,exceptions,38
rake_top,hold_slack_ns,0.070461
rake_top,max_delays_ns,8.68
rake_top,period_ns,8.68
rake_top,power_mw,373.935
rake_top,setup_slack_ns,0.1115
rake_top,synth_cells,8807
rake_top,timed_endpoints,44341
rake_top,wire_length_um,3.10542e+06
