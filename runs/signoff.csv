name,figure,value
sandfish,bench_dropped_samples,0
sandfish,bench_scan_rate_msps,50
sandfish,cell_area_um2,836799
sandfish,core_area_um2,3.84862e+06
sandfish,die_area_um2,7.246e+06
sandfish,excepted_endpoints,694
sandfish,exceptions,18
sandfish,hold_slack_ns,0.043632
sandfish,max_delays_ns,8.51
sandfish,multicycles,3
sandfish,period_ns,8.51
sandfish,power_mw,26.0359
sandfish,setup_slack_ns,0.280953
sandfish,synth_cells,33371
sandfish,timed_endpoints,51759
sandfish,wire_length_um,2.78955e+06
sandfish_eco1,bench_dropped_samples,0
sandfish_eco1,bench_scan_rate_msps,50
sandfish_eco1,cell_area_um2,836799
sandfish_eco1,core_area_um2,3.84862e+06
sandfish_eco1,die_area_um2,7.246e+06
sandfish_eco1,excepted_endpoints,694
sandfish_eco1,exceptions,18
sandfish_eco1,hold_slack_ns,0.043632
sandfish_eco1,max_delays_ns,8.51
sandfish_eco1,multicycles,3
sandfish_eco1,period_ns,8.51
sandfish_eco1,power_mw,26.0359
sandfish_eco1,setup_slack_ns,0.280953
sandfish_eco1,synth_cells,33371
sandfish_eco1,timed_endpoints,51759
sandfish_eco1,wire_length_um,2.78955e+06
