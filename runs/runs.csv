run,level,stage,netlist,wns_ps,tns_ps,hold_ps,overflow_pct,drc,area_um2,cells,utilization_pct,record
001,roi_tile,synthesis,RTL at b0a13e9,-0.1,,,,,2303.6,12944,,001_first_synthesis.rst
001,malabo_roi,synthesis,RTL at b0a13e9,1.0,,,,,5054.4,18984,,001_first_synthesis.rst
002,roi_tile,placement,synthesis at cbe529b,0.0,0.0,,0.0,,2718.8,13569,58.1,002_tile_first_placement.rst
003,malabo_roi,placement,synthesis at cbe529b,0.0,0.0,,5.0,,5703.5,34924,51.6,003_top_first_placement.rst
005,roi_tile,placement,synthesis at cbe529b,0.0,0.0,,0.0,,2718.8,13569,58.1,005_grid_estimate.rst
005,malabo_roi,placement,synthesis at cbe529b,0.0,0.0,,5.0,,5697.9,34760,51.6,005_grid_estimate.rst
006,malabo_roi,placement,synthesis at cbe529b,0.0,0.0,,2.0,,5620.8,34266,51.1,006_spine_regions.rst
007,roi_tile,placement,synthesis of the build at b0a13e9,0.0,0.0,,0.0,,2721.8,13580,58.1,007_build_netlists.rst
007,malabo_roi,placement,synthesis of the build at b0a13e9,0.0,0.0,,3.0,,5490.4,32280,50.2,007_build_netlists.rst
008,roi_tile,synthesis,RTL at 43098b3,11.0,,,,,2477.3,13901,,008_eight_slot_synthesis.rst
008,malabo_roi,synthesis,RTL at 43098b3,8.0,,,,,5560.7,20343,,008_eight_slot_synthesis.rst
009,roi_tile,placement,synthesis of run 008,0.0,0.0,,0.0,,2926.5,14549,57.8,009_tile_eight_slots.rst
010,malabo_roi,placement,synthesis of run 008,0.0,0.0,,0.4,,5713.4,31807,51.9,010_top_eight_slots.rst
011,roi_tile,route,synthesis of run 008,0.0,0.0,9.8,0.0,0,3189.2,17784,63.4,011_tile_route.rst
011,roi_tile,route with port buffers,synthesis of run 008,0.0,0.0,7.5,0.0,0,3237.3,18357,64.4,011_tile_route.rst
012,malabo_roi,route,synthesis of run 008,0.0,0.0,9.1,0.7,84,6288.8,37460,80.0,012_top_route.rst
012,malabo_roi,route with memory clock buffers,synthesis of run 008,0.0,0.0,6.1,0.7,84,6287.6,38505,80.0,012_top_route.rst
013,malabo_roi,flat timing of both levels,routed netlists of runs 011 and 012,10.6,,8.0,,,,,,013_own_checks.rst
014,malabo_roi,placement,trial netlist of the 16-entry queue,0.0,0.0,,0.3,,5418.5,30379,51.4,014_top_queue16.rst
014,malabo_roi,route,trial netlist of the 16-entry queue,-102.9,-2293.5,8.4,0.4,0,6416.1,,,014_top_queue16.rst
015,malabo_roi,flat timing of both levels,routed netlists of runs 011 and 012 (final),13.6,,6.2,,,,,,015_flat_final.rst
016,malabo_roi,route with the trial grid,flow of c225dcf,-25.4,,12.6,,0,,,,016_top_grid.rst
017,roi_tile,sign-off,RTL at bfb557c,38.5,0.0,6.7,,0,4927.3,26266,58.2,017_top_closure.rst
017,malabo_roi,route after the ECO,RTL at bfb557c,0.7,0.0,12.3,0.5,0,,42501,53.1,017_top_closure.rst
017,malabo_roi,sign-off,RTL at bfb557c,22.5,0.0,11.0,,134,6905.6,42501,53.1,017_top_closure.rst
017,malabo_roi,flat timing of both levels,final netlists of run 017,28.7,,8.5,,,,,,017_top_closure.rst
020,malabo_roi,route after the ECO with 24 um of east rows,RTL at bfb557c,9.9,0.0,12.0,0.3,0,,44702,51.6,020_top_east_end.rst
020,malabo_roi,route after the ECO,RTL at bfb557c,16.1,0.0,13.3,0.3,0,,44296,51.2,020_top_east_end.rst
020,malabo_roi,sign-off checks of timing and layout,RTL at bfb557c,30.8,0.0,12.4,,180,6999.5,44296,51.2,020_top_east_end.rst
020,malabo_roi,flat timing of both levels,final netlists of run 020,20.6,,8.5,,,,,,020_top_east_end.rst
