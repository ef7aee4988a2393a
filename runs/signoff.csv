name,figure,value
sandfish,bench_dropped_samples,0
sandfish,bench_scan_rate_msps,50
sandfish,cell_area_um2,850230
sandfish,core_area_um2,3.84862e+06
sandfish,die_area_um2,7.246e+06
sandfish,excepted_endpoints,698
sandfish,exceptions,18
sandfish,hold_slack_ns,0.048273
sandfish,max_delays_ns,8.51
sandfish,multicycles,3
sandfish,period_ns,8.51
sandfish,power_mw,26.2194
sandfish,setup_slack_ns,0.242516
sandfish,synth_cells,33611
sandfish,timed_endpoints,51890
sandfish,wire_length_um,2.84474e+06
