.. ============================================================================
.. 037_release.rst    Configuration beats without a drain, development builds
.. ============================================================================

=================================================================
Run 037: configuration beats at the stated rate, release 1.6 open
=================================================================

1 Release 1.5 under configuration beats
=======================================

Two new cases hold configuration beats at the rate that the interface
specification allows (section 7), under loads within its section 8. In
``config_late`` one tile gives each crossing 28 ROIs from its last four
inner hits, and every eighth crossing carries a beat of one write to an
ignored address. In ``config_full`` every crossing has 96 outer hits, 24
inner hits and 28 ROIs over random tiles, and every eighth crossing carries
a beat of ten writes of the tolerances. Run on the RTL of release 1.5
(build commit 333347b), both fail.

.. code-block:: text

   config_late: 5202 edges, 1568 ROIs, 4 errors
   ERROR edge 1441: stat_err[1] set without a cause in its orbit
   ERROR edge 5202: crossing 51 (BCID 51): 0 of 28 ROIs
   ERROR edge 5202: crossing 60 (BCID 60): 0 of 28 ROIs
   config_full: 2183 edges, 1484 ROIs, 1 errors
   ERROR edge 2183: ROI latency 29 above the limit of 13

``scripts/beat_cost_probe.sv`` counts the sequencer's cycles from the edge
at which a due beat finds the next crossing loaded, where the swap would
otherwise be chosen, to the swap. On release 1.5 a one-write beat cost 38 to
62 cycles in ``config_late``, because the sequencer waited until the busy
tile's back part had drained, and a ten-write beat cost 22 to 30 cycles in
``config_full``. The crossings of these loads leave 2 to 3 spare cycles
each, so the engine fell behind by every beat. In ``config_late`` the ring
dropped crossing 51, and in ``config_full`` the engine was still 18 cycles
behind when the latency crossing came.

2 Configuration without a drain
===============================

The cause and the fix are derived in the Malabo-ROI specification, section
3.1. The writes of a beat follow the last inner hit of their crossing
through the tiles. The front part of a tile reads its registers at the
compare in broadcast order, and the back part reads copies of the
coefficients and half-widths, each of which takes the written values once
no match of an earlier generation is left before its stage. A run of beats
waits only when it starts a new generation before every tile has taken the
last. The tile's ``idle`` output now says that the copies are current.

The first form of the copies marked as older only the matches that moved
into the multiply while the coefficients waited. The directed case
``config_guard``, written for the sequencer's guard, found that a match
that enters the multiply at the very edge of a generation's first write
kept no mark, so its ROI took the newer half-width:

.. code-block:: text

   ERROR edge 548: ROI differs from the model
   ERROR edge 1551: ROI differs from the model
   config_guard: 5107 edges, 418 ROIs, 5 errors

The copies now mark every match in stages 3 and 4 at a write and every
match that leaves the queue before the mark, and the mark moves with the
match to stage 5. The case ``config_held`` holds ``roi_ready`` low so that
a tile's back part stops with matches in stages 3 and 4 when the write
acts. A copy that leaves those matches unmarked fails it with 20 ROIs that
differ from the model, and the repaired RTL passes both cases.

The sequencer's guard, an age count of seven edges after the last write
before the AND of the tiles' idle flags was trusted, could never act. A run
of beats that starts a new generation needs the next crossing loaded, and
the load phase starts two edges after the swap and takes 16 rows, so the
run comes at least 19 edges after the last write. The equivalence checker
proved the load and broadcast sequencers, with every other input free,
equal from reset with and without the age count, and an open-generation
flag could never let a beat join a generation from the idle state, since a
beat of a swapped crossing is always queued before the swap. Both went.

The first build of the repaired RTL gave the tile 1.686 mW in sign-off,
against 1.589 mW for release 1.5 on the workload. ``make power-breakdown``
against a build of release 1.5 put 0.032 mW in the clock tree, 0.047 mW in
the registers and 0.020 mW in the back part's stages, whose clock had been
opened while a copy waited so that the copies could catch up. It ran 26
edges on the workload where release 1.5's ran 7. The copies are now taken at
any edge where the back part moves or holds nothing, and its clock keeps the
enable of release 1.5.

``scripts/beat_cost_probe.sv`` (``make beat-cost``) gives the cost on the
repaired RTL, in cycles of the sequencer.

.. table:: Cost of a beat (run 037)

   ===============  ======  ===========  ===========  ======================
   Case             Writes  Release 1.5  Release 1.6  Waits for the tiles
   ===============  ======  ===========  ===========  ======================
   ``config_late``  1       38 to 62     3            none
   ``config_full``  10      22 to 30     12           none
   ``config``       4       not run      6 to 50      43 cycles over 7 swaps
   ===============  ======  ===========  ===========  ======================

A beat of n writes costs n + 2 cycles, and one more when it writes an
inner-bin enable. The only waits in the runs came in ``config``, whose
beats come crossing after crossing, and in ``config_guard``, which starts
generations while a tile holds a backlog on purpose. In ``config_full`` the
first ROI of each crossing's bin-0 pair left 36 to 57 edges after the
strobe that closed its crossing, with no growth over the 52 loaded
crossings, and the latency mark after them gives 11 edges. The ROI port
idled 4 cycles over crossings 19 to 62, so a rate window there would read
28.09 cycles a crossing. No crossing is dropped in either case.

