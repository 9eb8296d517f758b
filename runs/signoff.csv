name,figure,value
icicle_hrr_a,bench_latency_cycles,9
icicle_hrr_a,bench_records_per_cycle,8
icicle_hrr_a,bench_spill_records_per_cycle,1
icicle_hrr_a,cell_area_um2,18786.8
icicle_hrr_a,core_area_um2,68744.7
icicle_hrr_a,die_area_um2,71061.2
icicle_hrr_a,excepted_endpoints,5152
icicle_hrr_a,exceptions,14
icicle_hrr_a,hold_slack_ns,-0.008886
icicle_hrr_a,max_delays_ns,10.943
icicle_hrr_a,period_ns,0.943
icicle_hrr_a,power_mw,142.945
icicle_hrr_a,setup_slack_ns,-0.05128
icicle_hrr_a,synth_cells,93998
icicle_hrr_a,timed_endpoints,95984
icicle_hrr_a,wire_length_um,1.35081e+06
