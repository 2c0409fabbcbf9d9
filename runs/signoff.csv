name,figure,value
ibecc,bench_clean_read_latency_cycles,10
ibecc,bench_core_bytes_per_cycle,26.96
ibecc,bench_marked_pin_bytes_per_cycle,31.95
ibecc,bench_marked_pin_errors_bytes_per_cycle,19.56
ibecc,bench_mixed_core_bytes_per_cycle,22.21
ibecc,bench_mixed_phy_bytes_per_cycle,31.92
ibecc,bench_phy_bytes_per_cycle,31.99
ibecc,cell_area_um2,26794.3
ibecc,core_area_um2,61470.3
ibecc,die_area_um2,63676.9
ibecc,excepted_endpoints,4272
ibecc,exceptions,20
ibecc,hold_slack_ns,0.010166
ibecc,max_delays_ns,1
ibecc,multicycles,-1
ibecc,period_ns,1
ibecc,power_mw,112.094
ibecc,setup_slack_ns,0.007286
ibecc,synth_cells,121683
ibecc,timed_endpoints,181625
ibecc,wire_length_um,1.32405e+06
