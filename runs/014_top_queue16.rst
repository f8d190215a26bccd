.. ============================================================================
.. 014_top_queue16.rst    Top re-planned for the tile of 16-entry queues
.. ============================================================================

=====================================================
Run 014: top re-planned for the 16-entry match queue
=====================================================

1 Run
=====

This run tried the fix of design review finding DR-14 on a trial branch,
which was not taken into the design because its routed top misses setup
(section 6). The trial changed the following, from the design at 17822d7:
``QUEUE_DEPTH`` 16 and ``QUEUE_THRESHOLD`` 14 in the RTL package; a 100 ps
input budget for the tile's ``bin_id``, which the top ties beside each
tile, in the tile's constraints and sign-off configuration; the tile outline
of 108.000 x 74.520 um from its first placement (4,452 um2 of cells and taps
after scan insertion and repair, at 58.1%); each merge column stage kept as
a module in the top's synthesis (DR-9); and the top settings of section 3.
The tile synthesized to 18,932 cells (7 ps of slack by the synthesis
estimate) and routed clean, with setup +5.8 ps at SS and hold +7.9 ps at FF.

The top netlist of the 16-entry queue (synthesis of the build at 1328cb3,
each merge column stage kept as a module) was placed by
``make layout-top`` with the routed tile of 108.000 x 74.520 um and its
views, checked by
``make layout-check-top`` and then taken through ``make route-top gds-top``
on 8 threads. The variants of section 4 were placed from the same netlists
in scratch folders, each with one change of settings or scripts.

2 Cause
=======

With the settings of run 012 the die came out at 485.568 x 348.300 um
(aspect 1.39). The wider array lengthens the spine and the taller array the
west block, while the top's own cells did not grow, so the top region read
41.1% against 52% and the floorplan check failed.

The placed top also missed setup by 53.3 ps (TNS -140.2 ps). ``rst_n``
enters at the south-west corner and clears the ROI output register at the
east end, about 650 um away, through ten large buffers on the wires of the
lower layers:

::

   rst_n (in)                                         370.3
   load_slew56220/Y (BUFx6f_ASAP7_75t_L)              408.7
   remap65563/Y (NAND2x2_ASAP7_75t_L)                 484.0
   ... seven BUFx12f ...
   remap65591/Y (OR2x6_ASAP7_75t_L)                   865.8
   roi_output.roi_valid$_SDFF_PP0_/D                  878.5
   slack (VIOLATED)                                   -53.3

3 Fix
=====

Four changes were kept.

* The west block is 15.12 um wide instead of 25.056 um. The outer register
  file (8.36 um wide) keeps its stack against the west edge with its pins
  facing east and 5.7 um of rows beside its halo. The spine keeps its 78
  rows, because the first route of a plan with 70 rows stalled at the east
  end of the spine (section 6).
* The nets of the paths from ``rst_n`` to the ROI output and error
  registers (eight nets) are given M6 and M7 before placement,
  so the repair buffers them at the resistance that their routes will have.
  The repair's buffers take the range over. In the first route the global
  route kept 26 of those 28 nets wholly on M6 and M7.
* The error registers join the output region at the east end. Left to the
  placer, they lay mid-way between the intake logic and the east pins and
  missed their output budget by 58.6 ps.
* The tail flop and port driver of each scan chain are held in a region at
  the foot of the west block. With a narrower block the timed placement
  drew the tail flop of chain 5 into the spine at x = 214 um, 330 um from its
  port, and the repair left that net unbuffered (942 ps of slew, -113.9 ps
  and later -87.0 ps).

4 Variants
==========

The variants are listed below in the order in which they were placed. The
overflow is the global route's at placement, in tracks over the adjusted
capacity, with the gcell edges short of physical tracks and the tightest
spot. Every variant after the first has the M6 and M7 nets of ``rst_n``.

.. table:: Top variants

   ===========================================  =======  ==============  ==========  ===================
   Variant                                      Region   Overflow,       Worst       Floorplan check
                                                         short, peak     (ps)
   ===========================================  =======  ==============  ==========  ===================
   Settings of run 012                          41.1%    1,661, 2        -53.3       utilization fails
   West 18.144 um, 66 rows                      53.4%    7,766, 222,     +21.2       ROI flops 15.4 um
                                                         143%
   Same, 70 rows                                52.1%    3,130, 1,       -113.9      ROI flops 15.2 um
                                                         143%
   Same, output region at 65%                   not run  2,556, 0,       -58.6       not run
                                                         139%
   Same, error registers in the output region   not run  3,897, 5,       -87.0       not run
                                                         138%
   Same, scan tails at the west block's foot    51.2%    2,663, 5,       +45.9       22 of 22 pass
                                                         137%
   West 15.12 um, 78 rows, output 60%, kept     51.4%    1,466, 0,       +10.9       22 of 22 pass
                                                         122%
   ===========================================  =======  ==============  ==========  ===================

With 66 rows the load-bus copies of column 3 piled against the west edge of
their region (x = 389 um), where 1,571 tracks of the overflow lay. With 70
rows the overflow moved to the east end of the spine, at the west edge of the
output region, which is 16 um long at 70 rows and 14.5 um at 78. The worst
paths of the placed variants moved between ``rst_n`` into the output
register, the error flags, the scan tail of chain 5 and the grant register,
so one placement of a variant is a weak sample of its timing. The
variant before the kept one is the first route of section 6.

5 Placement
===========

The figures of the kept placement are listed below.

