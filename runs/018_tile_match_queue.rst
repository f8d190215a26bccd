.. ============================================================================
.. 018_tile_match_queue.rst    Match queue of 32 entries with slot banks
.. ============================================================================

==========================================================
Run 018: tile match queue of 32 entries with slot banks
==========================================================

1 Run
=====

This run replaces the tile's match queue after the RTL freeze, because
``make bench-limits`` failed on the frozen RTL. The new RTL is that of
commit 164912f and the tile outline that of f518577. The tile was
synthesized by ``make synth-tile`` and placed by ``make layout-tile-placed``
on 4 threads, at the old outline and at two new ones. The testbench ran in
the sign-off command (``--only lock,design,bench`` for both levels,
``--only mutants`` and ``--only coverage`` for the tile), and
``make bench-limits`` and ``make four-state`` ran beside it. ``make ci``
then ran at the final outline, which also routed the tile for its views,
and the sign-off command's slack and electrical checks judged that route.
For the comparison, the frozen RTL (bfb557c, as in e5eb6bd) was
synthesized, placed and simulated in the same build with the same tools.
The lock check failed at first, because the project's limits lacked the
die-area goals of the locked files, and they were brought in line
(e5eb6bd).

2 Cause
=======

In ``burst_tile`` one tile alternates, crossing after crossing, 28 ROIs from
early single-match hits with 28 ROIs from its last four hits. The queue of
16 with a threshold of 14 stalled the whole block in that pattern, and the
run failed:

::

   FIGURE tile_burst_cycles_per_crossing 33.40
   BENCH FAIL

A deeper queue was known to hold the pattern, but each of the 16 entries
held 281 bits, mostly copies of the eight slots' Δφ, Δz and outer flags, so
the entries took 4,496 of the tile's 8,356 flops, and 32 of them would have
taken about 9,000.

3 Fix
=====

An entry now holds only the inner hit (φ, z, flags), its match vector, bin
offset, index and the number of its crossing's slot bank, 47 bits. Each
swap writes φ, z and flags of the shadow slots and the BCID into the next of
four banks of 252 bits. At edge 3 the queue selects the head's lowest
remaining match, reads that slot from the head's bank and subtracts the
inner hit once, so the latency stays 11 edges and the back part still takes
one match a cycle. The compare keeps its own copy of φ and time of the
active slots (184 bits), so that no bank select lies in front of it.

A swap must not overwrite a bank that an entry names. The tile sets
``full`` while the head entry names the bank after the active one, which
the next swap writes. Swap words reach a tile at least three edges apart
and a full condition freezes the front part from the third edge after it,
so the condition is raised as soon as the swap before has acted. The
Malabo-ROI specification, section 4.3, gives the derivation, and an
assertion checks every swap.

The depth stays a power of two, because the pointers wrap as binary
counters. Depths of 20, 24 and 28 left ``roi_data`` unknown in the
testbench, and 16 is the queue that failed. The pattern above holds up to
23 entries in one tile, so the queue has 32 entries and a threshold of 30.
Three banks also gave 28 cycles a crossing in every burst run, but the bank
stall then fired for 63 edges in ``burst_tile``, against none with four.

The model's engine estimate takes thresholds of 29 and 31 around the new
30, and stalls a tile whose oldest entry is three swaps behind. The cases
were written again by the model. The ``ring``, ``resets`` and
``burst_tile`` runs expect the drops and flags of the new queue (``ring``
drops 7 crossings instead of 10, ``burst_tile`` keeps all 28), and the
other changes are end edges. A first version of the estimate kept the live
queue list in its full flags, which lengthened its slow estimate by 77 edges
in the workload. It was corrected before the cases were written.

4 Results
=========

The figures of both queues are listed below. Synthesis counts no taps, the
placed cells leave out the taps, and the slack by estimate counts the wires,
clock tree and port buffers that layout adds.

.. table:: Queue of 16 and queue of 32 with slot banks

   ====================================  ==================  ==================
   Figure                                Queue of 16         Queue of 32
   ====================================  ==================  ==================
   Cells, synthesis                      18,945              16,177
   Flops                                 8,356               6,156
   Area, synthesis (um2)                 3,692.4             2,952.3
   Slack by estimate (ps)                +1                  +15
   Queue entries (bits)                  16 x 281 = 4,496    32 x 47 = 1,504
   Shadow, active and bank slots (bits)  604                 1,490
   Scan chains (flops each)              4,178               3,078
   ``cycles_per_crossing`` (workload)    28                  28
   ``burst_cycles_per_crossing``         27.12               27.12
   ``tile_burst_cycles_per_crossing``    28                  28
   ``one_tile_cycles_per_crossing``      28                  28
   ``queue_burst_cycles_per_crossing``   28                  28
   ``make bench-limits`` (burst_tile)    33.40, fails        28, passes
   ``roi_latency`` (edges)               11                  11
   ====================================  ==================  ==================

The placements are listed below. None of them has a negative path in the
timing of the placement stage, and in none is the global route above 100%
anywhere.

.. table:: Tile placements

   ===========================  ============  ============  ============  ============
   Figure                       Queue of 16   Queue of 32   Queue of 32   Queue of 32
   ===========================  ============  ============  ============  ============
   Outline (um)                 108.000 x     108.000 x     96.336 x      98.496 x
                                74.520        74.520        66.960        65.340
   Cells and taps (um2)         4,459         3,531         3,523         3,519
   Cells without taps           20,229        17,152        17,187        17,163
   Utilization                  58.0%         46.1%         57.7%         57.8%
   Worst setup slack (ps)       +29.0         +33.6         +9.9          +28.7
   ===========================  ============  ============  ============  ============

