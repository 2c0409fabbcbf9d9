name,figure,value
ibecc,bench_clean_read_latency_cycles,10
ibecc,bench_core_bytes_per_cycle,26.96
ibecc,bench_marked_pin_bytes_per_cycle,31.95
ibecc,bench_marked_pin_errors_bytes_per_cycle,19.58
ibecc,bench_mixed_core_bytes_per_cycle,21.48
ibecc,bench_mixed_phy_bytes_per_cycle,30.92
ibecc,bench_phy_bytes_per_cycle,31.99
ibecc,cell_area_um2,26764.9
ibecc,core_area_um2,61470.3
ibecc,die_area_um2,63676.9
ibecc,excepted_endpoints,4272
ibecc,exceptions,20
ibecc,hold_slack_ns,0.003601
ibecc,max_delays_ns,1
ibecc,multicycles,-1
ibecc,period_ns,1
ibecc,power_mw,110.622
ibecc,setup_slack_ns,0.012828
ibecc,synth_cells,118658
ibecc,timed_endpoints,178573
ibecc,wire_length_um,1.28024e+06
