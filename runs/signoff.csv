name,figure,value
pf_slice,bench_demands_per_kcycle,4000
pf_slice,bench_latency_cycles,13
pf_slice,bench_prefetches_per_kcycle,4184
pf_slice,bench_window_end_ns,8804
pf_slice,bench_window_start_ns,3305
pf_slice,cell_area_um2,3189.24
pf_slice,core_area_um2,7389.14
pf_slice,die_area_um2,12056
pf_slice,excepted_endpoints,480
pf_slice,exceptions,8
pf_slice,hold_slack_ns,0.007394
pf_slice,max_delays_ns,1
pf_slice,period_ns,1
pf_slice,power_mw,22.9518
pf_slice,setup_slack_ns,0.056074
pf_slice,synth_cells,14547
pf_slice,timed_endpoints,17050
pf_slice,wire_length_um,159147
