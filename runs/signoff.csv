name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,466
fdpch,cell_area_um2,975334
fdpch,core_area_um2,3.87961e+06
fdpch,die_area_um2,3.96728e+06
fdpch,excepted_endpoints,390
fdpch,exceptions,10
fdpch,hold_slack_ns,0.090152
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,38.436
fdpch,setup_slack_ns,1.11187
fdpch,synth_cells,34841
fdpch,timed_endpoints,52508
fdpch,wire_length_um,3.29583e+06
fdpch-rev1,bench_passes_per_symbol,96
fdpch-rev1,bench_record_latency_chips,466
fdpch-rev1,cell_area_um2,975334
fdpch-rev1,core_area_um2,3.87961e+06
fdpch-rev1,die_area_um2,3.96728e+06
fdpch-rev1,excepted_endpoints,390
fdpch-rev1,exceptions,10
fdpch-rev1,hold_slack_ns,0.090167
fdpch-rev1,max_delays_ns,8.68
fdpch-rev1,period_ns,8.68
fdpch-rev1,power_mw,38.4376
fdpch-rev1,setup_slack_ns,1.11185
fdpch-rev1,synth_cells,34838
fdpch-rev1,timed_endpoints,52508
fdpch-rev1,wire_length_um,3.29873e+06
