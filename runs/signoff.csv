name,figure,value
sandfish,bench_dropped_samples,0
sandfish,bench_label_clear_dropped_samples,0
sandfish,bench_label_clear_dropped_segments,0
sandfish,bench_label_clear_rotations,4
sandfish,bench_label_clear_segments,169
sandfish,bench_label_worst_w2_dropped_samples,0
sandfish,bench_label_worst_w2_dropped_segments,0
sandfish,bench_label_worst_w2_rotations,9
sandfish,bench_label_worst_w2_segments,762
sandfish,bench_label_worst_w3_dropped_samples,0
sandfish,bench_label_worst_w3_dropped_segments,0
sandfish,bench_label_worst_w3_rotations,11
sandfish,bench_label_worst_w3_segments,709
sandfish,bench_scan_rate_msps,50
sandfish,bench_short_case_dropped_samples,6
sandfish,bench_staircase_falling_dropped_samples,0
sandfish,bench_staircase_falling_dropped_segments,0
sandfish,bench_staircase_rising_dropped_samples,0
sandfish,bench_staircase_rising_dropped_segments,0
sandfish,cell_area_um2,816253
sandfish,core_area_um2,3.84862e+06
sandfish,die_area_um2,7.246e+06
sandfish,excepted_endpoints,700
sandfish,exceptions,18
sandfish,hold_slack_ns,0.065459
sandfish,max_delays_ns,8.51
sandfish,multicycles,3
sandfish,period_ns,8.51
sandfish,power_mw,26.4993
sandfish,setup_slack_ns,0.24554
sandfish,synth_cells,31583
sandfish,timed_endpoints,50229
sandfish,wire_length_um,2.70444e+06