.. table:: Placement of the top

   ==========================  =============================================
   Figure                      Value
   ==========================  =============================================
   Die (um)                    475.632 x 348.300, aspect 1.37
   West block (um)             15.120 wide, full height
   Spine (um)                  y = 163.620 to 184.680 (78 rows), channels
                               8.1 on each side
   Cells                       33,699 with taps, macros included
   Region utilization          51.4%
   Func WNS / worst (ps)       0.0 / +10.9
   Shift worst (ps)            +7,474.9
   Global route                1,466 tracks over the adjusted capacity,
                               none short of tracks, 0.3% of the die above
                               100%, tightest 122% at the west edge of the
                               output region
   ==========================  =============================================

The path from ``rst_n`` now has +25.4 ps at the ROI output register and
+35.7 ps at the error registers, against -53.3 ps before. The worst path is
``ihit_valid`` into the inner intake (+10.9 ps).

The floorplan check passes all 22 items, among them 51.4% in the top region
and 262 output flops (the ROI output and the error flags) within 13.6 um of
the core's east edge.

6 Route
=======

Both plans with 22 passing checks were taken through the clock tree, global
route with repair, detailed route and fill. The figures are listed below,
each at the end of its stage. The stages before extraction estimate the
wires from the placement or from the global route.

.. table:: Top routing

   ================================  ====================  ====================
   Figure                            West 18.144 um,       West 15.12 um,
                                     70 rows               78 rows (kept)
   ================================  ====================  ====================
   Setup WNS after the tree (ps)     0.0                   -41.1
   Hold after the tree (ps)          +11.7                 +9.9
   Setup WNS at global route (ps)    -146.5                -120.8
   TNS at global route (ps)          -28,573.9             -14,395.3
   Global route overflow             5,051 tracks, none    2,697 tracks, none
                                     short, tightest 144%  short, tightest 138%
   Router violations                 642 after 8 rounds,   0 after 12 rounds
                                     stopped               (about 7 minutes)
   Routed setup WNS / TNS at SS      not routed            -102.9 / -2,293.5
   Routed hold at SS (ps)            not routed            +31.3
   Routed setup WNS at FF (ps)       not routed            +139.5
   Routed hold at FF (ps)            not routed            +8.4
   ================================  ====================  ====================

The first route stalled. Its violations fell from 2,570 to about 640 and
stayed there (383 metal spacing, 239 shorts), 515 of them at the east end of
the spine (x = 460 to 480 um, y = 160 to 200 um), where the output region
and the 262 east pins meet. It was stopped after 14 minutes, and the spine
went back to 78 rows. The kept top routes clean and the GDS is written.

The routed top misses setup at SS. The worst paths, from the extracted
wires, are listed below.

.. table:: Worst routed paths at SS

   ==================================================  ==========
   Path                                                Slack (ps)
   ==================================================  ==========
   ``rst_n`` to ``roi_output.head_valid``              -102.9
   ``rst_n`` to ``errors.stat_err[0]``                 -88.6
   ``broadcast_phase.word_kind[0]`` to ``broadcast``   -52.6
   ``roi_ready`` to ``roi_output.roi_data[48]``        -41.3
   Outer memory 3 to ``load_rows.ld_hits[1098]``       -35.5
   ==================================================  ==========

Two causes add up on the ``rst_n`` path:

::

   configuration.writes[0][36]/CLK (reference)        568.4
   rst_n (in)                                         934.4
   rebuffer82980/Y (BUFx6f_ASAP7_75t_L)              1244.9
   _28651_/Y (NAND2x2_ASAP7_75t_L)                   1340.4
   roi_output.head_valid$_SDFF_PP0_/D                1463.5
   roi_output.head_valid$_SDFF_PP0_/CLK               515.1 + 891.0
   slack (VIOLATED)                                  -102.9

The data path takes 529 ps on the routed wires against 417 ps at placement,
and the output register is clocked 53 ps before the register that the port
budgets count from. The placement's single wire figure understates the long
nets of the larger die by about a quarter, and the repair after global route
only resizes cells (8,211 resized in the kept route, 9,286 in the first,
no buffer added in either), so it cannot take back what the global route's
wires add. The hold repair at global route added 5,544 buffers in the kept
route. The routed top also has 13 pins over the slew limit of 320 ps at SS, the worst 509.3 ps at ``_30888_/A``,
among them QN pins of the output queue's spare entries.

A variant that estimates the signal wires of the placement and the tree on
M2 instead of the platform's average was tried from the kept settings. It
placed at -22.3 ps, the repair after the tree ended at -190.7 ps and the one
after global route at -130.0 ps (TNS -10,693.5 ps), no better than the kept
flow, so its route was stopped and the change was not kept.

The picture is ``014_top_placement.png``, drawn from the placed DEF.

7 Not checked
=============

The setup misses of section 6 are open. The next steps are a clock tree
that brings the east end's registers to the mean arrival, and buffering
after global route on the long nets of the spine (the ``rst_n`` nets, the
broadcast fan-out and the merge chain), or a wire figure for placement that
matches the routed wires. The sign-off command was not run on this top, and
its port skew check (44.55 ps) is expected to fail on the output register,
53 ps early. The routed top has no equivalence proof and no gate simulation.
The tile's views are those of its own route at 108.000 x 74.520 um and were
not rebuilt. The documents still give the plan of run 012 (the
specification, sections 6.1 to 6.3) and were not changed here.

Run 017 took the queue of 16 into the design, with the registers beside the
memories and the reset of the east-end registers that close the top at this
outline.
