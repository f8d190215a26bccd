.. ============================================================================
.. 036_release.rst    Release 1.5, the 831 ps speed grade
.. ============================================================================

=============================================================
Run 036: release 1.5, a speed grade of 30 cycles a crossing
=============================================================

1 Release 1.4 at 831 ps
=======================

Before any change, the routed databases of release 1.4 (build commit
65018a1, run 035) were timed at SS with the clock at 831 ps in the new mode
``func30``. The top keeps its port budgets in ps. The tile was given its
``func`` budgets less 30 ps each, half of the 60 ps that the period loses,
so ``roi_pop`` had 260 ps and ``roi_valid`` 400 ps. Sign-off's timing
(``--only timing``) gives the following misses.

.. table:: Sign-off misses of release 1.4 in func30 at SS

   ============  ===========================  =======  =====================
   Level         Item                         Slack    Endpoints that miss
   ============  ===========================  =======  =====================
   roi_tile      setup                        -23.2    33 of 12,382
   malabo_roi    setup                        -27.5    4 of 24,218
   malabo_roi    tile view's least period     -33.3    16 tile clock pins
   ============  ===========================  =======  =====================

The failing endpoints were sorted into classes by
``scripts/failing_paths.tcl``, which lists every endpoint below zero slack
on the routed database with the flow's own parasitics, and
``scripts/path_classes.py``, which groups them by the units that launch and
capture them and gives the logic depth, the wire share of the delay and the
flavours of the cells of each class's worst path. The flow's parasitics
time the tile about 10 ps harder than sign-off's own extraction, so they
list more endpoints.

.. table:: Failing classes of release 1.4 in func30 at SS (flow parasitics)

   ==========  ================  ==========  ====  =====  =====  ====  ========
   Level       Start             End         Ends  Worst  Depth  Wire  R/L/SL
   ==========  ================  ==========  ====  =====  =====  ====  ========
   roi_tile    queue             queue       16    -33.3  22     1%    0/22/0
   roi_tile    queue             back        33    -23.8  18     1%    7/8/0
   roi_tile    config_registers  back        4     -21.4  15     0%    9/6/0
   roi_tile    back              back        26    -15.2  27     0%    1/26/0
   malabo_roi  port roi_ready    roi_output  7     -31.9  9      6%    2/6/0
   ==========  ================  ==========  ====  =====  =====  ====  ========

Every class of the tile is internal, deep logic with almost no wire, most of
it already in L cells: the match queue's read of its head entry into the
Δφ and Δz operands (read pointer, 32-way select, subtraction), the operands
and the coefficients into the first multiply stage, and the multiplies
themselves. The top's class is a port path, ``roi_ready`` into the output
queue's data registers, nine cells deep. The tile view's least period
misses by the tile's own worst path, so it closes with the tile.

The merge grant loop (Malabo-ROI specification, section 2.2) does not miss
on these databases. Its worst path, from ``arbiter.grant[2]`` through
``u_tile_2/roi_pop`` and ``u_tile_2/roi_valid`` into ``arbiter.last[8]``,
has +61.4 ps. The routed loop is shorter than the plan's figures, which
leave it 36 ps short, and the fix at its cause opens the loop at the tile's
port, so that no margin of either grade rests on that difference.

2 Closure in func30
===================

Both levels were laid out against ``func30`` and ``shift`` from the first
build on, and synthesized in ``func30``. Each build below was judged by
sign-off's slack and clock checks and by the project's flat timing of both
levels, and each change goes at the cause of one class.

.. table:: Builds of the closure in func30

   =====  ====================================  ==============  ==============  ======  ======
   Build  Change                                Tile setup SS   Top setup SS    Flat    Flat
                                                (sign-off)      (sign-off)      latest  skew
   =====  ====================================  ==============  ==============  ======  ======
   1      Grant loop opened at the tile's       +29.2           +12.2           644.7   185.1
          port, both levels laid out in
          func30, tile budgets of func less
          30 ps
   2      Tile budgets from the flat paths,     +28.1                           637.3   184.8
          top's hold kept at 11 ps on the
          extracted wires
   3      No late leaf moved onto a clock                       -44.3           547.7   95.4
          gate's net
   A      Intake 30 ps before the mean                          -10.2           551.4   88.2
   6      Header pins beside valid and ready,   +28.1           +14.9           543.1   76.5
          SLVT cells open to the repair on
          the extracted wires
   =====  ====================================  ==============  ==============  ======  ======

