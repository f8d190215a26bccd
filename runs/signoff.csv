name,figure,value
malabo_roi,bench_cycles_per_crossing,28
malabo_roi,bench_roi_latency,11
malabo_roi,cell_area_um2,6287.62
malabo_roi,core_area_um2,118131
malabo_roi,die_area_um2,119642
malabo_roi,excepted_endpoints,0
malabo_roi,exceptions,4
malabo_roi,hold_slack_ns,0.006096
malabo_roi,period_ns,0.891
malabo_roi,power_mw,131.502
malabo_roi,setup_slack_ns,0.015499
malabo_roi,synth_cells,20316
malabo_roi,timed_endpoints,47398
malabo_roi,wire_length_um,1.11055e+06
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
