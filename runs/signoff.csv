name,figure,value
sce_slice,bench_filter_cycles,85
sce_slice,bench_lanes,8
sce_slice,bench_project_cycles,272
sce_slice,bench_twocol_cycles,148
sce_slice,cell_area_um2,2687.44
sce_slice,core_area_um2,9658.96
sce_slice,die_area_um2,10088.2
sce_slice,excepted_endpoints,0
sce_slice,exceptions,1
sce_slice,hold_slack_ns,0.008171
sce_slice,period_ns,1
sce_slice,power_mw,34.7615
sce_slice,setup_slack_ns,0.080096
sce_slice,synth_cells,13179
sce_slice,timed_endpoints,16230
sce_slice,wire_length_um,133671
