.. ============================================================================
.. 019_top_power.rst    Gated register-file clocks and the top grid
.. ============================================================================

=====================================================
Run 019: gated register-file clocks and the top grid
=====================================================

1 Run
=====

Sign-off read 10.06% of static drop on VDD and 9.84% on VSS at the top of
run 017, against the top's share of 2.5% (the specification, section 7.2).
This run gates the register files' clocks, takes in the grid of run 016 and
judges both on a routed top.

The top was built by ``make route-top gds-top`` on 4 threads from the RTL of
commit 8db0ba0 with the tile of run 017, whose views did not change. The
drop is that of the sign-off command's ``ir`` check on the routed top. With
``--only ir`` and no tile run under the build folder, sign-off counts each
tile at 0 mW, so every ``ir`` run of this record was made from a scratch copy
of the top's configuration that gives each tile 2.52 mW, the power of the
tile's own sign-off in run 017. The figures before the change come from the
same check on the routed top of run 017, rebuilt from the same commit as
``main``.

2 Cause
=======

Sign-off counts each register file at its Liberty power on the workload plus
the figure of the specification, section 7.3. The kit's view charges the
clock pins on every edge, 1.345 pJ a pin and edge, whether the file is
accessed or not. Each file's write clock was the free-running ``clk`` and its
read clock the engine clock, which stops only in a stall, so every file drew
about 6.0 mW from its Liberty view alone. The eleven files counted 79.2 mW of
the top's 150.5 mW, in a column 6 to 8 um wide against the west edge, and the
grid of run 017 carried that current sideways along thin M6 straps.

3 Fix
=====

3.1 Clock gates
---------------

Each clock pin of a file has a gate of its own beside the macro, inside its
wrapper: the write clock is gated by the write enable of the macro (of its
lane in the inner memory) and the read clock by the read enable, which the
macros of one memory share. Every gate is the project's ``clock_gate``
(ICGx1) with ``test_mode`` on its test enable, and the macros keep their own
enables. Synthesis gives 22,711 cells, 27 more than run 017, and the
testbench passes all twelve runs in the sign-off command. The synthesized
top is proved equal to the RTL, and the four-state run passes its 52 checks.

3.2 Clock tree
--------------

The tree scripts now take the gates' clock pins, not the macro pins, off the
clock before the tree, and hang each on the nearest buffer of the tree that
its own net carries. Each gate is then an ICGx8DC, since ICGx1 would drive
the 25 fF macro pin with about 200 ps of slew. Hung straight, the outer
memories' five read gates lay 22 to 134 um from the nearest buffer of the
engine's tree and saw up to 205 ps of clock slew at SS, so the gates of a
net whose driver lies more than 15 um from one of them now share a buffer at
their centre. On the final top three such buffers were placed. The gates'
enables were judged at each stage, and their worst slacks are listed below.

.. table:: Clock gates of the register files, worst figures

   ================================  ============================================
   Stage                             Figure
   ================================  ============================================
   Placement, ideal clock            Enable setup +261.2 ps (inner read gate)
   Routed, flow's extraction, SS     Enable setup +128.4 ps, hold +197.5 ps
   Routed, flow's extraction, SS     Gate clock slew 85.0 ps (outer read gate),
                                     macro pin slew 49.1 ps
   ================================  ============================================

The leaf clusters of the top's tree were 40 registers within 60 um. On the
placement of the new grid the tree built one more level with them and the
latest register read 618.6 ps flat at SS, against the limit of 595 ps.
Seven tree settings were estimated on the placed top, which put the latest
top register between 571.8 and 627.3 ps. The best, clusters within 80 um,
reads 576.9 ps flat after routing.

3.3 Grid
--------

The grid takes in three of the four changes of run 016, section 3: the files'
own M7 straps of 0.288 um on 1.62 um joined to M6 and M8, their M5 straps of
0.216 um, the core's straps 1 um clear of each file's north and south edges,
and M8 and M9 at 2 um on 6.08 um. The feed points were written again from
the placed DEF by ``make bump-sources``, 161 on VDD and 147 on VSS. The
fourth change, a second M5 pattern over the west block, is left out
(section 5).

4 Results
=========

The figures of the routed tops before and after the change are listed below.
Timing and overflow are the flow's, drop, power and sign-off slack are the
sign-off command's, and the flat figures are the project's own check.

