name,figure,value
fgu,bench_cycles,3694
fgu,bench_issue_rate_permille,1000
fgu,bench_latency_cycles,13
fgu,bench_window_end_ns,3740
fgu,bench_window_start_ns,1152
fgu,cell_area_um2,4138.94
fgu,core_area_um2,43579
fgu,die_area_um2,44478.2
fgu,excepted_endpoints,0
fgu,exceptions,2
fgu,hold_slack_ns,0.008757
fgu,period_ns,1.1764
fgu,power_mw,169.834
fgu,setup_slack_ns,0.022044
fgu,synth_cells,22109
fgu,timed_endpoints,22034
fgu,wire_length_um,318744
fgu_a1,bench_cycles,3694
fgu_a1,bench_issue_rate_permille,1000
fgu_a1,bench_latency_cycles,13
fgu_a1,bench_window_end_ns,3740
fgu_a1,bench_window_start_ns,1152
fgu_a1,cell_area_um2,4182.33
fgu_a1,core_area_um2,43579
fgu_a1,die_area_um2,44478.2
fgu_a1,excepted_endpoints,0
fgu_a1,exceptions,2
fgu_a1,hold_slack_ns,0.007164
fgu_a1,moved_instances_pct,0.0697837
fgu_a1,period_ns,1.1764
fgu_a1,power_mw,169.96
fgu_a1,setup_slack_ns,0.020382
fgu_a1,synth_cells,22357
fgu_a1,timed_endpoints,22062
fgu_a1,wire_length_um,332741
fgu_b0,bench_cycles,3694
fgu_b0,bench_issue_rate_permille,1000
fgu_b0,bench_latency_cycles,13
fgu_b0,bench_window_end_ns,3740
fgu_b0,bench_window_start_ns,1152
fgu_b0,cell_area_um2,4182.33
fgu_b0,core_area_um2,43579
fgu_b0,die_area_um2,44478.2
fgu_b0,excepted_endpoints,0
fgu_b0,exceptions,2
fgu_b0,hold_slack_ns,0.007164
fgu_b0,period_ns,1.1764
fgu_b0,power_mw,170.529
fgu_b0,setup_slack_ns,0.020382
fgu_b0,synth_cells,22357
fgu_b0,timed_endpoints,22070
fgu_b0,wire_length_um,332741
fgu_lane,bench_cycles,3694
fgu_lane,bench_issue_rate_permille,1000
fgu_lane,bench_latency_cycles,13
fgu_lane,bench_window_end_ns,3740
fgu_lane,bench_window_start_ns,1152
fgu_lane,cell_area_um2,2438.42
fgu_lane,core_area_um2,6511.91
fgu_lane,die_area_um2,6876.58
fgu_lane,excepted_endpoints,0
fgu_lane,exceptions,2
fgu_lane,hold_slack_ns,0.016273
fgu_lane,period_ns,1.1764
fgu_lane,power_mw,36.5437
fgu_lane,setup_slack_ns,0.076791
fgu_lane,synth_cells,16238
fgu_lane,timed_endpoints,7508
fgu_lane,wire_length_um,97425.9
fgu_lane_b0,bench_cycles,3694
fgu_lane_b0,bench_issue_rate_permille,1000
fgu_lane_b0,bench_latency_cycles,13
fgu_lane_b0,bench_window_end_ns,3740
fgu_lane_b0,bench_window_start_ns,1152
fgu_lane_b0,cell_area_um2,2481.18
fgu_lane_b0,core_area_um2,6511.91
fgu_lane_b0,die_area_um2,6876.58
fgu_lane_b0,excepted_endpoints,0
fgu_lane_b0,exceptions,2
fgu_lane_b0,hold_slack_ns,0.013596
fgu_lane_b0,moved_instances_pct,0
fgu_lane_b0,period_ns,1.1764
fgu_lane_b0,power_mw,36.6858
fgu_lane_b0,setup_slack_ns,0.020826
fgu_lane_b0,synth_cells,16728
fgu_lane_b0,timed_endpoints,7540
fgu_lane_b0,wire_length_um,105588
