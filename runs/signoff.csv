name,figure,value
ibecc,bench_clean_read_latency_cycles,10
ibecc,bench_core_bytes_per_cycle,26.96
ibecc,bench_marked_pin_bytes_per_cycle,31.95
ibecc,bench_marked_pin_errors_bytes_per_cycle,19.56
ibecc,bench_mixed_core_bytes_per_cycle,22.24
ibecc,bench_mixed_phy_bytes_per_cycle,32
ibecc,bench_phy_bytes_per_cycle,31.99
ibecc,cell_area_um2,26859
ibecc,core_area_um2,61470.3
ibecc,die_area_um2,63676.9
ibecc,excepted_endpoints,4272
ibecc,exceptions,20
ibecc,hold_slack_ns,0.010458
ibecc,max_delays_ns,1
ibecc,multicycles,-1
ibecc,period_ns,1
ibecc,power_mw,112.195
ibecc,setup_slack_ns,0.010328
ibecc,synth_cells,121905
ibecc,timed_endpoints,181717
ibecc,wire_length_um,1.32681e+06
ibecc_eco1,bench_clean_read_latency_cycles,10
ibecc_eco1,bench_core_bytes_per_cycle,26.96
ibecc_eco1,bench_marked_pin_bytes_per_cycle,31.95
ibecc_eco1,bench_marked_pin_errors_bytes_per_cycle,19.56
ibecc_eco1,bench_mixed_core_bytes_per_cycle,22.25
ibecc_eco1,bench_mixed_phy_bytes_per_cycle,31.97
ibecc_eco1,bench_phy_bytes_per_cycle,31.99
ibecc_eco1,cell_area_um2,26799.2
ibecc_eco1,core_area_um2,61470.3
ibecc_eco1,die_area_um2,63676.9
ibecc_eco1,excepted_endpoints,4272
ibecc_eco1,exceptions,20
ibecc_eco1,hold_slack_ns,0.010166
ibecc_eco1,max_delays_ns,1
ibecc_eco1,multicycles,-1
ibecc_eco1,period_ns,1
ibecc_eco1,power_mw,112.106
ibecc_eco1,setup_slack_ns,0.007286
ibecc_eco1,synth_cells,121751
ibecc_eco1,timed_endpoints,181637
ibecc_eco1,wire_length_um,1.32465e+06
ibecc_eco2,bench_clean_read_latency_cycles,10
ibecc_eco2,bench_core_bytes_per_cycle,26.96
ibecc_eco2,bench_marked_pin_bytes_per_cycle,31.95
ibecc_eco2,bench_marked_pin_errors_bytes_per_cycle,19.56
ibecc_eco2,bench_mixed_core_bytes_per_cycle,22.24
ibecc_eco2,bench_mixed_phy_bytes_per_cycle,32
ibecc_eco2,bench_phy_bytes_per_cycle,31.99
ibecc_eco2,cell_area_um2,26643.7
ibecc_eco2,core_area_um2,61470.3
ibecc_eco2,die_area_um2,63676.9
ibecc_eco2,excepted_endpoints,4272
ibecc_eco2,exceptions,20
ibecc_eco2,hold_slack_ns,0.006652
ibecc_eco2,max_delays_ns,1
ibecc_eco2,multicycles,-1
ibecc_eco2,period_ns,1
ibecc_eco2,power_mw,111.913
ibecc_eco2,setup_slack_ns,0.011333
ibecc_eco2,synth_cells,121624
ibecc_eco2,timed_endpoints,181715
ibecc_eco2,wire_length_um,1.30788e+06
