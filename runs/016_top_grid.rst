.. ============================================================================
.. 016_top_grid.rst    Top power grid for the register files' current
.. ============================================================================

===================================================
Run 016: top power grid for the register files
===================================================

1 Run
=====

The top's static drop read 10.00% on VDD and 9.72% on VSS in sign-off
(run 017) against its share of 2.5% (the specification, section 7.2). This
run found where the grid loses the voltage and changed the top grid.

The tile and the top of the design at c225dcf were built with
``make route-top gds-top`` on 8 threads, and the top once more with the
grid of c225dcf by the same stage scripts, from the same netlists and tile
views.
The sign-off command then ran its ``ir`` check on both tops, and its
``grid`` and ``routing`` checks on the kept one. Each tile counted 2.52 mW,
the power of the tile's latest sign-off run, given in a scratch copy of the
configuration, since no tile run lay beside these tops. The variants of
section 4 were routed earlier with the flow of 9762a2f.

Grid variants were first judged on the placed top of run 014 with OpenROAD's
static drop analysis, set up as sign-off sets it: the same layer and via
resistances, the same feed points, and the instance power of the top's last
whole sign-off run. On that run's own database it gave 9.50% and 9.81%,
against 9.50% and 9.82% from sign-off. One estimate takes about 30 seconds a
rail. These scripts stayed in a scratch folder.

2 Cause
=======

Sign-off counts each register file at 6.8 mW (32x46) or 7.7 mW (128x64): the
power of the kit's Liberty view at the workload's clock, plus the figure of
the specification, section 7.3. The eleven files draw 79 mW of the top's
150 mW, in a column 6 to 8 um wide against the west edge, at about 50 times
the die's average density. The inner files, with 6.8 mW on 6.1 x 16.8 um,
have the densest current and the worst points.

That current climbed through straps sized for logic. From the files' M4 bars
and their own M5 straps it reached M6 straps 0.288 um wide on a 5.4 um
pitch, which carried it sideways to the only core M7 strap of each net over
the west block, at x = 8.1 um (VSS) and 13.5 um (VDD). The M8 and M9 straps
were 1.6 um wide on a 10 um pitch. Setting one layer's resistance near zero
in the estimate showed where the drop lay. M6 alone took VDD from 9.7% to
3.9% and VSS from 9.5% to 5.1%, and M8 alone took VSS to 4.1%.

The VSS bumps stand at x = 37.5 + 50i um, 25 um east of the west block, so
its ground current crosses tile column 0 on M8, the only horizontal power
layer over the tiles. Even with M8's resistance halved for VSS alone, as if
VSS had all of M8, the estimate of VSS on the grid of the sixth row of the
table in section 4 stayed at 3.2%.

3 Fix
=====

Four changes were kept on a trial branch, with their settings in the grid
section of the top's layout settings. They are not in the design that run
017 signed off: the top routed with them missed setup by 25.4 ps before an
ECO (section 5), VSS still misses its share, and the trial ran on the flow of
c225dcf, before the ECO's slew step. The changes are listed below so that
they can be taken in with a fix for VSS.

* The register files' macro grid gets M7 straps of its own, 0.288 um wide on
  a 1.62 um pitch, joined to the core's M6 straps and to M8, so that the
  current climbs straight up instead of running along M6. Its M5 straps are
  0.216 um wide instead of 0.120 um.
* The core's straps keep 1 um clear of each file's north and south edges.
  Without that margin the core's M7 strap at x = 8.1 um was cut over the
  outer files into pieces, and the piece above the last file joined nothing.
* M8 and M9 take the kit's widest strap, 2 um, at its wide-metal spacing of
  1 um (6.08 um pitch). Both layers carry only power, so this costs no
  signal track. Two or three straps of each net now lie under every bump pad,
  and the feed points of the sign-off configuration were written again from
  the placed DEF.
* A second M5 pattern lies between the core's M5 straps over the west block
  and its channel, so that every rail there has a strap of its net within
  about 2 um. With the first three changes alone, sign-off read 2.61% on VDD
  at the large clock buffers beside the files' east edges, which hung on
  4 um of rail from the nearest strap of their net. The spine keeps the
  single pattern.

4 Variants
==========

The estimates of the variants are listed below. From the sixth row on, M8
and M9 are as in the fourth. The three routed rows rebuild the grid on the
routed top of the first three changes, with the instance power of sign-off's
run on that top.

.. table:: Static drop estimates of the grid variants, percent of 0.7 V

   ==============================================================  =====  =====
   Grid                                                            VDD    VSS
   ==============================================================  =====  =====
   Grid of run 014                                                 9.72   9.49
   M6 straps 0.544 um wide                                         6.98   8.43
   M6 straps on a 2.7 um pitch                                     6.13   7.80
   M8 and M9 straps 2 um wide on a 6.0 um pitch                    7.98   6.25
   Register files' M7 straps 0.544 um on a 2.7 um pitch            5.09   7.69
   Both of the last two                                            2.63   4.30
   Core M7 pair moved over the files instead of their own M7       2.32   4.58
   File M7 0.544 um on a 1.62 um pitch, file M5 0.216 um           1.88   3.77
   File M7 0.288 um on a 1.62 um pitch, file M5 0.216 um           1.88   3.88
   Same, routed                                                    2.62   4.58
   Same, routed, all core M5 on a 2.7 um pitch                     1.90   3.99
   Same, routed, second M5 pattern over the west block (kept)      2.08   3.99
   ==============================================================  =====  =====

