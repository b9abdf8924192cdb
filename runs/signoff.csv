name,figure,value
mrtf_lane,bench_cycles,1925
mrtf_lane,bench_lane_rows_per_cycle,1
mrtf_lane,bench_load_group0_rows_per_cycle,0.797
mrtf_lane,bench_load_rows_per_cycle,0.984
mrtf_lane,bench_page_latency_cycles,4
mrtf_lane,bench_row_latency_cycles,8
mrtf_lane,cell_area_um2,3448.37
mrtf_lane,core_area_um2,11734.9
mrtf_lane,die_area_um2,11736.6
mrtf_lane,excepted_endpoints,0
mrtf_lane,exceptions,2
mrtf_lane,hold_slack_ns,0.011008
mrtf_lane,period_ns,0.9375
mrtf_lane,power_mw,29.5721
mrtf_lane,setup_slack_ns,0.0468
mrtf_lane,synth_cells,19698
mrtf_lane,timed_endpoints,19842
mrtf_lane,wire_length_um,192419
mrtf_lane_1200,bench_cycles,1925
mrtf_lane_1200,bench_lane_rows_per_cycle,1
mrtf_lane_1200,bench_load_group0_rows_per_cycle,0.797
mrtf_lane_1200,bench_load_rows_per_cycle,0.984
mrtf_lane_1200,bench_page_latency_cycles,4
mrtf_lane_1200,bench_row_latency_cycles,8
mrtf_lane_1200,cell_area_um2,3504.86
mrtf_lane_1200,core_area_um2,11734.9
mrtf_lane_1200,die_area_um2,11736.6
mrtf_lane_1200,excepted_endpoints,0
mrtf_lane_1200,exceptions,2
mrtf_lane_1200,hold_slack_ns,0.009581
mrtf_lane_1200,period_ns,0.8333
mrtf_lane_1200,power_mw,33.1285
mrtf_lane_1200,setup_slack_ns,0.013197
mrtf_lane_1200,synth_cells,19819
mrtf_lane_1200,timed_endpoints,19842
mrtf_lane_1200,wire_length_um,190427
mrtf_lane_eco,bench_cycles,1925
mrtf_lane_eco,bench_lane_rows_per_cycle,1
mrtf_lane_eco,bench_load_group0_rows_per_cycle,0.797
mrtf_lane_eco,bench_load_rows_per_cycle,0.984
mrtf_lane_eco,bench_page_latency_cycles,4
mrtf_lane_eco,bench_row_latency_cycles,8
mrtf_lane_eco,cell_area_um2,3448.8
mrtf_lane_eco,core_area_um2,11734.9
mrtf_lane_eco,die_area_um2,11736.6
mrtf_lane_eco,excepted_endpoints,0
mrtf_lane_eco,exceptions,2
mrtf_lane_eco,hold_slack_ns,0.01116
mrtf_lane_eco,period_ns,0.9375
mrtf_lane_eco,power_mw,29.6395
mrtf_lane_eco,setup_slack_ns,0.042343
mrtf_lane_eco,synth_cells,19698
mrtf_lane_eco,timed_endpoints,19842
mrtf_lane_eco,wire_length_um,192427
mrtf_lane_keybits,bench_cycles,1925
mrtf_lane_keybits,bench_lane_rows_per_cycle,1
mrtf_lane_keybits,bench_load_group0_rows_per_cycle,0.797
mrtf_lane_keybits,bench_load_rows_per_cycle,0.984
mrtf_lane_keybits,bench_page_latency_cycles,4
mrtf_lane_keybits,bench_row_latency_cycles,8
mrtf_lane_keybits,cell_area_um2,3590.3
mrtf_lane_keybits,core_area_um2,11734.9
mrtf_lane_keybits,die_area_um2,11736.6
mrtf_lane_keybits,excepted_endpoints,0
mrtf_lane_keybits,exceptions,2
mrtf_lane_keybits,hold_slack_ns,0.009161
mrtf_lane_keybits,period_ns,0.8333
mrtf_lane_keybits,power_mw,33.206
mrtf_lane_keybits,setup_slack_ns,0.014398
mrtf_lane_keybits,synth_cells,20100
mrtf_lane_keybits,timed_endpoints,19842
mrtf_lane_keybits,wire_length_um,195650
mrtf_lane_lp,bench_cycles,1925
mrtf_lane_lp,bench_lane_rows_per_cycle,1
mrtf_lane_lp,bench_load_group0_rows_per_cycle,0.797
mrtf_lane_lp,bench_load_rows_per_cycle,0.984
mrtf_lane_lp,bench_page_latency_cycles,5
mrtf_lane_lp,bench_row_latency_cycles,9
mrtf_lane_lp,cell_area_um2,3574.71
mrtf_lane_lp,core_area_um2,11734.9
mrtf_lane_lp,die_area_um2,11736.6
mrtf_lane_lp,excepted_endpoints,0
mrtf_lane_lp,exceptions,2
mrtf_lane_lp,hold_slack_ns,0.008356
mrtf_lane_lp,period_ns,0.8333
mrtf_lane_lp,power_mw,17.0917
mrtf_lane_lp,setup_slack_ns,0.015884
mrtf_lane_lp,synth_cells,19943
mrtf_lane_lp,timed_endpoints,19946
mrtf_lane_lp,wire_length_um,192383
mrtf_lane_spare,bench_cycles,1925
mrtf_lane_spare,bench_lane_rows_per_cycle,1
mrtf_lane_spare,bench_load_group0_rows_per_cycle,0.797
mrtf_lane_spare,bench_load_rows_per_cycle,0.984
mrtf_lane_spare,bench_page_latency_cycles,4
mrtf_lane_spare,bench_row_latency_cycles,8
mrtf_lane_spare,cell_area_um2,3590.3
mrtf_lane_spare,core_area_um2,11734.9
mrtf_lane_spare,die_area_um2,11736.6
mrtf_lane_spare,excepted_endpoints,0
mrtf_lane_spare,exceptions,2
mrtf_lane_spare,hold_slack_ns,0.009161
mrtf_lane_spare,period_ns,0.8333
mrtf_lane_spare,power_mw,33.206
mrtf_lane_spare,setup_slack_ns,0.014423
mrtf_lane_spare,synth_cells,19977
mrtf_lane_spare,timed_endpoints,19842
mrtf_lane_spare,wire_length_um,195583
mrtf_lane_str8,bench_cycles,1925
mrtf_lane_str8,bench_lane_rows_per_cycle,1
mrtf_lane_str8,bench_load_group0_rows_per_cycle,0.797
mrtf_lane_str8,bench_load_rows_per_cycle,0.984
mrtf_lane_str8,bench_page_latency_cycles,4
mrtf_lane_str8,bench_row_latency_cycles,8
mrtf_lane_str8,cell_area_um2,3540.3
mrtf_lane_str8,core_area_um2,11734.9
mrtf_lane_str8,die_area_um2,11736.6
mrtf_lane_str8,excepted_endpoints,0
mrtf_lane_str8,exceptions,2
mrtf_lane_str8,hold_slack_ns,0.009148
mrtf_lane_str8,period_ns,0.8333
mrtf_lane_str8,power_mw,33.2046
mrtf_lane_str8,setup_slack_ns,0.014431
mrtf_lane_str8,synth_cells,19977
mrtf_lane_str8,timed_endpoints,19842
mrtf_lane_str8,wire_length_um,195124
mrtf_top,bench_cycles,1925
mrtf_top,bench_lane_rows_per_cycle,1
mrtf_top,bench_load_group0_rows_per_cycle,0.797
mrtf_top,bench_load_rows_per_cycle,0.984
mrtf_top,bench_page_latency_cycles,4
mrtf_top,bench_row_latency_cycles,8
mrtf_top,cell_area_um2,1965.76
mrtf_top,core_area_um2,144189
mrtf_top,die_area_um2,144342
mrtf_top,excepted_endpoints,4
mrtf_top,exceptions,8
mrtf_top,hold_slack_ns,0.008475
mrtf_top,max_delays_ns,0.5
mrtf_top,period_ns,0.9375
mrtf_top,power_mw,241.759
mrtf_top,setup_slack_ns,0.058626
mrtf_top,synth_cells,5503
mrtf_top,timed_endpoints,14860
mrtf_top,wire_length_um,365801
mrtf_top_1200,bench_cycles,1925
mrtf_top_1200,bench_lane_rows_per_cycle,1
mrtf_top_1200,bench_load_group0_rows_per_cycle,0.797
mrtf_top_1200,bench_load_rows_per_cycle,0.984
mrtf_top_1200,bench_page_latency_cycles,4
mrtf_top_1200,bench_row_latency_cycles,8
mrtf_top_1200,cell_area_um2,2153.31
mrtf_top_1200,core_area_um2,144189
mrtf_top_1200,die_area_um2,144342
mrtf_top_1200,excepted_endpoints,4
mrtf_top_1200,exceptions,8
mrtf_top_1200,hold_slack_ns,0.008888
mrtf_top_1200,max_delays_ns,0.5
mrtf_top_1200,period_ns,0.8333
mrtf_top_1200,power_mw,272.012
mrtf_top_1200,setup_slack_ns,0.010971
mrtf_top_1200,synth_cells,5497
mrtf_top_1200,timed_endpoints,14860
mrtf_top_1200,wire_length_um,370793
mrtf_top_eco,bench_cycles,1925
mrtf_top_eco,bench_lane_rows_per_cycle,1
mrtf_top_eco,bench_load_group0_rows_per_cycle,0.797
mrtf_top_eco,bench_load_rows_per_cycle,0.984
mrtf_top_eco,bench_page_latency_cycles,4
mrtf_top_eco,bench_row_latency_cycles,8
mrtf_top_eco,cell_area_um2,1965.85
mrtf_top_eco,core_area_um2,144189
mrtf_top_eco,die_area_um2,144342
mrtf_top_eco,excepted_endpoints,4
mrtf_top_eco,exceptions,8
mrtf_top_eco,hold_slack_ns,0.006366
mrtf_top_eco,max_delays_ns,0.5
mrtf_top_eco,period_ns,0.9375
mrtf_top_eco,power_mw,242.427
mrtf_top_eco,setup_slack_ns,0.055449
mrtf_top_eco,synth_cells,5503
mrtf_top_eco,timed_endpoints,14860
mrtf_top_eco,wire_length_um,365800
mrtf_top_keybits,bench_cycles,1925
mrtf_top_keybits,bench_lane_rows_per_cycle,1
mrtf_top_keybits,bench_load_group0_rows_per_cycle,0.797
mrtf_top_keybits,bench_load_rows_per_cycle,0.984
mrtf_top_keybits,bench_page_latency_cycles,4
mrtf_top_keybits,bench_row_latency_cycles,8
mrtf_top_keybits,cell_area_um2,2216.8
mrtf_top_keybits,core_area_um2,144189
mrtf_top_keybits,die_area_um2,144342
mrtf_top_keybits,excepted_endpoints,4
mrtf_top_keybits,exceptions,8
mrtf_top_keybits,hold_slack_ns,0.008814
mrtf_top_keybits,max_delays_ns,0.5
mrtf_top_keybits,period_ns,0.8333
mrtf_top_keybits,power_mw,272.762
mrtf_top_keybits,setup_slack_ns,0.013154
mrtf_top_keybits,synth_cells,5960
mrtf_top_keybits,timed_endpoints,14860
mrtf_top_keybits,wire_length_um,376994
mrtf_top_lp,bench_cycles,1925
mrtf_top_lp,bench_lane_rows_per_cycle,1
mrtf_top_lp,bench_load_group0_rows_per_cycle,0.797
mrtf_top_lp,bench_load_rows_per_cycle,0.984
mrtf_top_lp,bench_page_latency_cycles,5
mrtf_top_lp,bench_row_latency_cycles,9
mrtf_top_lp,cell_area_um2,2197.4
mrtf_top_lp,core_area_um2,144189
mrtf_top_lp,die_area_um2,144342
mrtf_top_lp,excepted_endpoints,4
mrtf_top_lp,exceptions,8
mrtf_top_lp,hold_slack_ns,0.009142
mrtf_top_lp,max_delays_ns,0.5
mrtf_top_lp,period_ns,0.8333
mrtf_top_lp,power_mw,143.422
mrtf_top_lp,setup_slack_ns,0.020209
mrtf_top_lp,synth_cells,5723
mrtf_top_lp,timed_endpoints,14620
mrtf_top_lp,wire_length_um,371289
mrtf_top_spare,bench_cycles,1925
mrtf_top_spare,bench_lane_rows_per_cycle,1
mrtf_top_spare,bench_load_group0_rows_per_cycle,0.797
mrtf_top_spare,bench_load_rows_per_cycle,0.984
mrtf_top_spare,bench_page_latency_cycles,4
mrtf_top_spare,bench_row_latency_cycles,8
mrtf_top_spare,cell_area_um2,2216.8
mrtf_top_spare,core_area_um2,144189
mrtf_top_spare,die_area_um2,144342
mrtf_top_spare,excepted_endpoints,4
mrtf_top_spare,exceptions,8
mrtf_top_spare,hold_slack_ns,0.008814
mrtf_top_spare,max_delays_ns,0.5
mrtf_top_spare,period_ns,0.8333
mrtf_top_spare,power_mw,272.761
mrtf_top_spare,setup_slack_ns,0.013154
mrtf_top_spare,synth_cells,5960
mrtf_top_spare,timed_endpoints,14860
mrtf_top_spare,wire_length_um,376994
mrtf_top_str8,bench_cycles,1925
mrtf_top_str8,bench_lane_rows_per_cycle,1
mrtf_top_str8,bench_load_group0_rows_per_cycle,0.797
mrtf_top_str8,bench_load_rows_per_cycle,0.984
mrtf_top_str8,bench_page_latency_cycles,4
mrtf_top_str8,bench_row_latency_cycles,8
mrtf_top_str8,cell_area_um2,2181.62
mrtf_top_str8,core_area_um2,144189
mrtf_top_str8,die_area_um2,144342
mrtf_top_str8,excepted_endpoints,4
mrtf_top_str8,exceptions,8
mrtf_top_str8,hold_slack_ns,0.008814
mrtf_top_str8,max_delays_ns,0.5
mrtf_top_str8,period_ns,0.8333
mrtf_top_str8,power_mw,272.75
mrtf_top_str8,setup_slack_ns,0.013152
mrtf_top_str8,synth_cells,5960
mrtf_top_str8,timed_endpoints,14860
mrtf_top_str8,wire_length_um,376800
