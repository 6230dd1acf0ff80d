name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,466
fdpch,bench_users_served,240
fdpch,cell_area_um2,992856
fdpch,core_area_um2,3.91182e+06
fdpch,die_area_um2,3.99984e+06
fdpch,excepted_endpoints,364
fdpch,exceptions,10
fdpch,hold_slack_ns,0.0644
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,25.5307
fdpch,setup_slack_ns,1.03552
fdpch,synth_cells,35562
fdpch,timed_endpoints,55598
fdpch,wire_length_um,3.84923e+06
fdpch480,bench_passes_per_symbol,96
fdpch480,bench_record_latency_chips,466
fdpch480,bench_users_served,480
fdpch480,cell_area_um2,1.11561e+06
fdpch480,core_area_um2,4.27119e+06
fdpch480,die_area_um2,4.36315e+06
fdpch480,excepted_endpoints,716
fdpch480,exceptions,10
fdpch480,hold_slack_ns,0.112529
fdpch480,max_delays_ns,15.91
fdpch480,period_ns,8.68
fdpch480,power_mw,29.0696
fdpch480,setup_slack_func_fast_slow_ns,0.680265
fdpch480,setup_slack_func_slow_ns,1.55026
fdpch480,setup_slack_ns,0.680265
fdpch480,synth_cells,39883
fdpch480,timed_endpoints,99467
fdpch480,wire_length_um,4.38148e+06
