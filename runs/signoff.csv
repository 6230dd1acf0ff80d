name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,456
fdpch,bench_users_served,240
fdpch,cell_area_um2,947659
fdpch,core_area_um2,3.82084e+06
fdpch,die_area_um2,3.90783e+06
fdpch,excepted_endpoints,366
fdpch,exceptions,10
fdpch,hold_slack_ns,0.116345
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,25.4905
fdpch,setup_slack_ns,0.798787
fdpch,synth_cells,34518
fdpch,timed_endpoints,52225
fdpch,wire_length_um,3.6799e+06
fdpch480,bench_passes_per_symbol,96
fdpch480,bench_record_latency_chips,456
fdpch480,bench_users_served,480
fdpch480,cell_area_um2,1.07253e+06
fdpch480,core_area_um2,4.13566e+06
fdpch480,die_area_um2,4.22614e+06
fdpch480,excepted_endpoints,736
fdpch480,exceptions,10
fdpch480,hold_slack_ns,0.091998
fdpch480,max_delays_ns,15.91
fdpch480,period_ns,8.68
fdpch480,power_mw,28.43
fdpch480,setup_slack_func_fast_slow_ns,0.813652
fdpch480,setup_slack_func_slow_ns,1.68365
fdpch480,setup_slack_ns,0.813652
fdpch480,synth_cells,38777
fdpch480,timed_endpoints,93839
fdpch480,wire_length_um,4.12737e+06