3 Coverage in CI
================

The bench step of ``make ci`` now runs coverage at both levels beside the
testbench and mutants. ``.ci/run`` on a clean clone of 3f4fe38 with an empty
HOME passed its 8 steps in 11.6 minutes, 9.3 of them in the bench step, with
a development build running beside it. On the repaired RTL the tile covers 222 of 222 lines
and 66 of 66 branches and the top 747 of 747 and 286 of 286, against the
limit of 90%. The coverage check alone took 37 s at the tile and 54 s at
the top, beside other jobs.

4 Development builds
====================

The repaired RTL grew the tile by 643 synthesized cells (17,051 against
16,408), 216 of them registers, and its placed utilization in the fixed
outline rose from 58.8% to 60.6%, over the target's two points. The tile's
north and south core margins went down to one and two rows, which places it
at 59.3%, and every other floorplan target holds.

The top's clock tree then came out differently, and ``make clock-flat``
gave a flat skew of 111.5 ps (insertion 600.9 ps at a gated stage of the
inner packer) where release 1.5 had 79.2 ps. The gated registers sat two
buffers of one load below the tree's branch, which the tree builder had put
in to balance it. The layout changes below were tried in turn on the
routed top, each judged by the flat clock, the flat timing and the sign-off
command's slack and clocks checks.

.. table:: Trials on the routed top (run 037)

   ============================================  =========  ===========  ==========  ======
   Change                                        Flat skew  Insertion    Port skew   Hold
   ============================================  =========  ===========  ==========  ======
   None (late bound 20 ps)                       111.5 ps   600.9 ps     not run     not run
   Late clock gates moved up a level             182.7 ps   671.9 ps     not run     not run
   Buffers of one load taken out, bound 20 ps    95.1 ps    584.4 ps     not run     not run
   Gates with few registers hung on the gate     110.1 ps   599.5 ps     not run     not run
   Buffers of one load taken out, bound 40 ps    81.5 ps    573.9 ps     pass        +6.4 ps
                                                                         (slew 136
                                                                         ps at TT)
   Far intake registers behind a repeater at     81.5 ps    573.9 ps     45.9 ps     not run
   the registers
   Far registers behind a copy of the gate's     102.6 ps   573.9 ps     not run     not run
   buffer at the registers
   Far registers moved beside the others         87.2 ps    574.0 ps     setup -180  not run
                                                                         ps
   Repeater halfway, or near the gate a small    82.4 ps    573.9 ps     40.8 ps     +2.8 ps
   buffer and a copy
   And a second hold round after the route       82.4 ps    573.9 ps     40.8 ps     +6.5 ps
   And early intake registers delayed            78.5 ps    573.9 ps     36.8 ps     +6.5 ps
   ============================================  =========  ===========  ==========  ======

The last row meets the flat skew goal of 90 ps, the insertion limit of 595
ps, the port skew goal of 40.5 ps and the hold goal of 5 ps. Sign-off's
slack, electrical and clocks checks pass on the top with setup +25.6 ps,
and the flat timing of both levels passes in ``func`` and ``func30`` with
every tile budget covering the top's part.

The tile of that build does not meet its power goal:

.. code-block:: text

   Class                             Before (mW)  After (mW)  Change (mW)
   Clock tree and clock gates             0.430       0.557       +0.128
   Registers                              0.467       0.487       +0.020
   Hold buffers                           0.130       0.151       +0.021
   Total                                   1.589       1.757       +0.168

Before is a build of release 1.5's tile on this machine, after the tile of
run 037 with the new core margins. With the margins of release 1.5 the same
RTL gave 1.680 mW, with the clock tree 0.042 mW above release 1.5. The
tree of the new margins holds 393 clock buffers against 337, and why it
grew was not found in this run. A trial with two rows of north margin as
well gave the tile 1.677 mW at 59.6% placed, within both goals, but the top
built around that tile missed the port skew limit (49.5 ps at an intake
register, against 41.55 ps in ``func30``) with the same rules, so the main
line keeps one row.

``make release-compare`` against release 1.5 (build commit 333347b) finds
all 42 case files equal and 730 of the workload's 736 ROIs at the same edge
in all 256 bits. ROIs 1 to 6 leave 2 edges earlier, at edges 122 to 127
instead of 124 to 129, since the workload's first configuration beat of 18
writes no longer waits for four quiet cycles and the tiles' idle flags
before it starts.

5 Open items
============

* The tile misses its power goal of 1.70 mW (1.757 mW), so release 1.6 has
  no release build, no renewed ``runs/signoff.csv``, no ``--release`` run,
  no views check and no power at 30 cycles.
* On the last build the top's sign-off ran only its slack, electrical and
  clocks checks and its figure checks, and the tile its figure checks. The
  tile's full sign-off ran on earlier builds of the repaired RTL and passed
  but for its record check. The top's full sign-off did not complete on any
  build of the repaired RTL.
* The rules of section 4 were tried on this one build of the top.
* The case generator no longer writes the committed ``resets`` files, whose
  ring flag differs (README, section 4).