All slacks and clock figures are in ps, setup in ``func30``. Builds 2 and 3
share the tile, whose sign-off is given once. Trial A is build 3 with the
intake advance of 30 ps.

The tile's four classes of section 1 are deep logic with almost no wire.
The repair after the tree, aiming at ``func30``, closed them with sizes and
L cells alone (+28.1 ps, 33 endpoints of release 1.4 below zero), so the
tile needed no SLVT cell and no change of its RTL.

In build 1 the flat latest register came 140 ps after its clock gate's input
on ``inner_pack``'s stage registers. The late-leaf step had moved leaves of
a gated tree above the tree's first buffer, onto the gate's own net, so a
gate of the smallest size drove wires 116 um wide. The step now moves a
leaf only onto a net that a tree buffer drives.

From build 2 the top missed ``func30`` on the hit ports' tag paths, from
``ohit_data[251]`` into ``outer_intake.capture`` (-44.3 ps in sign-off).
The path is nine cells deep, and three of its cells were buffers of
34 to 39 ps on the wire from the pin. Each stream's header bits lay at the
far end of its pin range, up to 170 um from the valid and ready pins whose
logic reads them. With the 16 header bits beside the valid and ready pins,
the class has +17.5 ps on the flow's parasitics. The repair on the
extracted wires may take SLVT cells for the last picoseconds, and took 6
in build 6 and 5 in the build of the release.

The top's hold at FF rose from +3.3 ps (build 1, the write data of an outer
register file) to +8.3 ps, since the repair on the extracted wires keeps
11 ps, the 6 ps by which sign-off reads hold harder than the flow plus the
goal of 5 ps.

The intake's advance sets the earliest registers of both levels. At 36 ps
the flat skew was 95.4 ps, over the goal of 90 ps, and at 30 ps it is
76.5 ps in build 6.

.. table:: The classes of section 1 on the build of the release (flow parasitics, func30 at SS)

   ==========  ================  ==============  ======  ======  =====  ======
   Level       Start             End             Before  After   Depth  R/L/SL
   ==========  ================  ==============  ======  ======  =====  ======
   roi_tile    queue             queue           -33.3   +30.8   23     2/21/0
   roi_tile    queue             back            -23.8   +25.2   17     4/10/0
   roi_tile    config_registers  back            -21.4   +24.6   14     10/3/0
   roi_tile    back              back            -15.2   +38.9   19     2/17/0
   malabo_roi  port roi_ready    roi_output      -31.9   +25.4   8      0/7/0
   ==========  ================  ==============  ======  ======  =====  ======

Each class's worst path is given in ps, before on release 1.4 and after on
the build of the release, with the depth and flavours of the worst path
after. The top's least classes are now the inner stream's tag paths
(+15.8 ps) and ``orbit_rst`` into the crossing control (+16.2 ps), and the
tile's the new flag outputs into their budget of 660 ps (+14.1 ps), as
``scripts/path_classes.py`` sorts the endpoints within 30 ps of zero at
the top and 40 ps in the tile.

3 The tree stage's estimate of the west edge
============================================

The tree stage's timing put the west edge's registers a median 7.2 ps and
at most 18.2 ps earlier, relative to the mean, than the extracted routed
tree, and the latest quarter of them 16.3 ps earlier (build 1 at SS, the
estimate on the placed tree against the routed one). Two causes add up:

* The estimate leaves ``set_wire_rc -clock`` aside and prices the tree's
  trunks by the clock layers' own values, the kit's, which are 10 to 20%
  above the extracted capacitance per um on M4 to M6.
