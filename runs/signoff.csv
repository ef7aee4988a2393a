name,figure,value
sandfish,bench_dropped_samples,0
sandfish,bench_scan_rate_msps,50
sandfish,cell_area_um2,822321
sandfish,core_area_um2,3.84862e+06
sandfish,die_area_um2,7.246e+06
sandfish,excepted_endpoints,698
sandfish,exceptions,18
sandfish,hold_slack_ns,0.064322
sandfish,max_delays_ns,8.51
sandfish,multicycles,3
sandfish,period_ns,8.51
sandfish,power_mw,22.6377
sandfish,setup_slack_ns,0.230962
sandfish,synth_cells,32537
sandfish,timed_endpoints,49772
sandfish,wire_length_um,2.86354e+06
