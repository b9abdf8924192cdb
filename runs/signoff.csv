name,figure,value
mrtf_lane,bench_cycles,1925
mrtf_lane,bench_lane_rows_per_cycle,1
mrtf_lane,bench_load_group0_rows_per_cycle,0.797
mrtf_lane,bench_load_rows_per_cycle,0.984
mrtf_lane,bench_page_latency_cycles,4
mrtf_lane,bench_row_latency_cycles,8
mrtf_lane,cell_area_um2,3473.99
mrtf_lane,core_area_um2,11857.2
mrtf_lane,die_area_um2,11858.8
mrtf_lane,excepted_endpoints,0
mrtf_lane,exceptions,2
mrtf_lane,hold_slack_ns,0.009766
mrtf_lane,period_ns,0.9375
mrtf_lane,power_mw,29.4854
mrtf_lane,setup_slack_ns,0.027316
mrtf_lane,synth_cells,19734
mrtf_lane,timed_endpoints,19842
mrtf_lane,wire_length_um,198365
mrtf_top,bench_cycles,1925
mrtf_top,bench_lane_rows_per_cycle,1
mrtf_top,bench_load_group0_rows_per_cycle,0.797
mrtf_top,bench_load_rows_per_cycle,0.984
mrtf_top,bench_page_latency_cycles,4
mrtf_top,bench_row_latency_cycles,8
mrtf_top,cell_area_um2,2177.09
mrtf_top,core_area_um2,150746
mrtf_top,die_area_um2,150902
mrtf_top,excepted_endpoints,4
mrtf_top,exceptions,8
mrtf_top,hold_slack_ns,-0.00254
mrtf_top,max_delays_ns,0.5
mrtf_top,period_ns,0.9375
mrtf_top,power_mw,241.16
mrtf_top,setup_slack_ns,0.007089
mrtf_top,synth_cells,5503
mrtf_top,timed_endpoints,14860
mrtf_top,wire_length_um,371871
