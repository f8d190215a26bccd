name,figure,value
malabo_roi,bench_burst_cycles_per_crossing,27.19
malabo_roi,bench_crossings,27
malabo_roi,bench_cycles_per_crossing,28
malabo_roi,bench_one_tile_cycles_per_crossing,28
malabo_roi,bench_queue_burst_cycles_per_crossing,28
malabo_roi,bench_roi_latency,11
malabo_roi,bench_rois,690
malabo_roi,bench_stall_edges,241
malabo_roi,bench_stalls,198
malabo_roi,bench_tile_burst_cycles_per_crossing,28
malabo_roi,cell_area_um2,6237.47
malabo_roi,core_area_um2,136855
malabo_roi,die_area_um2,138479
malabo_roi,excepted_endpoints,0
malabo_roi,exceptions,4
malabo_roi,hold_slack_ns,0.007098
malabo_roi,period_ns,0.891
malabo_roi,power_mw,79.1185
malabo_roi,setup_slack_ns,0.001444
malabo_roi,synth_cells,22789
malabo_roi,timed_endpoints,73503
malabo_roi,wire_length_um,1.1618e+06
roi_tile,bench_burst_cycles_per_crossing,27.19
roi_tile,bench_crossings,27
roi_tile,bench_cycles_per_crossing,28
roi_tile,bench_one_tile_cycles_per_crossing,28
roi_tile,bench_queue_burst_cycles_per_crossing,28
roi_tile,bench_roi_latency,11
roi_tile,bench_rois,690
roi_tile,bench_stall_edges,241
roi_tile,bench_stalls,198
roi_tile,bench_tile_burst_cycles_per_crossing,28
roi_tile,cell_area_um2,4061.38
roi_tile,core_area_um2,6216.56
roi_tile,die_area_um2,6435.73
roi_tile,excepted_endpoints,0
roi_tile,exceptions,4
roi_tile,hold_slack_ns,0.008824
roi_tile,period_ns,0.891
roi_tile,power_mw,1.64574
roi_tile,setup_slack_ns,0.022744
roi_tile,synth_cells,17051
roi_tile,timed_endpoints,39234
roi_tile,wire_length_um,118503