The 0.288 um file straps were kept over the 0.544 um ones because they block
about half as many M7 tracks over the files for the same VDD figure.

The placer reads the power straps, so every grid variant also moves the
placement, and the east end of the spine, the tightest spot of every route,
decides whether the route closes. The routed variants are listed below.

.. table:: Routed grid variants

   ==========================================  =======  =================  ==========================
   Variant                                     Flow     Overflow (tracks)  Route
   ==========================================  =======  =================  ==========================
   File M7 0.544 um on 1.62 um                 64e030b  4,426              stopped at about 500
   File M7 0.288 um on 2.16 um                 9762a2f  5,066              stopped at 78 to 175
   Same, on the unchanged grid's placement     9762a2f  3,299              0 in 202 s
   File M7 0.288 um on 1.62 um                 9762a2f  3,653              0 in 280 s
   Same, all core M5 on 2.7 um                 9762a2f  6,043              0 in 308 s
   Same, all core M5 on 2.7 um                 c225dcf  5,491              stopped at 448 to 488
   Kept                                        c225dcf  4,351              0 in 593 s
   ==========================================  =======  =================  ==========================

Each stopped route had most of its violations at the east end of the spine.
Sign-off read 2.144% and 4.223% on the third row's top, 2.609% and 4.770% on
the fourth's and 1.905% and 4.047% on the fifth's (the first two runs with
the tiles at 0 mW, the third with 1.661 mW). Doubling M5 over the whole core
added 2,390 tracks of overflow on the flow of 9762a2f and 1,140 over the
kept pattern on that of c225dcf, where its route did not close, so the
second pattern was kept to the west block.

5 Results
=========

The sign-off figures of the two routed tops are listed below.

.. table:: Sign-off static drop

   ==========================  =====================  =====================
   Grid                        VDD                    VSS
   ==========================  =====================  =====================
   Grid of c225dcf             10.058%, 70.4 mV       9.844%, 68.9 mV
   Kept                        1.934%, 13.5 mV        4.080%, 28.6 mV
   ==========================  =====================  =====================

The items of the kept grid's ``ir`` check in its report read:

::

   drop/VDD  pass  1.9344 % (at most 2.5), 13.5 mV at hold60080 (9.315, 35.37)
   drop/VSS  fail  4.0804 % (at most 2.5), 28.6 mV at inner_memory.g_lane[0].macro (4.12, 9.072)

The worst VSS point is still the first inner register file, and the worst
VDD point a hold buffer beside the second. The ``grid`` check passes all 7
items and the ``routing`` check all 6 (0 violations, 0 opens of 49,648
signal nets, 0 shorts).

The routing figures of the two tops are listed below. The overflow is the
global route's, in tracks over the adjusted capacity.

.. table:: Routing of the two grids

   ===============================  ======================  ======================
   Figure                           Grid of c225dcf         Kept grid
   ===============================  ======================  ======================
   Global route overflow            3,032 tracks on 2,450   4,351 tracks on 3,512
                                    gcell edges             gcell edges
   Of it, vertical in the west      286                     998
   block
   Tightest spot                    134%, east end of the   131%, east end of the
                                    spine                   spine
   Router violations                0 (188 s)               0 (593 s)
   Setup WNS / worst hold after     0.0 / +13.8 ps          -25.4 / +12.6 ps
   fill, flow's own extraction
   ===============================  ======================  ======================

The vertical overflow of the west block lies across its whole width at y = 80
to 120 um, over the top of the inner file stack and the logic beside it, where
the file M7 and the second M5 pattern take tracks. The kept top's worst setup
path runs from ``roi_ready`` into ``roi_output.roi_data[5]`` at the east end,
where the unchanged grid's top had its worst path too, at +5.5 ps. The grid
does not reach that path, but it moved the placement there, and the miss is
left open. From the floorplan to the GDS the top takes about 16 minutes, 10 of
them in the detailed route. Each sign-off ``ir`` run took 4.5 to 7 minutes,
and ``ir``, ``grid`` and ``routing`` together about 13 minutes.

6 Not checked
=============

VSS still misses its share, at 4.08%. The estimate of the kept grid with VSS
bumps in the VDD bump columns, 25 um apart in y, gives about 2.6% on VSS, so
a change of the bump plan alone would not close it either. The first inner
file, in the south-west corner, lies 44 um from the nearest VSS bump, and
30 um in that plan. The inner stack needs the floorplan to change as well, or
VSS bumps nearer to it. The register files' power in sign-off is about seven
times the figure of the specification, section 7.3.

The ``drc`` check of the kept grid's GDS ran on 336 of the die's 1,680
windows, as it draws them. It found no rule beyond the two listed in the
pending file, with 96 markers of M4.S.2 and 38 of M4.W.5 as in run 017, so
no marker came from the new M8 and M9 straps or their vias in those windows.
The other windows were not checked. The routed top of the kept grid was not
put through the other sign-off checks, and its timing is the flow's own. The
design's later ECO change (b5dc142) was not taken into these runs.
With ``--only ir`` and no tile run under the build folder, sign-off counted
each tile at 0 mW without a note, so the figures of section 5 come from runs
given the tile's power in the configuration. The east end of the spine stays
the layout's weakest spot, since a small change elsewhere can move its
placement past what the router closes.
