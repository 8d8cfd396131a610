name,figure,value
egr,bench_cells_out_per_kcycle,996
egr,bench_multicast_reads_per_kcell,125
egr,bench_reads_per_kcycle,1000
egr,bench_return_to_out_cycles,5
egr,cell_area_um2,9917.87
egr,core_area_um2,21275.1
egr,die_area_um2,21949.3
egr,excepted_endpoints,660
egr,exceptions,14
egr,hold_slack_ns,0.008241
egr,max_delays_ns,15.706
egr,period_ns,0.853
egr,power_mw,132.481
egr,setup_slack_ns,0.03216
egr,synth_cells,45565
egr,timed_endpoints,74923
egr,wire_length_um,611853
