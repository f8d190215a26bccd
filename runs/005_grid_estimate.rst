.. ============================================================================
.. 005_grid_estimate.rst    Static drop of both grids, estimated at placement
.. ============================================================================

=====================================
Run 005: grid drop estimate at placement
=====================================

1 Run
=====

The placed databases of both levels were given to the router's static drop
analysis at the slow corner (0.63 V), as a check of the grids before the
clock tree and routing. The tile's cells draw their Liberty power at the
default activity, 5.78 mW, and the tile is fed along its M6 straps, one
source every 2 um, as its parent feeds it. At the top each tile draws
7.5 mW and each register file its power from the specification, about
137 mW in all, fed at 16 um bump pads 50 um apart on each rail: VDD pads
centred at (12.5 + 50i, 12.5 + 50j) um and VSS pads 25 um further in both
directions. These pad places are the ones assumed here, not a package
drawing. The script stayed in a scratch folder.

2 Faults and fixes
==================

The tile's VDD read 1.07% against its 0.5% share. The worst cells sat in the
south-east corner of the core, where the M5 pattern, started at the core's
corner with a 5.4 um pitch, left 4.8 um of bare rails before the core's east
edge; the worst of them is the back part's clock gate, whose output still
drives its registers' clock pins without a tree. The strap patterns are now
centred on the core, and the tile's M5 pitch is 2.7 um. Centring alone moved
the fault to VSS (0.92%), and the shorter pitch took both under the share.

Centring the top's patterns moved its M8 and M9 straps against the assumed
pads and raised the drop at the register files, at the die's west edge, to
1.80%. The register files now get M5 straps of their own at a 1.62 um pitch,
joined to their M4 pins and to the M6 straps.

The drop of each grid is listed below.

.. table:: Static drop at placement, percent of 0.63 V

   ==========================================  ========  ========  ========  ========
   Grid                                        Tile VDD  Tile VSS  Top VDD   Top VSS
   ==========================================  ========  ========  ========  ========
   Patterns from the core's corner (002, 003)  1.07      0.43      0.97      1.39
   Centred, tile M5 at 5.4 um                  0.50      0.92      not run   not run
   Centred, tile M5 at 2.7 um                  0.54      0.30      1.80      1.70
   Register files with their own M5 straps     0.54      0.30      1.33      1.39
   ==========================================  ========  ========  ========  ========

The remaining worst point of the tile is still the back clock gate, whose
drop will fall once its registers hang on a clock tree. The top's worst
point is the inner register file in the south-west corner.

3 Figures for the sign-off configuration
========================================

The top's M9 straps are 1.6 um wide on a 10.08 um pitch, VDD at x = 11.476 +
10.08k um and VSS at x = 6.436 + 10.08k um, running the die's full height;
the M8 straps cross them on the same pitch. The tile's supply pins are its
M6 straps, 0.288 um wide on a 5.4 um pitch.

4 Not checked
=============

These are estimates: no workload activity, no clock tree, and tile power
taken as a figure. The sign-off drop check, with the workload's power and
the configuration's feed points, was not run. Timing after the change: the
tile's worst functional slack is +0.6 ps and the top's +44.7 ps at
placement.
