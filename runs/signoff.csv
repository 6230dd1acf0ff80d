name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,465
fdpch,cell_area_um2,1.19476e+06
fdpch,core_area_um2,4.45798e+06
fdpch,die_area_um2,4.5519e+06
fdpch,excepted_endpoints,392
fdpch,exceptions,10
fdpch,hold_slack_ns,0.090138
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,39.4552
fdpch,setup_slack_ns,0.974997
fdpch,synth_cells,40980
fdpch,timed_endpoints,65241
fdpch,wire_length_um,3.95016e+06
