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
