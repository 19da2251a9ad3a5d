name,figure,value
lrm_slice,bench_candidate_latency_max,12
lrm_slice,bench_cycles,9033
lrm_slice,bench_lanes,16
lrm_slice,bench_probes_per_cycle,15.9842
lrm_slice,bench_workload_end_ns,3205.7
lrm_slice,bench_workload_start_ns,350.4
lrm_slice,cell_area_um2,7552.37
lrm_slice,core_area_um2,54362.4
lrm_slice,die_area_um2,54584
lrm_slice,excepted_endpoints,3672
lrm_slice,exceptions,8
lrm_slice,hold_slack_ns,0.015947
lrm_slice,multicycles,3
lrm_slice,period_ns,0.714
lrm_slice,power_mw,130.678
lrm_slice,setup_slack_ns,0.004994
lrm_slice,synth_cells,36670
lrm_slice,timed_endpoints,35584
lrm_slice,wire_length_um,687546
