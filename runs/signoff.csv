name,figure,value
malabo_roi,bench_burst_cycles_per_crossing,27.12
malabo_roi,bench_crossings,27
malabo_roi,bench_cycles_per_crossing,28
malabo_roi,bench_one_tile_cycles_per_crossing,28
malabo_roi,bench_queue_burst_cycles_per_crossing,28
malabo_roi,bench_roi_latency,11
malabo_roi,bench_rois,690
malabo_roi,bench_stall_edges,241
malabo_roi,bench_stalls,198
malabo_roi,bench_tile_burst_cycles_per_crossing,28
malabo_roi,cell_area_um2,6182.04
malabo_roi,core_area_um2,136855
malabo_roi,die_area_um2,138479
malabo_roi,excepted_endpoints,0
malabo_roi,exceptions,4
malabo_roi,hold_slack_ns,0.005688
malabo_roi,period_ns,0.891
malabo_roi,power_mw,93.6052
malabo_roi,setup_slack_ns,0.032706
malabo_roi,synth_cells,22761
malabo_roi,timed_endpoints,49024
malabo_roi,wire_length_um,1.1688e+06
malabo_roi_eco,bench_burst_cycles_per_crossing,27.12
malabo_roi_eco,bench_crossings,27
malabo_roi_eco,bench_cycles_per_crossing,28
malabo_roi_eco,bench_one_tile_cycles_per_crossing,28
malabo_roi_eco,bench_queue_burst_cycles_per_crossing,28
malabo_roi_eco,bench_roi_latency,11
malabo_roi_eco,bench_rois,690
malabo_roi_eco,bench_stall_edges,241
malabo_roi_eco,bench_stalls,198
malabo_roi_eco,bench_tile_burst_cycles_per_crossing,28
malabo_roi_eco,cell_area_um2,6123.19
malabo_roi_eco,core_area_um2,136855
malabo_roi_eco,die_area_um2,138479
malabo_roi_eco,excepted_endpoints,0
malabo_roi_eco,exceptions,4
malabo_roi_eco,hold_slack_ns,0.006961
malabo_roi_eco,period_ns,0.891
malabo_roi_eco,power_mw,92.1282
malabo_roi_eco,setup_slack_ns,0.047028
malabo_roi_eco,synth_cells,22761
malabo_roi_eco,timed_endpoints,48936
malabo_roi_eco,wire_length_um,1.15017e+06
malabo_roi_metal,bench_burst_cycles_per_crossing,27.12
malabo_roi_metal,bench_crossings,27
malabo_roi_metal,bench_cycles_per_crossing,28
malabo_roi_metal,bench_one_tile_cycles_per_crossing,28
malabo_roi_metal,bench_queue_burst_cycles_per_crossing,28
malabo_roi_metal,bench_roi_latency,11
malabo_roi_metal,bench_rois,690
malabo_roi_metal,bench_stall_edges,241
malabo_roi_metal,bench_stalls,198
malabo_roi_metal,bench_tile_burst_cycles_per_crossing,28
malabo_roi_metal,cell_area_um2,6182.04
malabo_roi_metal,core_area_um2,136855
malabo_roi_metal,die_area_um2,138479
malabo_roi_metal,excepted_endpoints,0
malabo_roi_metal,exceptions,4
malabo_roi_metal,hold_slack_ns,0.005674
malabo_roi_metal,period_ns,0.891
malabo_roi_metal,power_mw,93.6194
malabo_roi_metal,setup_slack_ns,0.032367
malabo_roi_metal,synth_cells,22708
malabo_roi_metal,timed_endpoints,49026
malabo_roi_metal,wire_length_um,1.17016e+06
roi_tile,bench_burst_cycles_per_crossing,27.12
roi_tile,bench_crossings,27
roi_tile,bench_cycles_per_crossing,28
roi_tile,bench_one_tile_cycles_per_crossing,28
roi_tile,bench_queue_burst_cycles_per_crossing,28
roi_tile,bench_roi_latency,11
roi_tile,bench_rois,690
roi_tile,bench_stall_edges,241
roi_tile,bench_stalls,198
roi_tile,bench_tile_burst_cycles_per_crossing,28
roi_tile,cell_area_um2,3887.44
roi_tile,core_area_um2,6086.51
roi_tile,die_area_um2,6435.73
roi_tile,excepted_endpoints,0
roi_tile,exceptions,4
roi_tile,hold_slack_ns,0.009851
roi_tile,period_ns,0.891
roi_tile,power_mw,1.58543
roi_tile,setup_slack_ns,0.036752
roi_tile,synth_cells,16177
roi_tile,timed_endpoints,25282
roi_tile,wire_length_um,119800
