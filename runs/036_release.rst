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
