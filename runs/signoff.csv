name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,466
fdpch,bench_users_served,240
fdpch,cell_area_um2,992569
fdpch,core_area_um2,3.91182e+06
fdpch,die_area_um2,3.99984e+06
fdpch,excepted_endpoints,366
fdpch,exceptions,10
fdpch,hold_slack_ns,0.10852
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,25.3129
fdpch,setup_slack_ns,0.793782
fdpch,synth_cells,35573
fdpch,timed_endpoints,55651
fdpch,wire_length_um,3.85219e+06
fdpch480,bench_passes_per_symbol,96
fdpch480,bench_record_latency_chips,466
fdpch480,bench_users_served,480
fdpch480,cell_area_um2,1.11435e+06
fdpch480,core_area_um2,4.27119e+06
fdpch480,die_area_um2,4.36315e+06
fdpch480,excepted_endpoints,740
fdpch480,exceptions,10
fdpch480,hold_slack_ns,0.10169
fdpch480,max_delays_ns,15.91
fdpch480,period_ns,8.68
fdpch480,power_mw,28.5795
fdpch480,setup_slack_func_fast_slow_ns,0.648197
fdpch480,setup_slack_func_slow_ns,1.57083
fdpch480,setup_slack_ns,0.648197
fdpch480,synth_cells,39805
fdpch480,timed_endpoints,99553
fdpch480,wire_length_um,4.34808e+06