The frozen tile placed at +29.0 ps here, on ``bc_valid`` into ``idle``. At
the old outline the new tile's worst path is the dequeue: ``read_pointer``
selects the head, its match vector the slot, the head's bank the outer hit,
and Δz is subtracted into ``operand_delta_z``. At 96.336 x 66.960 um the
same path kept +9.9 ps, 1.1% of the period, behind a full adder that drives
its wire at 228 ps of slew, since the placement stage does not repair
timing:

::

   queue.read_pointer[3]/QN (SDFHx4_ASAP7_75t_R)          76.0
   _23531_/Y (INVx6_ASAP7_75t_L), 31 loads                379.1
   _26050_/Y (MAJx2_ASAP7_75t_L)                          603.2
   _26051_/SN (FAx1_ASAP7_75t_R), slew 227.7              775.5
   queue.operand_delta_z[2]/D, setup 76.3                 777.7
   slack (MET)                                              9.9

At the final outline the worst path is a multiply stage
(``product_phi.low_carry``, +28.7 ps), and the dequeue's worst is +47.4 ps
at ``operand_delta_phi[10]``.

Both new outlines hold the 3,531 um2 of the first placement at 58% inside
margins of 1.08 um, on the 0.432 and 0.540 um grid. The first kept the
tile's aspect of 1.45, which with the west block, spine and channels of run
017 gave a die of 428.976 x 318.060 um at 1.35:1. The second is flatter, as
run 009 chose its tile for a die of 1.40:1, and was kept. The floorplan
check passes all 13 items there, with 57.8% and 618 pins 3.3 tracks apart.
The die that follows is 437.616 x 311.580 um (0.1364 mm2, aspect 1.40)
against 475.632 x 348.300 um, and tile and die stay under the locked areas
of 8,050 and 165,700 um2 (6,436 and 136,352 um2).

The routed tile of ``make ci`` is listed below, with the flow's figures and
those of the sign-off command's slack and electrical checks on the same
route, against the tile of the queue of 16 in run 017.

.. table:: Routed tile

   ===============================  ==================  ==================
   Figure                           Queue of 16 (017)   Queue of 32
   ===============================  ==================  ==================
   Router violations                0                   0
   Setup at SS, sign-off (ps)       +38.5               +35.1
   Hold at FF, sign-off (ps)        +6.7                +9.6
   Slew and capacitance, sign-off   met                 met, worst slew
                                                        181.5 ps
   ===============================  ==================  ==================

``make ci`` passed all seven steps: the testbench and mutants of both
levels, both syntheses, the tile's layout and floorplan check, the
equivalence of the placed tile and of the synthesized top with their RTL,
and the early sign-off checks of both levels.

The tile's coverage reached all 177 lines and 51 branches. Its mutants were
29 of 30 caught, one more proved equivalent, and 17 of 20 in control logic.
In ``make ci`` the top's draw caught 26 of 30 (two more proved equivalent)
and 18 of 20, with two survivors in the tile among its six. The tile's survivors are listed below, and none was removed
from the design.

.. table:: Surviving mutants of the tile

   ======  ==========================================================
   Mutant  Change
   ======  ==========================================================
   5       ``bc_kind[1]`` stuck at 0 in the ``idle`` register's test
           of an inner hit on the broadcast port
   92      ``~rst_n`` stuck at 0 in the enable of the active slots'
           clock gate
   103     ``hit_valid & ~stall`` stuck at 1 in the enable of entry 19's
           clock gate
   106     ``~stall`` stuck at 1 in the enable of entry 3's clock gate
   ======  ==========================================================

The top's draw left these two in the tile, besides four in the top's own
logic:

.. table:: Surviving mutants of the top's draw in the tile

   ======  ==========================================================
   Mutant  Change
   ======  ==========================================================
   30      Bit 1 of the threshold constant inverted in
           ``count >= QUEUE_THRESHOLD`` (30 read as 28)
   109     ``~stall`` stuck at 1 in the enable of bank 0's clock gate
   ======  ==========================================================

Mutants 103 and 106 write an entry again during a stall with the values
that it already holds, because the input register and the active bank are
frozen too. Mutant 92 leaves the active slots unreset, which every
crossing's swap overwrites before its first inner hit. Mutant 109 writes
bank 0 during a stall. That is harmless unless the stall is the bank stall
and the next swap already waits in the input register, so that the bank is
overwritten while an entry names it. This needs swap words three edges
apart while a tile's queue still holds the crossing three swaps back, and
no run has it. Mutant 30 survives because no run fills a queue to 28
entries (section 5).

5 Not checked
=============

The sign-off command judged the new tile only on its testbench, coverage,
mutants, early checks, slack and electrical checks. Its clock tree, DRC,
LVS, antennas, power, static drop and gate simulation were not run, and the
tile's GDS was not written. The top was synthesized with the tile as a
black box and proved equal to its RTL, but not placed on the smaller die. With the west block and spine of run 017 its region would be
about 9% smaller and about 58% full against the 52% target, which the top's
floorplan settings must answer. The flat timing of both levels was not
run.

No run has a bank stall with the next swap already in the tile's input
register, which mutant 109 shows to be untested. Such a case needs
crossings without enabled inner hits, whose swaps follow three edges
apart, while a tile's back part is held three crossings behind.

No testbench run fills a queue to its threshold of 30. In every run the
stalls come from the bank condition (``stalls``, ``ring`` and ``edges``),
so the threshold's part of ``full`` and the queue's overflow assertion are
not exercised. The cases of ``ring``, ``stalls`` and ``edges`` were written
to fill a queue of 16 to its threshold of 14 and now reach at most 18
entries, and the comments of the case generator still describe the queue
of 16.
