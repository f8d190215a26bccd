.. ============================================================================
.. 007_build_netlists.rst    Both levels placed from the build's synthesis
.. ============================================================================

==========================================
Run 007: placement of the build's netlists
==========================================

1 Run
=====

The Makefile's own synthesis of the RTL at commit ``b0a13e9`` (tile 12,944
cells, top 18,984 cells with the tile as a black box) was placed with
``make place-tile place-top`` on the flow of runs 002 to 006, and the tile's
views were now written at all three corners, each in a session of its own.
The floorplan check ran on both levels, and the sign-off command's early run
(``make early-tile early-top``) on both placed DEFs.

2 Results
=========

The figures of both levels are listed below.

.. table:: Placement of the build's netlists

   ==========================  ==================  ===================
   Figure                      Tile                Top
   ==========================  ==================  ===================
   Outline (um)                85.536 x 58.320     397.872 x 281.880
   Cells, without taps         13,580              32,280
   Cell area (um2)             2,721.8             5,490.4
   Utilization                 58.1%               50.2% (region)
   Func WNS / worst (ps)       0.0 / +28.2         0.0 / +20.1
   Shift worst (ps)            +5,915.7            +7,532.9
   Routing estimate            0% over capacity    3% over, 697 tracks
   Floorplan check             13 of 13            20 of 20
   Early sign-off run          PARTIAL, 5 passed   PARTIAL, 5 passed
   ==========================  ==================  ===================

The tile's worst path is a multiply stage, from ``queue.operand_delta_z[3]``
to ``back.g_layer[2].product_z.low_carry``, with 806 ps of arrival against
834 ps. The top's worst path is the grant loop through the farthest tile:

::

   arbiter.grant[15]/QN (SDFHx1_ASAP7_75t_R)       71.6
   rebuffer13909/Y (BUFx12f_ASAP7_75t_L)          256.4
   u_tile_15/roi_valid (roi_tile)                 382.9
   load_slew17420/Y (BUFx4f_ASAP7_75t_L)          552.3
   arbiter.last[3]/D (SDFHx1_ASAP7_75t_R)         813.5
   library setup time                             -30.4
   slack (MET)                                     20.1

The early runs passed the lock, tap, constraint, exception and SDC checks
of both levels. The top's first early run failed because only the slow view
of the tile existed, while the top's sign-off configuration names a view for
each corner; the tile's typical and fast views are now written too. The
pictures are ``007_tile_placement.png`` and ``007_top_placement.png``.

3 Not checked
=============

Clocks are ideal at placement, so the later clock of the top's registers
that exchange data with tiles, and hold, are not in these figures. The
tile's views come from its placement without a clock tree. Routing was
estimated, not run. The top's utilization is 1.8 points under 52%, within
the check's band.
