name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,456
fdpch,bench_users_served,240
fdpch,cell_area_um2,944270
fdpch,core_area_um2,3.82084e+06
fdpch,die_area_um2,3.90783e+06
fdpch,excepted_endpoints,362
fdpch,exceptions,10
fdpch,hold_slack_ns,0.097451
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,25.0369
fdpch,setup_slack_ns,0.895576
fdpch,synth_cells,34648
fdpch,timed_endpoints,52356
fdpch,wire_length_um,3.70418e+06
fdpch480,bench_passes_per_symbol,96
fdpch480,bench_record_latency_chips,456
fdpch480,bench_users_served,480
fdpch480,cell_area_um2,1.07451e+06
fdpch480,core_area_um2,4.13566e+06
fdpch480,die_area_um2,4.22614e+06
fdpch480,excepted_endpoints,720
fdpch480,exceptions,10
fdpch480,hold_slack_ns,0.096963
fdpch480,max_delays_ns,15.91
fdpch480,period_ns,8.68
fdpch480,power_mw,28.8766
fdpch480,setup_slack_func_fast_slow_ns,0.635338
fdpch480,setup_slack_func_slow_ns,1.50534
fdpch480,setup_slack_ns,0.635338
fdpch480,synth_cells,38820
fdpch480,timed_endpoints,94049
fdpch480,wire_length_um,4.22948e+06