* The router leads the west block's north-south trunks round the register
  files' M7 straps, which lie every 0.83 um from x = 1.5 to 9 um. Those 91
  trunks are 1.12 times their Steiner length and carry 1.20 times the
  estimated capacitance, so the weak trunk buffers there drive 30 to 50%
  more load than estimated.

The register files' clock pins (25 fF in the estimate and the routed
timing alike), via resistance and the leaves on M2 and M3 were ruled out.
With the extracted values per um, and the vertical layers 1.2 times that,
the estimate of the built tree comes within a median 2.5 ps and at most
6.0 ps of the routed tree. Given to the tree builder as well, the values
made the routed tree 37 ps later, so the trials gave them to the estimate
alone.

.. table:: Trials with the extracted values in the tree stage's estimate

   =====  ================================  ==========  ==========  =======================
   Trial  Intake advance                    Port skew   Flat skew   Result
   =====  ================================  ==========  ==========  =======================
   B      26 ps                                         100.2       flat skew over 90 ps
   C      16 ps, SLVT in every repair                   95.0        flat skew over 90 ps
   D      16 ps, build 6's pins and SLVT                69.3        ld_* top part 512.5 ps
          at the ECO                                                over its budget
   (1)    36 ps, on build 1                 51.4                    port skew over 41.55 ps
   =====  ================================  ==========  ==========  =======================

The better estimate moved the taps of the intake and of the register files'
gates, so every trial needed the intake advance tuned again, and none kept
the port skew, the flat skew and the tile budgets together. The estimate
stays as it was, and the late-leaf step stays, since the routed top of
build 6 still moved 41 west leaves of 670 registers that came 30 to 61 ps
after the mean. The step no longer moves a leaf onto a clock gate's net
(section 2), and its detailed-route call, like those of the route and ECO
stages, is now the one procedure of ``flow/route_details.tcl``.

4 Release build
===============

Build commit 333347b holds the sign-off record of the last build of the
closure, written by sign-off on that layout. A clean clone of it was built
and signed off: ``make signoff``, then ``make power30``, ``make views``,
``make views-check`` and ``make hold-buffers``, with ``signoff run
--release`` of each level beside them. 
The steps and their results are listed below. The two ``--release`` runs
ran beside ``make signoff``.

.. table:: Release build of run 036

   ==============================  ========  ==========================================
   Step                            Time      Result
   ==============================  ========  ==========================================
   Both levels to GDS and views    330 s     placed and routed DEFs of both levels
                                             equal to the last build of the closure
                                             byte for byte
   ``make signoff``                2,082 s   SIGNOFF PASS for ``roi_tile`` (27
                                             passed) and ``malabo_roi`` (29 passed);
                                             floorplan checks 19, 33, 18 and 32
                                             passed; every own check and
                                             ``release-compare`` passed
   ``signoff run --release``       891 s     SIGNOFF PASS, ``roi_tile``
   ``signoff run --release``       1,135 s   SIGNOFF PASS, ``malabo_roi``
   ``make power30``                1,024 s   both levels, figures below
   ``make views``                  410 s     the views of both levels in the three
                                             modes
   ``make views-check``            330 s     86 of 86 items on each level
   ==============================  ========  ==========================================

The lock check of sign-off has no lock to compare with in the clean clone's
folder and is not applicable there.

The figures of both levels against release 1.4 (run 035) are listed below.
Setup is at SS and hold at FF, each the least over the modes.

.. table:: Sign-off figures of run 036 against run 035

   ================================  ==============  ==============  ==============  ==============
   Figure                            Tile, 035       Tile, 036       Top, 035        Top, 036
   ================================  ==============  ==============  ==============  ==============
   Setup, ``func``                   +36.8 ps        +52.4 ps        +32.5 ps        +72.9 ps
   Setup, ``func30``                                 +22.4 ps                        +12.9 ps
   Hold                              +9.9 ps         +9.4 ps         +1.1 ps         +7.4 ps
   Port skew                         14.0 ps         11.3 ps         33.6 ps         36.6 ps
   Power, ``func``                   1.585 mW        1.589 mW        78.29 mW        78.83 mW
   Static drop, worse rail           0.15%           0.14%           1.27%           1.25%
   Placed cells                      21,512          21,954          36,774          37,295
   Cell area                         3,887 um2       3,934 um2       6,260 um2       6,444 um2
   Wire length                       0.120 m         0.117 m         1.161 m         1.170 m
   ================================  ==============  ==============  ==============  ==============

