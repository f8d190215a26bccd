.. ============================================================================
.. 010_top_eight_slots.rst    Top of eight outer slots, spine wiring
.. ============================================================================

=================================================
Run 010: top of eight outer slots and its spine
=================================================

1 Run
=====

The top netlist of run 008 (20,343 cells, five 128x64 and six 32x46 register
files, the tile as a black box) was placed by ``make place-top`` with the
tile's LEF and slow-corner view of run 009, then timed in the functional and
shift modes. The first placement ran on the flow of run 007, with the die
derived from the new tile. The variants of section 4 were placed from the
same netlists in a scratch folder, each with one change of settings or
scripts, and routed globally on their saved databases at the kit's layer
adjustment of 0.25.

2 Cause
=======

The first placement held its timing (+31.5 ps) but not its wiring. The
router's forecast after placement said that the design would not route: a
first detailed routing would leave 30,675 violations, 4% of the die asked for
more than detailed routing fills, and 7,315 tracks lay beyond 115%, the worst
at (163.0, 125.4) um.

Its global route overflowed in single columns of gcells across the whole
spine, at x = 163 and 257 um, the west edges of the load-bus regions of
columns 1 and 2. Two causes met there. The timed global placement kept the
buffers of its repair passes, 1,504 um2 (+39.5%), which split the load-bus
nets into branches by column. The branches pulled the copies west towards
their buffers, so the copies piled against the west edge of their regions
(249 of 1,188 flops within 1 um of it), and 1,118 buffers stood in a wall
beside them between x = 150 and 165 um, with 221 D pins of the copies on
their outputs. The region was also centred on the
tile while the ``ld_*`` pins that it drives lie between 8.5 and 50 um from
the tile's west edge, so most outputs left the region westward too. The
top region read 54.4% against 52%.

3 Fix
=====

Four changes were kept. The timed placement now leaves the netlist alone
(``-keep_resize_below_overflow 0``) and the repair after it buffers the nets
where the cells stand. Each load-bus region is centred on the mean x of the
``ld_*`` pins of its column's tiles. The spine has 78 rows instead of 72, and
the west block gives up the area, 25.056 um wide instead of 27.216, so that
the top region stays at 52% while the cells are fewer without the kept
buffers.

4 Variants
==========

The variants are listed below in the order in which they were placed. The
overflow is the global route's, in tracks over the adjusted capacity, with
the share of the die that the router finds above what detailed routing
fills and its tightest spot.

.. table:: Top variants

   ========================================  =======  =========  ==============  =====================  ========
   Variant                                   Region   Overflow   Above 100%,     Output register x      Worst
                                                                 tightest        (um)                   (ps)
   ========================================  =======  =========  ==============  =====================  ========
   First, flow of run 007, 72 spine rows     54.4%    23,028     9.8%, 149%      199 to 338             +31.5
   78 spine rows                             51.3%    5,685      0.8%, 134%      240 to 341             +41.9
   Regions on the pins, output region (a)    53.6%    29,293     6.3%, 221%      382 to 397             +14.0
   Same, placer keeps no buffers             50.1%    10,941     1.9%, 159%      383 to 397             +47.2
   Same, no output region                    49.6%    737        0.1%, 109%      272 to 370             +36.2
   Output region (a) at 60%                  50.4%    2,775      0.7%, 146%      396 to 407             +52.3
   Output region (b) at 60%                  49.4%    595        0.3%, 110%      402 to 409             -134.9
   Output region (c) at 60%                  49.7%    1,137      0.3%, 109%      399 to 409             +34.6
   Same, 72 spine rows                       51.7%    3,863      0.9%, 133%      398 to 408             +28.5
   Same, 78 rows, regions on the tiles       52.0%    2,211      0.6%, 121%      397 to 406             +34.8
   Same, regions on the pins, 25 um west     51.9%    765        0.3%, 108%      397 to 407             +44.3
   ========================================  =======  =========  ==============  =====================  ========

