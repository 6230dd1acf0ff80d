name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,465
fdpch,cell_area_um2,1.20116e+06
fdpch,core_area_um2,4.45633e+06
fdpch,die_area_um2,4.55022e+06
fdpch,excepted_endpoints,424
fdpch,exceptions,10
fdpch,hold_slack_ns,0.080496
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,39.6918
fdpch,setup_slack_ns,1.31
fdpch,synth_cells,40784
fdpch,timed_endpoints,65241
fdpch,wire_length_um,3.94226e+06
