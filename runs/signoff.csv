name,figure,value
ibecc,bench_clean_read_latency_cycles,10
ibecc,bench_core_bytes_per_cycle,26.96
ibecc,bench_marked_pin_bytes_per_cycle,31.95
ibecc,bench_marked_pin_errors_bytes_per_cycle,19.58
ibecc,bench_mixed_core_bytes_per_cycle,21.48
ibecc,bench_mixed_phy_bytes_per_cycle,30.92
ibecc,bench_phy_bytes_per_cycle,31.99
ibecc,cell_area_um2,26860
ibecc,core_area_um2,65293.9
ibecc,die_area_um2,67567.5
ibecc,excepted_endpoints,4272
ibecc,exceptions,20
ibecc,hold_slack_ns,0.001174
ibecc,max_delays_ns,1
ibecc,multicycles,-1
ibecc,period_ns,1
ibecc,power_mw,111.008
ibecc,setup_slack_ns,0.013043
ibecc,synth_cells,118658
ibecc,timed_endpoints,178573
ibecc,wire_length_um,1.26885e+06
