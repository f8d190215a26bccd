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
018,roi_tile,synthesis,RTL at 164912f,15.0,,,,,2952.3,16177,,018_tile_match_queue.rst
018,roi_tile,placement of the frozen RTL,synthesis of the RTL at e5eb6bd,29.0,0.0,,0.0,,4459.1,20229,58.0,018_tile_match_queue.rst
018,roi_tile,placement at 108.000 x 74.520 um,synthesis of run 018,33.6,0.0,,0.0,,3530.6,17152,46.1,018_tile_match_queue.rst
018,roi_tile,placement at 96.336 x 66.960 um,synthesis of run 018,9.9,0.0,,0.0,,3522.7,17187,57.7,018_tile_match_queue.rst
018,roi_tile,placement,synthesis of run 018,28.7,0.0,,0.0,,3518.7,17163,57.8,018_tile_match_queue.rst
018,roi_tile,route with slack and electrical in sign-off,synthesis of run 018,35.1,0.0,9.6,0.0,0,3911.0,21620,57.8,018_tile_match_queue.rst
021,roi_tile,hand-off views,routed build of 7b7e5b1,17.0,0.0,8.5,,0,,,,021_handoff_views.rst
021,malabo_roi,hand-off views,routed build of 7b7e5b1,0.7,0.0,12.3,,0,,,,021_handoff_views.rst
023,roi_tile,testbench and mutants,RTL at bfb557c with the testbench of 3a4510d,,,,,,,,,023_mutants.rst
023,malabo_roi,testbench and mutants,RTL at bfb557c with the testbench of 3a4510d,,,,,,,,,023_mutants.rst
025,malabo_roi,drc and lvs with the register files written empty,routed build of 7b7e5b1,,,,,0,,,,025_top_drc_black_box.rst
026,malabo_roi,global route with a spine of 96 rows,synthesis of 7764a1e,0.0,0.0,12.2,,,,,51.7,026_top_replan.rst
024,roi_tile,testbench and mutants,RTL at 164912f with the cases of acbd1ee,,,,,,,,,024_tile_mutants.rst
024,malabo_roi,testbench and mutants,RTL at 164912f with the cases of acbd1ee,,,,,,,,,024_tile_mutants.rst
022,malabo_roi,route after the ECO,RTL at bfb557c,8.7,0.0,12.6,0.6,0,,37237,53.1,022_top_hold_buffers.rst
022,malabo_roi,sign-off timing,RTL at bfb557c,26.0,0.0,11.9,,,,37237,53.1,022_top_hold_buffers.rst
022,malabo_roi,flat timing of both levels,final netlists of run 022,27.8,,8.5,,,,,,022_top_hold_buffers.rst
020,malabo_roi,route after the ECO with 24 um of east rows,RTL at bfb557c,9.9,0.0,12.0,0.3,0,,44702,51.6,020_top_east_end.rst
020,malabo_roi,route after the ECO,RTL at bfb557c,16.1,0.0,13.3,0.3,0,,44296,51.2,020_top_east_end.rst
020,malabo_roi,sign-off checks of timing and layout,RTL at bfb557c,30.8,0.0,12.4,,180,6999.5,44296,51.2,020_top_east_end.rst
020,malabo_roi,flat timing of both levels,final netlists of run 020,20.6,,8.5,,,,,,020_top_east_end.rst
027,roi_tile,sign-off,RTL at 8c56c16,35.1,0.0,9.6,,0,3887.3,21620,57.8,027_closure.rst
027,malabo_roi,sign-off,RTL at 8c56c16,64.6,0.0,0.6,,0,6388.2,38207,50.3,027_closure.rst
027,malabo_roi,flat timing of both levels,final netlists of run 027,26.2,,6.3,,,,,,027_closure.rst
019,malabo_roi,synthesis,RTL at 8db0ba0,,,,,,5798.4,22711,,019_top_power.rst
019,malabo_roi,placement,synthesis of run 019,0.0,0.0,,0.3,,,,53.2,019_top_power.rst
019,malabo_roi,route with the second M5 pattern (slack before the ECO and violations after it),synthesis of run 019,-73.9,,5.7,0.7,5931,,,,019_top_power.rst
019,malabo_roi,route after the ECO,synthesis of run 019,3.8,0.0,13.5,0.6,0,,46398,53.2,019_top_power.rst
019,malabo_roi,sign-off slack and ir checks,synthesis of run 019,9.3,0.0,12.8,,,,46398,53.2,019_top_power.rst
019,malabo_roi,flat timing of both levels,final netlists of run 019,10.2,,8.5,,,,,,019_top_power.rst
028,roi_tile,sign-off of a clean clone,RTL at 8c56c16,35.1,0.0,9.6,,0,3887.3,21620,57.8,028_release.rst
028,malabo_roi,sign-off of a clean clone,RTL at 8c56c16,64.6,0.0,0.6,,0,6388.2,38207,50.3,028_release.rst
028,malabo_roi,flat timing of both levels,final netlists of run 028,26.2,,6.3,,,,,,028_release.rst
029,malabo_roi,route after the ECO (flow's own extraction),RTL at 8c56c16,48.7,0.0,7.5,,0,,,,029_top_clock_tree.rst
029,roi_tile,sign-off of the tile with the flow's new references,RTL at 8c56c16,29.1,0.0,10.0,,0,3871.9,21386,,029_top_clock_tree.rst
029,malabo_roi,sign-off slack clocks power and ir checks,RTL at 8c56c16,58.0,0.0,7.0,,,6118.9,36078,,029_top_clock_tree.rst
031,roi_tile,sign-off of a clean clone,RTL at 8c56c16,29.1,0.0,10.0,,0,3871.9,21386,57.8,031_release.rst
031,malabo_roi,sign-off of a clean clone,RTL at 8c56c16,58.0,0.0,7.0,,0,6118.9,36078,50.4,031_release.rst
031,malabo_roi,flat timing of both levels,final netlists of run 031,20.5,,-1.3,,,,,,031_release.rst
032,roi_tile,sign-off of a clean clone,RTL at 8c56c16,29.1,0.0,10.0,,0,3871.9,21386,57.8,032_release.rst
032,malabo_roi,sign-off of a clean clone,RTL at 8c56c16,58.0,0.0,7.0,,0,6118.9,36078,50.4,032_release.rst
032,malabo_roi_eco,sign-off of a clean clone,RTL at 8c56c16 with eco/z_edge_rtl.patch,47.0,0.0,7.0,,0,6123.2,36126,,032_release.rst
032,malabo_roi_eco,flat timing of both levels,final netlists of run 032,19.5,,7.5,,,,,,032_release.rst
033,roi_tile,sign-off of a clean clone,RTL at cd2ed70,36.8,0.0,9.9,,0,3887.4,21512,58.5,033_release.rst
033,malabo_roi,sign-off of a clean clone,RTL at cd2ed70,32.7,0.0,5.7,,0,6182.0,36581,51.2,033_release.rst
033,malabo_roi_metal,sign-off of the change routed on M2 to M7 (port skew 44.67 ps over its limit),RTL at cd2ed70 with eco/orbit_flags_rtl.patch,32.4,0.0,5.7,,0,6182.0,36581,,033_release.rst
033,malabo_roi_metal,sign-off of a clean clone (change routed on M2 and M3),RTL at cd2ed70 with eco/orbit_flags_rtl.patch,32.7,0.0,5.7,,0,6182.0,36581,,033_release.rst
033,malabo_roi,flat timing of both levels,final netlists of run 033,20.8,,6.8,,,,,,033_release.rst
033,malabo_roi_metal,flat timing of both levels,final netlists of run 033,20.8,,6.8,,,,,,033_release.rst
034,malabo_roi,sign-off of a trial: intake advance 30 ps,RTL at dcc22e7,54.5,0.0,5.3,,,,,,034_release.rst
034,malabo_roi,sign-off of a trial: intake advance 36 ps,RTL at dcc22e7,31.1,0.0,6.3,,,,,,034_release.rst
034,malabo_roi,sign-off of a trial: intake advance 40 ps,RTL at dcc22e7,33.7,0.0,6.7,,,,,,034_release.rst
034,malabo_roi,sign-off of a trial: late leaves moved with their parents kept,RTL at dcc22e7,32.4,0.0,3.5,,,,,,034_release.rst
034,roi_tile,sign-off of a clean clone,RTL at dcc22e7,36.8,0.0,9.9,,0,3887.4,21512,58.5,034_release.rst
034,malabo_roi,sign-off of a clean clone,RTL at dcc22e7,32.5,0.0,1.1,,0,6259.9,36774,50.6,034_release.rst
034,malabo_roi,flat timing of both levels,final netlists of run 034,28.4,,6.1,,,,,,034_release.rst
035,roi_tile,sign-off of a clean clone,RTL at dcc22e7,36.8,0.0,9.9,,0,3887.4,21512,58.5,035_release.rst
035,malabo_roi,sign-off of a clean clone,RTL at dcc22e7,32.5,0.0,1.1,,0,6259.9,36774,50.6,035_release.rst
036,roi_tile,release 1.4 timed in func30,RTL at dcc22e7,-23.2,-213.1,,,,,,,036_release.rst
036,malabo_roi,release 1.4 timed in func30,RTL at dcc22e7,-27.5,-44.1,,,,,,,036_release.rst
036,roi_tile,sign-off of a clean clone,RTL at 39e0fd3,22.4,0.0,9.4,,0,3934.1,21954,58.8,036_release.rst
036,malabo_roi,sign-off of a clean clone,RTL at 39e0fd3,12.9,0.0,7.4,,0,6443.6,37295,50.7,036_release.rst
036,malabo_roi,flat timing of both levels in func30,final netlists of run 036,15.7,,10.1,,,,,,036_release.rst
037,roi_tile,development build of the repaired RTL,RTL at 49882f7,26.1,0.0,9.5,,,4056.1,,59.3,037_release.rst
037,malabo_roi,development build of the repaired RTL,RTL at 49882f7,25.6,0.0,6.5,,,6431.8,,50.9,037_release.rst
037,roi_tile,sign-off of a clean clone,RTL at 49882f7,22.7,0.0,8.8,,0,4061.4,22804,59.3,037_release.rst
037,malabo_roi,sign-off of a clean clone,RTL at 49882f7,1.4,0.0,7.1,,0,6237.5,36256,50.9,037_release.rst
037,malabo_roi,flat timing of both levels in func30,final netlists of run 037,3.1,,9.5,,,,,,037_release.rst