The flat timing of both levels gives a clock insertion of 566.7 ps and a
skew of 79.2 ps (run 035: 560.3 and 83.5 ps). In ``func30`` the broadcast
and stall paths into all 16 tiles have +134.9 and +131.3 ps of setup at
SS, and every port path +15.68 ps, the least on ``ihit_data[251]``. Hold
at FF is +59.3 and +110.4 ps on those paths and +11.0 ps on the ports.

The cells of each level by flavour are counted by the SLVT share check on
the routed DEFs, without taps, fillers and decaps.

.. table:: Cells by flavour, routed

   ==========  ======  ======  ======  ======  ======  ======
   Level       RVT     LVT     SLVT    RVT     LVT     SLVT
               035     035     035     036     036     036
   ==========  ======  ======  ======  ======  ======  ======
   roi_tile    17,183  4,329   0       17,102  4,852   0
   malabo_roi  30,046  6,728   0       28,086  9,204   5
   ==========  ======  ======  ======  ======  ======  ======

The SLVT share is 0.0% at both levels, against 25% allowed. The repair for
``func30`` took the tile's deep paths into 523 more LVT cells, and the top
gained 2,476 LVT cells and 5 SLVT cells, among them the input buffer of
``ohit_data[250]`` and the AO331 gate of the outer stream's tag logic.

The top's hold buffers are counted by ``make hold-buffers`` below by class.

.. table:: Hold buffers of the routed top

   ======================  ==============  ==============
   Class                   Run 035         Run 036
   ======================  ==============  ==============
   Scan shift              209             204
   Hit ports               1,591           1,784
   Other input ports       4               12
   Register file inputs    18              345
   Merge columns           450             0
   Output ports            0               0
   Tile inputs             0               0
   Other                   808             595
   In all                  3,080           2,940
   ======================  ==============  ==============

The merge columns need no hold buffer now that the grant's request comes
from the tile's registers. The register-file inputs take 327 more, since
the repair on the extracted wires keeps 11 ps of hold where it kept 6 ps,
and the hit ports 193 more, since the intake stands 26 ps before the mean
where it stood 36 ps before it.

Power at 30 cycles a crossing is sign-off's power of the ``spaced30`` case
at 831 ps in ``func30`` (``make power30``), with its drop. The top counts
each tile with the tile's power in ``func``, so the top's figure at 30
cycles also holds the tiles' share scaled by the tile's own run at 30
cycles, as listed.

.. table:: Power and drop at both grades (TT)

   ===========================================  ==============  ==============
   Figure                                       ``func``,       ``func30``,
                                                workload at     spaced30 at
                                                891 ps          831 ps
   ===========================================  ==============  ==============
   Tile, sign-off                               1.589 mW        2.376 mW
   Tile, drop of the worse rail                 0.14%           0.15%
   Top with 16 tiles at 1.589 mW, sign-off      78.83 mW        77.82 mW
   Top, drop of the worse rail                  1.25%           1.24%
   Top with the tiles' clock and registers      78.83 mW        78.88 mW
   scaled by 30 / 28 (estimate)
   ===========================================  ==============  ==============

The two cases hold the same 736 ROIs, but not the same pattern of busy
bins, since each draws its own. The tile's run follows ``u_tile_0``, which
forms 53 of the ``spaced30`` case's ROIs against 33 of the workload's, so
its 2.376 mW is not the mean tile's, and sixteen times it would overstate
the tiles. The last row adds
to sign-off's top figure the tiles' clock-tree and register power (0.432
and 0.499 mW each) times 2/28, for a crossing that takes 30 cycles of the
same work. The top's own share in ``func30`` is sign-off's figure on that
case. All lie within the goal of 84.2 mW.
