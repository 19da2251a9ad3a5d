name,figure,value
lrm_slice,bench_cycles,4276
lrm_slice,cell_area_um2,7552.37
lrm_slice,core_area_um2,54362.4
lrm_slice,die_area_um2,54584
lrm_slice,excepted_endpoints,3672
lrm_slice,exceptions,8
lrm_slice,hold_slack_ns,0.015947
lrm_slice,multicycles,3
lrm_slice,period_ns,0.714
lrm_slice,power_mw,149.006
lrm_slice,setup_slack_ns,0.004994
lrm_slice,synth_cells,36670
lrm_slice,timed_endpoints,35584
lrm_slice,wire_length_um,687546
lrm_slice-eco,bench_cycles,4276
lrm_slice-eco,cell_area_um2,7561.22
lrm_slice-eco,core_area_um2,54362.4
lrm_slice-eco,die_area_um2,54584
lrm_slice-eco,eco_cells,184
lrm_slice-eco,excepted_endpoints,3672
lrm_slice-eco,exceptions,8
lrm_slice-eco,hold_slack_ns,0.015945
lrm_slice-eco,multicycles,3
lrm_slice-eco,period_ns,0.714
lrm_slice-eco,power_mw,149.088
lrm_slice-eco,setup_slack_ns,0.013773
lrm_slice-eco,synth_cells,36897
lrm_slice-eco,timed_endpoints,35592
lrm_slice-eco,wire_length_um,690577
lrm_slice_1500,bench_cycles,4276
lrm_slice_1500,cell_area_um2,7673.89
lrm_slice_1500,core_area_um2,54362.4
lrm_slice_1500,die_area_um2,54584
lrm_slice_1500,excepted_endpoints,3672
lrm_slice_1500,exceptions,8
lrm_slice_1500,hold_slack_ns,0.016186
lrm_slice_1500,multicycles,3
lrm_slice_1500,period_ns,0.666
lrm_slice_1500,power_mw,160.408
lrm_slice_1500,setup_slack_ns,0.005777
lrm_slice_1500,synth_cells,37628
lrm_slice_1500,timed_endpoints,35584
lrm_slice_1500,wire_length_um,683611
lrm_top,bench_candidate_latency_max,12
lrm_top,bench_cycles,9031
lrm_top,bench_lanes,16
lrm_top,bench_probes_per_cycle,15.9842
lrm_top,bench_workload_end_ns,3205
lrm_top,bench_workload_start_ns,349.7
lrm_top,cell_area_um2,6221.91
lrm_top,core_area_um2,52444.2
lrm_top,die_area_um2,293046
lrm_top,excepted_endpoints,678
lrm_top,exceptions,13
lrm_top,hold_slack_ns,0.006736
lrm_top,max_delays_ns,32.142
lrm_top,period_ns,0.714
lrm_top,power_mw,710.463
lrm_top,probe_rate,0.999012
lrm_top,setup_slack_ns,0.00528
lrm_top,synth_cells,22369
lrm_top,timed_endpoints,41844
lrm_top,wire_length_um,1.22311e+06
lrm_top-eco,bench_candidate_latency_max,12
lrm_top-eco,bench_cycles,9031
lrm_top-eco,bench_lanes,16
lrm_top-eco,bench_probes_per_cycle,15.9842
lrm_top-eco,bench_workload_end_ns,3205
lrm_top-eco,bench_workload_start_ns,349.7
lrm_top-eco,cell_area_um2,6221.91
lrm_top-eco,core_area_um2,52444.2
lrm_top-eco,die_area_um2,293046
lrm_top-eco,excepted_endpoints,678
lrm_top-eco,exceptions,13
lrm_top-eco,hold_slack_ns,0.006736
lrm_top-eco,max_delays_ns,32.142
lrm_top-eco,period_ns,0.714
lrm_top-eco,power_mw,710.792
lrm_top-eco,probe_rate,0.999012
lrm_top-eco,setup_slack_ns,0.005007
lrm_top-eco,synth_cells,22369
lrm_top-eco,timed_endpoints,41844
lrm_top-eco,wire_length_um,1.22311e+06
lrm_top_1500,bench_candidate_latency_max,12
lrm_top_1500,bench_cycles,9367
lrm_top_1500,bench_lanes,16
lrm_top_1500,bench_probes_per_cycle,15.9842
lrm_top_1500,bench_workload_end_ns,3002.8
lrm_top_1500,bench_workload_start_ns,339.5
lrm_top_1500,cell_area_um2,6400.45
lrm_top_1500,core_area_um2,52444.2
lrm_top_1500,die_area_um2,293046
lrm_top_1500,excepted_endpoints,708
lrm_top_1500,exceptions,14
lrm_top_1500,hold_slack_ns,0.004613
lrm_top_1500,max_delays_ns,31.998
lrm_top_1500,period_ns,0.666
lrm_top_1500,power_mw,764.815
lrm_top_1500,probe_rate,0.999012
lrm_top_1500,setup_slack_ns,0.006915
lrm_top_1500,synth_cells,23276
lrm_top_1500,timed_endpoints,41811
lrm_top_1500,wire_length_um,1.23915e+06
