name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,466
fdpch,bench_users_served,240
fdpch,cell_area_um2,977209
fdpch,core_area_um2,3.87961e+06
fdpch,die_area_um2,3.96728e+06
fdpch,excepted_endpoints,378
fdpch,exceptions,10
fdpch,hold_slack_ns,0.107387
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,24.6678
fdpch,setup_slack_ns,0.895508
fdpch,synth_cells,34327
fdpch,timed_endpoints,53134
fdpch,wire_length_um,3.36347e+06
fdpch480,bench_passes_per_symbol,96
fdpch480,bench_record_latency_chips,466
fdpch480,bench_users_served,480
fdpch480,cell_area_um2,1.08271e+06
fdpch480,core_area_um2,4.13566e+06
fdpch480,die_area_um2,4.22614e+06
fdpch480,excepted_endpoints,372
fdpch480,exceptions,10
fdpch480,hold_slack_ns,0.081671
fdpch480,max_delays_ns,8.68
fdpch480,period_ns,8.68
fdpch480,power_mw,28.3746
fdpch480,setup_slack_ns,0.778612
fdpch480,synth_cells,38193
fdpch480,timed_endpoints,58590
fdpch480,wire_length_um,3.73603e+06
