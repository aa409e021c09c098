name,figure,value
mxu_cluster,bench_cycles,9218
mxu_cluster,bench_vectors_per_kcycle,1000
mxu_cluster,bench_window_end_ns,5327.66
mxu_cluster,bench_window_start_ns,3279.31
mxu_cluster,cell_area_um2,6395.21
mxu_cluster,core_area_um2,166955
mxu_cluster,die_area_um2,166955
mxu_cluster,excepted_endpoints,336
mxu_cluster,exceptions,20
mxu_cluster,hold_slack_ns,0.007572
mxu_cluster,max_delays_ns,1.3
mxu_cluster,period_ns,0.66667
mxu_cluster,power_mw,570.951
mxu_cluster,setup_slack_ns,0.007884
mxu_cluster,synth_cells,25618
mxu_cluster,timed_endpoints,42740
mxu_cluster,wire_length_um,774820
mxu_tile,bench_cycles,9218
mxu_tile,bench_vectors_per_kcycle,1000
mxu_tile,bench_window_end_ns,5327.66
mxu_tile,bench_window_start_ns,3279.31
mxu_tile,cell_area_um2,7295.63
mxu_tile,core_area_um2,17205.6
mxu_tile,die_area_um2,17496
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,4
mxu_tile,hold_slack_ns,0.006157
mxu_tile,period_ns,0.66667
mxu_tile,power_mw,91.1127
mxu_tile,setup_slack_ns,0.017489
mxu_tile,synth_cells,38870
mxu_tile,timed_endpoints,36526
mxu_tile,wire_length_um,377176
