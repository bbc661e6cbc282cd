name,figure,value
wpe,bench_cycles,33574
wpe,bench_samples_per_lane_kcycle,975
wpe,bench_single_group_samples_per_kcycle,976
wpe,cell_area_um2,3.29823e+06
wpe,core_area_um2,5.44924e+06
wpe,die_area_um2,5.55216e+06
wpe,excepted_endpoints,2196
wpe,exceptions,17
wpe,hold_slack_ns,0.054504
wpe,max_delays_ns,6.45
wpe,period_ns,6.45
wpe,power_mw,229.041
wpe,setup_slack_ns,0.440206
wpe,synth_cells,103891
wpe,timed_endpoints,175364
wpe,wire_length_um,1.09749e+07
wpe_eco1,bench_cycles,33574
wpe_eco1,bench_samples_per_lane_kcycle,975
wpe_eco1,bench_single_group_samples_per_kcycle,976
wpe_eco1,cell_area_um2,3.26566e+06
wpe_eco1,core_area_um2,5.44924e+06
wpe_eco1,die_area_um2,5.55216e+06
wpe_eco1,excepted_endpoints,2248
wpe_eco1,exceptions,17
wpe_eco1,hold_slack_ns,0.082959
wpe_eco1,max_delays_ns,6.45
wpe_eco1,period_ns,6.45
wpe_eco1,power_mw,258.029
wpe_eco1,setup_slack_ns,0.343299
wpe_eco1,synth_cells,102743
wpe_eco1,timed_endpoints,173577
wpe_eco1,wire_length_um,1.0211e+07
