name,figure,value
rpe,bench_cam_stall_cycles,0
rpe,bench_profiles_per_s,3443
rpe,bench_row_latency_cycles,20
rpe,bench_window_latency_cycles,639
rpe,cell_area_um2,1.1709e+06
rpe,core_area_um2,3.2675e+06
rpe,die_area_um2,3.34934e+06
rpe,excepted_endpoints,19574
rpe,exceptions,13
rpe,hold_slack_ns,0.039073
rpe,max_delays_ns,8
rpe,period_ns,8.474
rpe,power_mw,42.0395
rpe,setup_slack_ns,0.598024
rpe,synth_cells,56586
rpe,timed_endpoints,71841
rpe,wire_length_um,3.36546e+06
rpe_eco1,bench_cam_stall_cycles,0
rpe_eco1,bench_cut_points,1
rpe_eco1,bench_held_points,6
rpe_eco1,bench_profiles_per_s,3443
rpe_eco1,bench_row_latency_cycles,20
rpe_eco1,bench_window_latency_cycles,639
rpe_eco1,cell_area_um2,1.16379e+06
rpe_eco1,core_area_um2,3.2675e+06
rpe_eco1,die_area_um2,3.34934e+06
rpe_eco1,excepted_endpoints,19552
rpe_eco1,exceptions,12
rpe_eco1,hold_slack_ns,0.032102
rpe_eco1,max_delays_ns,8
rpe_eco1,period_ns,8.474
rpe_eco1,power_mw,42.4169
rpe_eco1,setup_slack_ns,0.802044
rpe_eco1,synth_cells,55528
rpe_eco1,timed_endpoints,61515
rpe_eco1,wire_length_um,3.39155e+06
rpe_eco2,bench_cam_stall_cycles,0
rpe_eco2,bench_cut_points,1
rpe_eco2,bench_held_points,6
rpe_eco2,bench_profiles_per_s,3443
rpe_eco2,bench_row_latency_cycles,20
rpe_eco2,bench_window_latency_cycles,639
rpe_eco2,cell_area_um2,1.1676e+06
rpe_eco2,core_area_um2,3.2675e+06
rpe_eco2,die_area_um2,3.34934e+06
rpe_eco2,excepted_endpoints,19552
rpe_eco2,exceptions,12
rpe_eco2,hold_slack_ns,0.047593
rpe_eco2,max_delays_ns,8
rpe_eco2,period_ns,8.474
rpe_eco2,power_mw,42.44
rpe_eco2,setup_slack_ns,0.78828
rpe_eco2,synth_cells,55479
rpe_eco2,timed_endpoints,61515
rpe_eco2,wire_length_um,3.42328e+06
