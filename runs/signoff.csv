name,figure,value
umon,bench_bist_cycles,1288
umon,bench_sample_to_count_cycles,6
umon,bench_samples_per_cycle,2
umon,bench_single_class_samples_per_cycle,0.5
umon,cell_area_um2,7152.71
umon,core_area_um2,61837.9
umon,die_area_um2,66298.2
umon,excepted_endpoints,32
umon,exceptions,11
umon,hold_slack_ns,0.008719
umon,max_delays_ns,11.25
umon,period_ns,1.25
umon,power_mw,121.371
umon,setup_slack_ns,0.033787
umon,synth_cells,54022
umon,timed_endpoints,54811
umon,wire_length_um,472008
