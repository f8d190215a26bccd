.. ============================================================================
.. 006_spine_regions.rst    Spine registers held at the centre and columns
.. ============================================================================

========================================
Run 006: spine registers in their places
========================================

1 Run
=====

The top of run 005 was placed again with regions of the spine's rows for
the registers whose places the plan fixes. The netlists and the tile's
views are those of run 005.

2 Cause
=======

In run 005 the placer put the broadcast register beside its source, the
inner register files, at x = 21.6 um in the west block, and the stall
register at x = 272.4 um, where the array's centre is at x = 212.5 um. The
four load-bus copies sat between x = 18.7 and 245.5 um, none under column 3,
and the output queue between x = 197 and 377 um. Timing met (+44.7 ps)
because the long wires were buffered and the tile's budgets are wide, but
the broadcast and stall paths were not those that the tile's budgets were
derived from.

3 Fix
=====

Regions now hold the broadcast and stall registers at the array's centre
and each load-bus copy under the column whose tiles it feeds. The grant
register of the merge joined the centre region last (section 4). A load-bus flop
finds its column by the tiles it drives, through at most three gates. The
placer keeps every other cell out of a region, so each region is only as
long as its flops need at 30% density: 5.1 um at the centre and 14 um under
each column.

The variants tried are listed below.

.. table:: Spine regions

   ==========================================  ======================  =========  ===========================
   Regions                                     Placed                  WNS (ps)   Routing estimate
   ==========================================  ======================  =========  ===========================
   None (run 005)                              broadcast at x = 21.6   0.0 (+44.7) 5% of die over, 142 tracks
   Whole column widths, queue at the east end  no legal placement                 DPL-0036, 66,607 sites short
   Column stages and queue at 45%              as planned              0.0 (+40.9) will not route: 14% over,
                                                                                  831% at x = 341 um
   Centre and load bus at 30%                  output queue mid-east   0.0 (+30.3) 3% over, 622 tracks
   Same, output register at the east end       as planned              -30.7      2% over, 495 tracks
   Centre with the grant register (section 4)  output queue mid-east   0.0 (+40.6) 2% over, 571 tracks
   ==========================================  ======================  =========  ===========================

The second line failed because the placer keeps other cells out of a region,
so regions as wide as the columns left the top's logic too few sites. In the
third, the merge's column stages and the output queue packed at the east end
crowded its wiring past routing. In the last, the output register alone at
the east end split it from the queue's spare entries, which stayed in the
middle, and the path from ``roi_ready`` through the queue's select lost
61 ps. The fourth variant is kept, with the grant register added to its
centre region. The first five lines were placed with the tile view of run
005; the last with the view of the tile's new constraints.

4 Grant register
================

The tile's constraints then gave the grant loop 144 ps inside the tile
instead of 99 ps, and the tile's arc from ``roi_pop`` to ``roi_valid`` grew
from 82 to 115 ps. Placed again with the new tile view, the top missed by
35.5 ps on the loop from the grant register through ``u_tile_12``, in the
array's north-west corner, and back, with the grant register left to the
placer. The grant register loops through every
tile, so it now joins the broadcast and stall registers in the centre
region, where its farthest tile is as far as the broadcast's.

.. table:: Grant register

   ===================================  =========  ==========================
   Grant register                       WNS (ps)   Worst path
   ===================================  =========  ==========================
   Free                                 -35.5      grant loop via u_tile_12
   In the centre region, x = 210.4 um   0.0 (+40.6) u_tile_0 roi_valid to grant
   ===================================  =========  ==========================

5 Placement
===========

The broadcast, stall and grant registers now lie within 1.8 um of the
array's centre, the load-bus copies under their columns, and the merge's
column stages follow their tiles (mean x of 133, 191, 260 and 352 um). The
output queue and the ROI output register sit between x = 190 and 337 um,
about 60 um west of the ROI pins at best. The worst functional path runs from
the FIFO of ``u_tile_0`` through ``roi_valid`` into the grant register,
+40.6 ps. The routing estimate puts 2% of the die over the easy capacity,
with 571 tracks beyond 115%. The check reads 51.1% and passes all 20 items.
The picture is ``006_top_placement.png``.

6 Not checked
=============

The plan's place for the final merge stage and the ROI output register,
the east end, is not met; the cost measured above is 61 ps on ``roi_ready``.
Clocks are ideal. Routing was estimated, not run.
