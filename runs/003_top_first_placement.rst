.. ============================================================================
.. 003_top_first_placement.rst    Top region, scan ends and repair at placement
.. ============================================================================

================================================
Run 003: top region and scan ends from placement
================================================

1 Run
=====

The top netlist was synthesized with the project's synthesis script from the
RTL at commit ``cbe529b``, with ``roi_tile`` as a black box and the register
files from their Liberty (19,481 cells). It was placed with the tile's LEF and
slow-corner timing view from run 002, with the layout constraints
(``malabo_roi_flow.sdc``), and then timed in the functional and shift modes.
Three faults of the first placements, made on the same flow from the RTL at
``2cf839d`` and ``856690a``, were mended before this run.

2 Faults and fixes
==================

Scan ports in the functional mode. The locked limits give ``scan_in`` and
``scan_out`` 355 ps in the functional mode, at the south edge beside the west
block, while chain k first ran from ``scan_in[k]`` straight to the top flops
near tile k/2 and left that tile's ``scan_out`` straight for the port. The
farthest tile lies almost 600 um from the scan pins, and the path from
``u_tile_15/scan_out[0]`` to ``scan_out[30]`` took 912 ps against 509 ps.
Each chain now starts with a head flop beside its ``scan_in`` pin, passes an
entry flop beside the tile's scan input, leaves the tile into an exit flop
beside its scan output, runs through the other top flops near the tile, and
ends on a tail flop beside its ``scan_out`` pin. Every scan path then spans
one flop-to-flop hop or a short port path.

Top region. The first placement put the top's cells into a west block of
24.2 um and a spine of 36 rows (9.7 um), and the check read 75.9% against
52%. The top's cells and the register files took 7,330 um2, which needs
14,100 um2 of rows and macros. The west block was widened to 27.2 um and the
spine to 72 rows (19.4 um), which keeps the die near 1.4:1. The spine's rows
take most of the growth, since its band also has to carry the 600 wires of
its cut.

Long wires. The paths that remained crossed the tile array twice or ran the
length of the spine: the grant loop through a tile's ``roi_pop`` to
``roi_valid`` and back into the arbiter, the merge chain to the output queue,
and ``stat_err`` from the west block to the east edge. Their wires carried
the small buffers of the length repair (``load_slew`` BUFx2). Setup repair
was added to the top's placement stage after the design repair.

The worst functional slack of each group before and after these fixes is
listed below. The first column comes from the first two placements (the scan
ports from the first, the others from the second, after the scan fix).

.. table:: Functional slack at placement

   ============================  ===============  ===================
   Endpoints                     Before (ps)      Run 003 (ps)
   ============================  ===============  ===================
   ``scan_out[*]``               -402.6           over +180
   ``u_tile_*/scan_in[*]``       -237.9           over +180
   ``arbiter.grant``, ``last``   -219.0, -186.9   +22.0
   ``roi_output.roi_data``       -121.4           +65.1
   ``stat_err``                  -94.9            +156.0
   WNS, TNS                      -402.6, -10,827  0.0, 0.0
   ============================  ===============  ===================

3 Placement
===========

The die is 397.9 x 281.9 um (1.41:1) with the tile of run 002. The top's cells
and taps take 5,703.5 um2 and the check reads 51.6% over the west block, the
spine and the register files. Repair added 13,895 buffers, most of them on
the long wires from the west block into the spine and from the spine to the
tiles' pins. The worst path is now the grant loop:

::

   arbiter.grant[12]/QN (SDFHx4_ASAP7_75t_R)     96.9
   u_tile_12/roi_valid (roi_tile)                299.9
   load_slew20829/Y (BUFx6f_ASAP7_75t_L)         580.7
   arbiter.last[4]/D (SDFHx1_ASAP7_75t_R)        801.7
   slack (MET)                                    22.0

The estimate of routing demand puts 5% of the die above the easy capacity,
with the tightest place at the west end of the spine (116%), and 153 tracks
beyond 115% in all. The floorplan check passed all 19 items.

The placed design is drawn in ``003_top_placement.png``, made from the placed DEF by the
flow's picture script (``make layout-pictures``).

4 Not checked
=============

Clocks are ideal, so the later clock of the top's registers that exchange
data with tiles is not in these figures. The tile's view comes from its
placement without a clock tree. Hold, routing and IR drop were not run. The
top holds 7,600 flops and 1,038 clock gates, against about 2,300 flops in the
plan, and 34,924 cells against the estimate of 14,000; the locked ceiling of
28,000 cells is exceeded, though it is within the 1.5 times that the size
check allows. The scan chains hold 4 to 355 top flops besides the tile's.
