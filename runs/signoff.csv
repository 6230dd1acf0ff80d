name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,466
fdpch,cell_area_um2,969884
fdpch,core_area_um2,3.87961e+06
fdpch,die_area_um2,3.96728e+06
fdpch,excepted_endpoints,380
fdpch,exceptions,10
fdpch,hold_slack_ns,0.092866
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,38.6526
fdpch,setup_slack_ns,0.932364
fdpch,synth_cells,34770
fdpch,timed_endpoints,52310
fdpch,wire_length_um,3.29507e+06
fdpch-eco,base_nets_rerouted,201
fdpch-eco,bench_passes_per_symbol,96
fdpch-eco,bench_record_latency_chips,466
fdpch-eco,cell_area_um2,974405
fdpch-eco,core_area_um2,3.87961e+06
fdpch-eco,die_area_um2,3.96728e+06
fdpch-eco,excepted_endpoints,380
fdpch-eco,exceptions,10
fdpch-eco,hold_slack_ns,0.09289
fdpch-eco,max_delays_ns,8.68
fdpch-eco,nets_rerouted_per_mille,10.4549
fdpch-eco,period_ns,8.68
fdpch-eco,power_mw,38.8847
fdpch-eco,setup_slack_ns,0.347539
fdpch-eco,synth_cells,34841
fdpch-eco,timed_endpoints,52508
fdpch-eco,wire_length_um,3.34881e+06