The output region holds the output register with the gates before its D
pins that feed nothing else, (a) three levels of them at 30%, (b) one level,
(c) two levels. With three levels it took the spare entries' select too, so
768 wires of the spare entries ran into the region's west edge. With one
level the error flags were drawn east beside the ROI pins, and the path from
``rst_n`` at the south-west corner to ``errors.stat_err[3]`` missed by 135 ps.
Two levels keep ``roi_ready`` and the select of the output register inside
the region. The last line is the kept flow. Its own global route, after
repair in the same session, reads 931 tracks and 0.4%.

5 Output register
=================

The plan places the final merge stage and the ROI output register at the east
end, next to the ROI pins. Left to the placer (the variant without an output
region), the output register lay 41 to 138 um west of the core's east edge.
Synthesis does not keep the chain of the column stages: each ROI bit is one
four-input gate at the queue's input, fed by the register of every column
stage.

::

   _23495_ AND4x1  A g_column[3].merge.column_data[7]/QN
                   B g_column[2].merge.column_data[7]/QN
                   C g_column[0].merge.column_data[7]/QN
                   D g_column[1].merge.column_data[7]/QN

These gates are drawn towards the middle of the four stages, and the spare
entries behind them and the output register follow. The output register and
the two levels of its select now have a region at the east end, which holds
it within 11 um of the core's east edge, and the floorplan check holds it
there. The path from ``roi_ready`` has +46.7 ps.

The merge gates lie between x = 213 and 326 um, so several ROI words,
not one, cross the spine between the column stages and the queue, and the
stages spread from x = 87 to 383 um. The chain holds only if synthesis keeps
the OR of each ``merge_column`` at its column, which is left to synthesis.

6 Placement
===========

The figures of the placed top are listed below.

.. table:: Placement of the top

   ==========================  =============================================
   Figure                      Value
   ==========================  =============================================
   Die (um)                    409.536 x 292.140, aspect 1.40
   West block (um)             25.056 wide, full height
   Spine (um)                  y = 135.540 to 156.600 (78 rows), channels
                               8.1 on each side
   Tile channels (um)          5.184 between columns, 5.4 between rows
   Cells, without taps         31,807, with 2,748 taps 5,713 um2
   Region utilization          51.9%
   Func WNS / worst (ps)       0.0 / +44.3
   Shift worst (ps)            +7,524.8
   Global route                931 tracks over the adjusted capacity,
                               all within the tracks; 0.4% of the die
                               above 100%, tightest 110%
   ==========================  =============================================

The run table's overflow column holds the global route's share of the die
above what detailed routing fills. Runs 003 to 007 entered the forecast's
share there instead, which read 4% on the first placement of this run, where
the global route read 9.8%.

The worst functional paths are ports on the east edge:

::

   errors.stat_err[0]/QN (SDFHx2_ASAP7_75t_R)        127.4
   load_slew83883/Y (BUFx3_ASAP7_75t_L)              302.4
   stat_err[0] (out)                                 374.7
   output external delay                            -445.0
   slack (MET)                                        44.3

   roi_ready (in)                                    459.9
   load_slew89833/Y (BUFx6f_ASAP7_75t_L)             598.4
   roi_output.roi_data[116]/D (SDFHx1_ASAP7_75t_R)   783.9
   slack (MET)                                        46.7

7 Checks
========

The floorplan check passed all 22 items, among them the new one on the
output register (258 flops within 10.6 um of the core's east edge), which
failed on the placement without the output region (138.2 um). The sign-off
command's early run on the placed DEF ended SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed and nothing failed. The
picture is ``010_top_placement.png``.

8 Not checked
=============

Clocks are ideal, so the later clock of the top's registers that exchange
data with tiles, and hold, are not in these figures. The tile's view comes
from its placement without a clock tree, and the register files carry their
typical-only view, so the figures are estimates. Detailed routing was not
run, and the placed top has no equivalence proof. The top has 31,807 cells
against its locked figure of 28,000, within the 1.5 times that the size
check allows.
