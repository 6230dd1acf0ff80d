name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,466
fdpch,bench_users_served,240
fdpch,cell_area_um2,993286
fdpch,core_area_um2,3.91182e+06
fdpch,die_area_um2,3.99984e+06
fdpch,excepted_endpoints,386
fdpch,exceptions,10
fdpch,hold_slack_ns,0.10948
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,25.3774
fdpch,setup_slack_ns,1.01255
fdpch,synth_cells,35512
fdpch,timed_endpoints,55528
fdpch,wire_length_um,3.5196e+06
fdpch480,bench_passes_per_symbol,96
fdpch480,bench_record_latency_chips,466
fdpch480,bench_users_served,480
fdpch480,cell_area_um2,1.11346e+06
fdpch480,core_area_um2,4.20711e+06
fdpch480,die_area_um2,4.29836e+06
fdpch480,excepted_endpoints,752
fdpch480,exceptions,10
fdpch480,hold_slack_ns,0.085137
fdpch480,max_delays_ns,15.91
fdpch480,period_ns,8.68
fdpch480,power_mw,28.9212
fdpch480,setup_slack_func_fast_slow_ns,0.670693
fdpch480,setup_slack_func_slow_ns,1.61595
fdpch480,setup_slack_ns,0.670693
fdpch480,synth_cells,39781
fdpch480,timed_endpoints,99351
fdpch480,wire_length_um,4.10877e+06
