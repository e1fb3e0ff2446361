name,figure,value
umon,bench_bist_cycles,1288
umon,bench_sample_to_count_cycles,6
umon,bench_samples_per_cycle,2
umon,bench_single_class_samples_per_cycle,0.5
umon,cell_area_um2,7247.81
umon,core_area_um2,61837.9
umon,die_area_um2,66298.2
umon,excepted_endpoints,32
umon,exceptions,11
umon,hold_slack_ns,0.00706
umon,max_delays_ns,11.25
umon,period_ns,1.25
umon,power_mw,121.599
umon,setup_slack_ns,0.033171
umon,synth_cells,54136
umon,timed_endpoints,54831
umon,wire_length_um,474757
umon_r12,bench_bist_cycles,1288
umon_r12,bench_sample_to_count_cycles,6
umon_r12,bench_samples_per_cycle,2
umon_r12,bench_single_class_samples_per_cycle,0.5
umon_r12,cell_area_um2,7152.71
umon_r12,core_area_um2,61837.9
umon_r12,die_area_um2,66298.2
umon_r12,excepted_endpoints,32
umon_r12,exceptions,11
umon_r12,hold_slack_ns,0.008732
umon_r12,max_delays_ns,11.25
umon_r12,period_ns,1.25
umon_r12,power_mw,121.372
umon_r12,setup_slack_ns,0.036712
umon_r12,synth_cells,54033
umon_r12,timed_endpoints,54815
umon_r12,wire_length_um,472596