.. table:: Top before and after

   ==================================  ========================  ========================
   Figure                              Run 017                   Run 019
   ==================================  ========================  ========================
   Static drop, VDD                    10.06%, 70.4 mV           1.55%, 10.9 mV
   Static drop, VSS                    9.84%, 68.9 mV            2.17%, 15.2 mV
   Outer file, counted                 7.7 mW                    5.0 mW
   Inner file, counted                 6.8 mW                    2.6 mW
   Eleven files, counted               79.2 mW                   40.6 mW
   Top on the workload                 150.5 mW                  111.3 mW
   Placement overflow, tightest        1,307 tracks, 119%        1,522 tracks, 119%
   Global route overflow, tightest     3,032 tracks, 134%        3,371 tracks, 138%
   Detailed route                      0 violations              0 violations, 265 s
   Setup at SS before the ECO          -22.0 ps                  -35.4 ps
   Setup at SS and hold at FF after    +0.7 and +12.3 ps         +3.8 and +13.5 ps
   the ECO, flow's extraction
   Router violations after the ECO     0                         0
   Sign-off setup at SS, hold at FF    +22.5 and +11.0 ps        +9.3 and +12.8 ps
   Flat insertion delay and skew       577.3 and 75.0 ps         576.9 and 68.2 ps
   ==================================  ========================  ========================

The worst points of the ``ir`` check are clock buffers beside the files, as
its report gives them:

::

   drop/VDD  pass  1.5527 % (at most 2.5), 10.9 mV at clkbuf_leaf_79_clk (1.674, 117.99)
   drop/VSS  pass  2.1746 % (at most 2.5), 15.2 mV at clkbuf_leaf_0__12542_ (11.097, 272.16)

The ECO stage resized 22 cells for setup, added 1,438 hold buffers and routed
3,104 nets again. The sign-off command's ``slack``, ``clocks`` and
``electrical`` checks pass on the routed top: no pin is over the slew limit,
so the pin of run 017 is gone, and the clock-pin slew at TT is at most
38.1 ps. The flat check passes the broadcast and stall paths into all
16 tiles, with +10.2 ps of setup at SS and +8.5 ps of hold at FF over the
whole design. The scan shift passes through all 32 top chains and both tile
chains, the floorplan check passes its 22 items, and the SLVT share is 0%.

5 Second M5 pattern
===================

The first two routes took in all four changes of run 016. Their placement put
2,041 tracks of overflow in the global route (1,692 of them at the east end
of the spine), against 1,522 and 651 without the second M5 pattern. The
pattern adds three straps of each net, all in the west block, so the
difference at the east end lies in the placement as a whole. Both routes
missed setup before the ECO at the east end, whose repair then routed
thousands of nets again there. The routes are listed below.

.. table:: Routes of the four changes of run 016

   =====================================  =====================  =====================
   Figure                                 First route            Second route
   =====================================  =====================  =====================
   Tree                                   Gates hung without a   As section 3.2,
                                          shared buffer,         clusters within 60 um
                                          clusters within 60 um
   Global route overflow                  3,953 tracks           4,166 tracks
   Detailed route                         0 violations, 2,064 s  0 violations, 919 s
   Setup at SS before the ECO             -161.1 ps              -73.9 ps
   ECO                                    703 setup and 2,128    1,663 setup and 2,167
                                          hold buffers, 8,365    hold buffers, 11,612
                                          nets routed again      nets routed again
   Router violations after the ECO        8,177                  5,931, all but 7 east
                                                                 of x = 430 um
   =====================================  =====================  =====================

Sign-off read 0.94% on VDD and 1.70% on VSS on the first route's database
before the ECO, against 1.21% and 2.11% on a route without the pattern, with
the tree of section 3.2 and clusters within 60 um. The pattern therefore gives 0.4% of margin on VSS, and without
it the top meets its share, so it was taken out. That route without the
pattern closed at +27.9 ps of setup, but its tree read 618.6 ps of
insertion delay, which section 3.2 mends.

6 Not checked
=============

The top's whole sign-off run was not made. The ``ir``, ``slack``, ``clocks``
and ``electrical`` checks ran on the routed top, ``lock``, ``design`` and
``bench`` on the RTL, and the early checks on the placed DEF. The ``lock``
check fails in every run, because the locked limits files hold a die-area
goal that this branch's copies lack. The other checks of the top, among
them DRC, LVS, routing, gate simulation, equivalence of the routed netlist,
coverage and mutants, were not run, and neither was ``make macro-markers``. The tile was not rebuilt, and its power in
the ``ir`` runs is the 2.52 mW of its run 017 sign-off, given by hand.

VSS keeps 0.33% of its share. Its worst points are clock buffers beside the
files, which move with every placement, so a change near the west block can
bring the second M5 pattern back. The clock pins of the outer read gates see
up to 85.0 ps of slew at SS, where sign-off's clock-slew item counts only the
registers' pins. The drop and the files' power rest on their typical-only
view and are estimates. The east end of the spine stays the layout's weakest
spot, and this run did not touch it.
