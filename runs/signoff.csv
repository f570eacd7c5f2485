name,figure,value
rake_partition,bench_symbol_cycles,1393
rake_partition,cell_area_um2,1.22563e+06
rake_partition,core_area_um2,3.37757e+06
rake_partition,die_area_um2,3.45932e+06
rake_partition,excepted_endpoints,1512
rake_partition,exceptions,17
rake_partition,hold_slack_ns,0.006974
rake_partition,max_delays_ns,8.68
rake_partition,period_ns,8.68
rake_partition,power_mw,100.482
rake_partition,setup_slack_ns,-1.36717
rake_partition,synth_cells,54017
rake_partition,timed_endpoints,72473
rake_partition,wire_length_um,7.5431e+06
