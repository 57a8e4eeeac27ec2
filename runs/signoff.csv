name,figure,value
cct_top,bench_boundary_hits_per_kcycle,992.7
cct_top,bench_hits_per_kcycle,2003.3
cct_top,bench_mbist_cycles,5128
cct_top,bench_quadrant_hits_per_kcycle,1000
cct_top,cell_area_um2,948911
cct_top,core_area_um2,9.25003e+06
cct_top,die_area_um2,9.34075e+06
cct_top,excepted_endpoints,866
cct_top,exceptions,30
cct_top,hold_slack_ns,0.004833
cct_top,max_delays_ns,49.615
cct_top,period_ns,9.615
cct_top,power_mw,230.218
cct_top,setup_slack_ns,-0.986836
cct_top,synth_cells,55731
cct_top,timed_endpoints,105572
cct_top,wire_length_um,8.43239e+06
quad_labeler,bench_boundary_hits_per_kcycle,992.7
quad_labeler,bench_hits_per_kcycle,2003.3
quad_labeler,bench_mbist_cycles,5128
quad_labeler,bench_quadrant_hits_per_kcycle,1000
quad_labeler,cell_area_um2,436591
quad_labeler,core_area_um2,665889
quad_labeler,die_area_um2,683896
quad_labeler,excepted_endpoints,0
quad_labeler,exceptions,1
quad_labeler,hold_slack_ns,0.138179
quad_labeler,period_ns,9.615
quad_labeler,power_mw,20.5547
quad_labeler,setup_slack_ns,0.608376
quad_labeler,synth_cells,35966
quad_labeler,timed_endpoints,43723
quad_labeler,wire_length_um,1.61477e+06
