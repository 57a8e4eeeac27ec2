name,figure,value
cct_top,bench_boundary_hits_per_kcycle,992.7
cct_top,bench_edge_cluster_hits_per_kcycle,949.8
cct_top,bench_edge_pixel_hits_per_kcycle,980.5
cct_top,bench_hits_per_kcycle,2003.3
cct_top,bench_mbist_cycles,5128
cct_top,bench_quadrant_hits_per_kcycle,1000
cct_top,cell_area_um2,955267
cct_top,core_area_um2,9.42187e+06
cct_top,die_area_um2,9.51344e+06
cct_top,excepted_endpoints,854
cct_top,exceptions,30
cct_top,hold_slack_ns,0.01649
cct_top,max_delays_ns,49.615
cct_top,period_ns,9.615
cct_top,power_mw,234.089
cct_top,setup_slack_ns,-0.848525
cct_top,synth_cells,56192
cct_top,timed_endpoints,106016
cct_top,wire_length_um,8.64118e+06
quad_labeler,bench_boundary_hits_per_kcycle,992.7
quad_labeler,bench_edge_cluster_hits_per_kcycle,949.8
quad_labeler,bench_edge_pixel_hits_per_kcycle,980.5
quad_labeler,bench_hits_per_kcycle,2003.3
quad_labeler,bench_mbist_cycles,5128
quad_labeler,bench_quadrant_hits_per_kcycle,1000
quad_labeler,cell_area_um2,454730
quad_labeler,core_area_um2,688435
quad_labeler,die_area_um2,706743
quad_labeler,excepted_endpoints,0
quad_labeler,exceptions,1
quad_labeler,hold_slack_ns,0.13951
quad_labeler,period_ns,9.615
quad_labeler,power_mw,21.4138
quad_labeler,setup_slack_ns,0.566795
quad_labeler,synth_cells,37656
quad_labeler,timed_endpoints,43981
quad_labeler,wire_length_um,1.7646e+06
