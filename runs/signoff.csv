name,figure,value
fdpch,bench_passes_per_symbol,96
fdpch,bench_record_latency_chips,465
fdpch,cell_area_um2,1.04094e+06
fdpch,core_area_um2,4.06088e+06
fdpch,die_area_um2,4.15055e+06
fdpch,excepted_endpoints,400
fdpch,exceptions,10
fdpch,hold_slack_ns,0.098759
fdpch,max_delays_ns,8.68
fdpch,period_ns,8.68
fdpch,power_mw,41.4833
fdpch,setup_slack_ns,0.745483
fdpch,synth_cells,40831
fdpch,timed_endpoints,52627
fdpch,wire_length_um,3.56327e+06
