name,figure,value
wpe,bench_cycles,33574
wpe,bench_samples_per_lane_kcycle,975
wpe,bench_single_group_samples_per_kcycle,976
wpe,cell_area_um2,3.2433e+06
wpe,core_area_um2,5.44924e+06
wpe,die_area_um2,5.55216e+06
wpe,excepted_endpoints,2098
wpe,exceptions,17
wpe,hold_slack_ns,0.084832
wpe,max_delays_ns,6.45
wpe,period_ns,6.45
wpe,power_mw,255.736
wpe,setup_slack_ns,0.04728
wpe,synth_cells,102666
wpe,timed_endpoints,173835
wpe,wire_length_um,1.01037e+07
