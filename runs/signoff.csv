name,figure,value
oxlip_pf,bench_demands_per_kcycle,4000
oxlip_pf,bench_latency_cycles,13
oxlip_pf,bench_prefetches_per_kcycle,4184
oxlip_pf,bench_window_end_ns,8804
oxlip_pf,bench_window_start_ns,3305
oxlip_pf,cell_area_um2,6882.01
oxlip_pf,core_area_um2,168176
oxlip_pf,die_area_um2,170061
oxlip_pf,excepted_endpoints,360
oxlip_pf,exceptions,8
oxlip_pf,hold_slack_ns,0.012443
oxlip_pf,max_delays_ns,1
oxlip_pf,period_ns,1
oxlip_pf,power_mw,198.338
oxlip_pf,prefetch_rate_per_kcycle,4184
oxlip_pf,setup_slack_ns,0.047505
oxlip_pf,synth_cells,30820
oxlip_pf,timed_endpoints,33726
oxlip_pf,wire_length_um,1.07906e+06
oxlip_pf_eco,bench_demands_per_kcycle,4000
oxlip_pf_eco,bench_latency_cycles,13
oxlip_pf_eco,bench_prefetches_per_kcycle,4184
oxlip_pf_eco,bench_window_end_ns,8804
oxlip_pf_eco,bench_window_start_ns,3305
oxlip_pf_eco,cell_area_um2,6882.01
oxlip_pf_eco,core_area_um2,168176
oxlip_pf_eco,die_area_um2,170061
oxlip_pf_eco,excepted_endpoints,360
oxlip_pf_eco,exceptions,8
oxlip_pf_eco,hold_slack_ns,0.012443
oxlip_pf_eco,max_delays_ns,1
oxlip_pf_eco,period_ns,1
oxlip_pf_eco,power_mw,198.776
oxlip_pf_eco,prefetch_rate_per_kcycle,4184
oxlip_pf_eco,setup_slack_ns,0.047505
oxlip_pf_eco,synth_cells,30820
oxlip_pf_eco,timed_endpoints,33726
oxlip_pf_eco,wire_length_um,1.07906e+06
pf_slice,bench_demands_per_kcycle,4000
pf_slice,bench_latency_cycles,13
pf_slice,bench_prefetches_per_kcycle,4184
pf_slice,bench_window_end_ns,8804
pf_slice,bench_window_start_ns,3305
pf_slice,cell_area_um2,3209.73
pf_slice,core_area_um2,7400.81
pf_slice,die_area_um2,12068
pf_slice,excepted_endpoints,480
pf_slice,exceptions,8
pf_slice,hold_slack_ns,0.006857
pf_slice,max_delays_ns,1
pf_slice,period_ns,1
pf_slice,power_mw,22.9803
pf_slice,setup_slack_ns,0.092001
pf_slice,synth_cells,14617
pf_slice,timed_endpoints,17050
pf_slice,wire_length_um,159777
pf_slice_eco,bench_demands_per_kcycle,4000
pf_slice_eco,bench_latency_cycles,13
pf_slice_eco,bench_prefetches_per_kcycle,4184
pf_slice_eco,bench_window_end_ns,8804
pf_slice_eco,bench_window_start_ns,3305
pf_slice_eco,cell_area_um2,3230.71
pf_slice_eco,core_area_um2,7400.81
pf_slice_eco,die_area_um2,12068
pf_slice_eco,eco_touched_pct,0.792869
pf_slice_eco,excepted_endpoints,480
pf_slice_eco,exceptions,8
pf_slice_eco,hold_slack_ns,0.006825
pf_slice_eco,max_delays_ns,1
pf_slice_eco,period_ns,1
pf_slice_eco,power_mw,23.0351
pf_slice_eco,setup_slack_ns,0.03777
pf_slice_eco,synth_cells,14707
pf_slice_eco,timed_endpoints,17170
pf_slice_eco,wire_length_um,161082
