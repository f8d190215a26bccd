.. ============================================================================
.. 009_tile_eight_slots.rst    Tile outline for eight outer slots
.. ============================================================================

===========================================
Run 009: tile outline for eight outer slots
===========================================

1 Run
=====

The tile netlist of run 008 (13,901 cells, 4,980 flops, RTL at commit
``43098b3``) was placed by ``make place-tile`` at the slow corner with the
layout constraints, then timed in the functional and shift modes. The first
placement sized the outline from the netlist, with the area that the scan
flops add and 8% for repair, at 58%. The outline was then fixed from the area
that this placement measured, as for run 002.

2 Outline
=========

After scan insertion and repair the cells and taps took 2,931.6 um2, 18%
more than the synthesized netlist, the share that run 002 found. The outline
of run 007 would hold them at 62.6%. At 58% they need 5,054 um2 of core, and
the width of 88.992 um at a height of 60.480 um brings the die of run 010 to
1.40:1.

The outline before and after the measurement is listed below.

.. table:: Tile outline

   ========================  ================  ================  ================
   Figure                    Run 007 (six)     Sized             Fixed
   ========================  ================  ================  ================
   Die (um)                  85.536 x 58.320   87.696 x 60.480   88.992 x 60.480
   Core (um2)                4,682             4,988             5,064
   Cells and taps (um2)      2,721.8           2,931.6           2,926.5
   Utilization               58.1%             58.8%             57.8%
   Func WNS / worst (ps)     0.0 / +28.2       -0.9              0.0 / +8.6
   ========================  ================  ================  ================

3 Placement
===========

The 618 pins lie on the south edge on M5, 2.9 tracks apart (545 pins and 3.3
tracks before), in the order of the data flow. The two chains hold 2,490
flops each. The tile has 14,549 cells without its 759 taps, 505 of them
repair buffers. The worst functional path is a multiply stage, as in run 007:

::

   queue.operand_delta_z[2]/QN (SDFHx1_ASAP7_75t_R)            72.3
   _19221_/Y (OR2x4_ASAP7_75t_R)                               238.2
   _23261_/SN (FAx1_ASAP7_75t_R)                               641.9
   back.g_layer[0].product_z.low_carry/D (SDFHx1_ASAP7_75t_R)  824.7
   library setup time                                          -30.7
   slack (MET)                                                   8.6

The shift mode has +5,925 ps. The picture is ``009_tile_placement.png``.
The flow's global route, at the kit's layer adjustment of 0.25, put one gcell
edge one track over the adjusted capacity, with free tracks left, and found
no part of the die above what detailed routing fills (73% at the tightest
spot):

::

   Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Congestion
   M2         104087     15071       14.48%        1 /  0 /  1
   M4         129766     39064       30.10%        0 /  0 /  0
   M6          84353     20350       24.12%        0 /  0 /  0
   Total      610701    148324       24.29%        1 /  0 /  1

4 Checks
========

The floorplan check passed all 13 items (utilization 57.8%). The placed
netlist was proved equal to the RTL (``make eq``, exit 0, mode settled with
``scan_en`` and ``test_mode`` at 0). The sign-off command's early run on the
placed DEF ended SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed and nothing failed.

5 Not checked
=============

Clocks are ideal, and hold, the clock tree, detailed routing and IR drop were
not run. The chains hold 2,490 flops each against about 1,700 in the plan,
because the tile has 4,980 flops.
