name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,465
fdpch,cell_area_um2,1.17413e+06
fdpch,core_area_um2,4.39824e+06
fdpch,die_area_um2,4.49153e+06
fdpch,excepted_endpoints,436
fdpch,exceptions,10
fdpch,hold_slack_ns,0.072259
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,38.3037
fdpch,setup_slack_ns,0.874656
fdpch,synth_cells,40784
fdpch,timed_endpoints,65241
fdpch,wire_length_um,3.85686e+06
