.. ============================================================================
.. 002_tile_first_placement.rst    Tile outline from its first placement
.. ============================================================================

==========================================
Run 002: tile outline from first placement
==========================================

1 Run
=====

The tile netlist was synthesized with the project's synthesis script from the
RTL at commit ``cbe529b`` (12,905 cells, 2,297.6 um2, 4,598 flops) and placed
with the layout flow through timed placement, at the slow corner with the
layout constraints (``roi_tile_flow.sdc``) and then timed in the functional
and shift modes. The first pass sized the tile from the netlist, with the area
that the scan flops add and 8% for repair, at 58%, which gave 84.672 x
58.320 um.

2 Outline
=========

After scan insertion (every DFFHQN swapped to SDFH), stitching and repair,
the cells and taps took 2,718.8 um2, 18% more than the synthesized netlist.
The plan's estimate of 11 to 13% for scan alone holds, since a third of the
tile's cells are flops here. The outline was fixed from this figure at 58%.
Among the outlines of that area, the width of 85.536 um brings the die to
1.41:1 with the top's west block and spine of run 003.

The outline before and after the measurement is listed below.

.. table:: Tile outline

   ====================  ==============  ==============
   Figure                Sized           Fixed
   ====================  ==============  ==============
   Die (um)              84.672 x 58.320 85.536 x 58.320
   Core (um2)            4,631           4,682
   Utilization           58.7%           58.1%
   Func WNS (ps)         -7.4            0.0 (+0.5)
   ====================  ==============  ==============

3 Placement
===========

With the fixed outline the worst functional path runs from ``rst_n`` (610 ps
budget) through its buffer tree to the synchronous reset of a configuration
register, with 0.5 ps of slack. The next endpoints have 1 to 3 ps. The shift mode has 5.9 ns of slack. The estimate of routing
demand reached 76% of the easy capacity at its worst place, and no place
exceeded 100%.

::

   rst_n (in)                                   621.9
   rebuffer872/Y (INVx4_ASAP7_75t_L)            658.6
   ...
   config_registers.coefficient_z[20]/D         831.6
   library setup time                           -31.8
   slack (MET)                                    0.5

The floorplan check passed all 13 items: utilization 58.1%, 545 pins on the
south edge on M5 in the order of the data flow, two chains of 2,299 flops
each, and the scan enable reaching every scan flop through its buffer tree.

The placed design is drawn in ``002_tile_placement.png``, made from the placed DEF by the
flow's picture script (``make layout-pictures``).

4 Not checked
=============

Hold, clock tree, routing and IR drop were not run. The netlist came from a
synthesis run in the layout's scratch folder with the project's script,
before the synthesis output of the build existed. The chains hold 2,299
flops each, against about 1,700 in the plan, because the tile has 4,598
flops where the plan expected about 3,500.
