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
egr_ahb,bench_cells_out_per_kcycle,996
egr_ahb,bench_multicast_reads_per_kcell,125
egr_ahb,bench_reads_per_kcycle,1000
egr_ahb,bench_return_to_out_cycles,5
egr_ahb,cell_area_um2,9915.83
egr_ahb,core_area_um2,21275.1
egr_ahb,die_area_um2,21949.3
egr_ahb,excepted_endpoints,30318
egr_ahb,exceptions,14
egr_ahb,hold_slack_ns,0.007941
egr_ahb,max_delays_ns,15.706
egr_ahb,period_ns,0.853
egr_ahb,power_mw,132.465
egr_ahb,setup_slack_ns,0.032175
egr_ahb,synth_cells,45198
egr_ahb,timed_endpoints,74883
egr_ahb,wire_length_um,612163
egr_pfc,bench_cells_out_per_kcycle,1000
egr_pfc,bench_multicast_reads_per_kcell,125
egr_pfc,bench_pfc_fifth_pair_cells_per_kcycle,96
egr_pfc,bench_pfc_lossless_cells_per_kcycle,711
egr_pfc,bench_pfc_pause_q1_cycles,18
egr_pfc,bench_pfc_pause_q2_cycles,30
egr_pfc,bench_pfc_paused_min_port_cells_per_kcycle,82
egr_pfc,bench_reads_per_kcycle,1000
egr_pfc,bench_return_to_out_cycles,5
egr_pfc,cell_area_um2,10856.1
egr_pfc,core_area_um2,21275.1
egr_pfc,die_area_um2,21949.3
egr_pfc,excepted_endpoints,651
egr_pfc,exceptions,14
egr_pfc,hold_slack_ns,0.005954
egr_pfc,max_delays_ns,15.706
egr_pfc,period_ns,0.853
egr_pfc,power_mw,132.63
egr_pfc,setup_slack_ns,0.014829
egr_pfc,synth_cells,50130
egr_pfc,timed_endpoints,80637
egr_pfc,wire_length_um,671835
egr_pfc_ahb,bench_cells_out_per_kcycle,1000
egr_pfc_ahb,bench_multicast_reads_per_kcell,125
egr_pfc_ahb,bench_pfc_fifth_pair_cells_per_kcycle,96
egr_pfc_ahb,bench_pfc_lossless_cells_per_kcycle,711
egr_pfc_ahb,bench_pfc_pause_q1_cycles,18
egr_pfc_ahb,bench_pfc_pause_q2_cycles,30
egr_pfc_ahb,bench_pfc_paused_min_port_cells_per_kcycle,82
egr_pfc_ahb,bench_reads_per_kcycle,1000
egr_pfc_ahb,bench_return_to_out_cycles,5
egr_pfc_ahb,cell_area_um2,10854.2
egr_pfc_ahb,core_area_um2,21275.1
egr_pfc_ahb,die_area_um2,21949.3
egr_pfc_ahb,excepted_endpoints,32647
egr_pfc_ahb,exceptions,14
egr_pfc_ahb,hold_slack_ns,0.006099
egr_pfc_ahb,max_delays_ns,15.706
egr_pfc_ahb,period_ns,0.853
egr_pfc_ahb,power_mw,132.615
egr_pfc_ahb,setup_slack_ns,0.015323
egr_pfc_ahb,synth_cells,50665
egr_pfc_ahb,timed_endpoints,80597
egr_pfc_ahb,wire_length_um,672082
egr_pfc_share,bench_cells_out_per_kcycle,1000
egr_pfc_share,bench_multicast_reads_per_kcell,125
egr_pfc_share,bench_pfc_fifth_pair_cells_per_kcycle,96
egr_pfc_share,bench_pfc_lossless_cells_per_kcycle,711
egr_pfc_share,bench_pfc_pause_q1_cycles,18
egr_pfc_share,bench_pfc_pause_q2_cycles,30
egr_pfc_share,bench_pfc_paused_min_port_cells_per_kcycle,82
egr_pfc_share,bench_reads_per_kcycle,1000
egr_pfc_share,bench_return_to_out_cycles,5
egr_pfc_share,cell_area_um2,10854.1
egr_pfc_share,core_area_um2,21275.1
egr_pfc_share,die_area_um2,21949.3
egr_pfc_share,excepted_endpoints,651
egr_pfc_share,exceptions,14
egr_pfc_share,hold_slack_ns,0.006099
egr_pfc_share,max_delays_ns,15.706
egr_pfc_share,period_ns,0.853
egr_pfc_share,power_mw,132.615
egr_pfc_share,setup_slack_ns,0.015323
egr_pfc_share,synth_cells,50118
egr_pfc_share,timed_endpoints,80597
egr_pfc_share,wire_length_um,672062
egr_share,bench_cells_out_per_kcycle,996
egr_share,bench_multicast_reads_per_kcell,125
egr_share,bench_reads_per_kcycle,1000
egr_share,bench_return_to_out_cycles,5
egr_share,cell_area_um2,9915.7
egr_share,core_area_um2,21275.1
egr_share,die_area_um2,21949.3
egr_share,excepted_endpoints,660
egr_share,exceptions,14
egr_share,hold_slack_ns,0.008002
egr_share,max_delays_ns,15.706
egr_share,period_ns,0.853
egr_share,power_mw,132.467
egr_share,setup_slack_ns,0.032175
egr_share,synth_cells,45240
egr_share,timed_endpoints,74883
egr_share,wire_length_um,612160
