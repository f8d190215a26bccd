name,figure,value
roi_tile,bench_cycles_per_crossing,28
roi_tile,bench_roi_latency,11
roi_tile,cell_area_um2,3237.31
roi_tile,core_area_um2,5064.04
roi_tile,die_area_um2,5382.24
roi_tile,excepted_endpoints,0
roi_tile,exceptions,4
roi_tile,hold_slack_ns,0.007548
roi_tile,period_ns,0.891
roi_tile,power_mw,1.66135
roi_tile,setup_slack_ns,0.009615
roi_tile,synth_cells,13901
roi_tile,timed_endpoints,20472
roi_tile,wire_length_um,92134.7
