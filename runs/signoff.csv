name,figure,value
sce_merge,bench_filter_cycles,85
sce_merge,bench_lanes,8
sce_merge,bench_project_cycles,272
sce_merge,bench_twocol_cycles,148
sce_merge,cell_area_um2,8847.09
sce_merge,core_area_um2,22499.4
sce_merge,die_area_um2,23170.3
sce_merge,excepted_endpoints,0
sce_merge,exceptions,1
sce_merge,hold_slack_ns,0.016299
sce_merge,period_ns,1
sce_merge,power_mw,46.586
sce_merge,setup_slack_ns,0.04799
sce_merge,synth_cells,50594
sce_merge,timed_endpoints,36752
sce_merge,wire_length_um,493340
sce_merge_b0,bench_filter_cycles,85
sce_merge_b0,bench_lanes,8
sce_merge_b0,bench_project_cycles,272
sce_merge_b0,bench_twocol_cycles,148
sce_merge_b0,cell_area_um2,8859.04
sce_merge_b0,core_area_um2,22499.4
sce_merge_b0,die_area_um2,23170.3
sce_merge_b0,eco_cells,152
sce_merge_b0,excepted_endpoints,0
sce_merge_b0,exceptions,1
sce_merge_b0,hold_slack_ns,0.016236
sce_merge_b0,period_ns,1
sce_merge_b0,power_mw,46.6581
sce_merge_b0,setup_slack_ns,0.024791
sce_merge_b0,synth_cells,51550
sce_merge_b0,timed_endpoints,36760
sce_merge_b0,wire_length_um,495876
sce_slice,bench_filter_cycles,85
sce_slice,bench_lanes,8
sce_slice,bench_project_cycles,272
sce_slice,bench_twocol_cycles,148
sce_slice,cell_area_um2,2855.74
sce_slice,core_area_um2,9658.96
sce_slice,die_area_um2,10088.2
sce_slice,excepted_endpoints,0
sce_slice,exceptions,1
sce_slice,hold_slack_ns,0.01197
sce_slice,period_ns,1
sce_slice,power_mw,34.8851
sce_slice,setup_slack_ns,0.08298
sce_slice,synth_cells,13179
sce_slice,timed_endpoints,16230
sce_slice,wire_length_um,135670
sce_top,bench_filter_cycles,85
sce_top,bench_lanes,8
sce_top,bench_project_cycles,272
sce_top,bench_twocol_cycles,148
sce_top,cell_area_um2,3667.44
sce_top,core_area_um2,91426.9
sce_top,die_area_um2,92768.5
sce_top,excepted_endpoints,0
sce_top,exceptions,1
sce_top,filter_pass_latency_cycles,21
sce_top,hold_slack_ns,0.022341
sce_top,period_ns,1
sce_top,power_mw,207.756
sce_top,project_pass_latency_cycles,16
sce_top,setup_slack_ns,0.072999
sce_top,synth_cells,10728
sce_top,timed_endpoints,19390
sce_top,wire_length_um,568714
sce_top_b0,bench_filter_cycles,85
sce_top_b0,bench_lanes,8
sce_top_b0,bench_project_cycles,272
sce_top_b0,bench_twocol_cycles,148
sce_top_b0,cell_area_um2,3667.44
sce_top_b0,core_area_um2,91426.9
sce_top_b0,die_area_um2,92768.5
sce_top_b0,excepted_endpoints,0
sce_top_b0,exceptions,1
sce_top_b0,filter_pass_latency_cycles,21
sce_top_b0,hold_slack_ns,0.022341
sce_top_b0,period_ns,1
sce_top_b0,power_mw,207.9
sce_top_b0,project_pass_latency_cycles,16
sce_top_b0,setup_slack_ns,0.072999
sce_top_b0,synth_cells,10728
sce_top_b0,timed_endpoints,19390
sce_top_b0,wire_length_um,568714
