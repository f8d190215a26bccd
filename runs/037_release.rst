.. ============================================================================
.. 037_release.rst    Configuration beats without a drain, release 1.6
.. ============================================================================

============================================================
Run 037: configuration beats at the stated rate, release 1.6
============================================================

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

A beat of n writes costs n + 2 cycles, 3 for a beat without writes, and
one more when its last write is a mask write. The only waits in the runs came in ``config``, whose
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
the top, beside other jobs. On the release's build commit e717105 the
same run passed its 8 steps in 13.8 minutes, 10.8 of them in the bench
step, beside the release build's sign-off runs.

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
tree of the new margins holds 393 clock buffers against 337, and section
5 traces why it grew. A trial with two rows of north margin as
well gave the tile 1.677 mW at 59.6% placed, within both goals, but the top
built around that tile missed the port skew limit (49.5 ps at an intake
register, against 41.55 ps in ``func30``) with the same rules, so the main
line keeps one row.

``make release-compare`` against release 1.5 (build commit 333347b) finds
all 42 case files equal and 730 of the workload's 736 ROIs at the same edge
in all 256 bits. ROIs 1 to 6 leave 2 edges earlier, at edges 122 to 127
instead of 124 to 129, since the workload's first configuration beat of 18
writes no longer waits for four quiet cycles and the tiles' idle flags
before it starts. The compare now reads these six moves from a committed
list with their reason, and fails on any other difference, on a listed
move that does not happen and on a listed edge that is wrong, as was seen
with a list that gave ROI 6 edge 126.

.. code-block:: text

   equal    730 at the same edge in all 256 bits
   moved    6 of 6 listed moves at their new edge, equal in all 256 bits
   compare PASS

5 Closure of the tile's power
=============================

The tile's clock tree was read leaf by leaf with ``make power-breakdown``.
Of the tree's 0.557 mW, 0.51 mW went to the ungated part: 51 clock gates
and 43 registers, 21 of them spare flip-flops, which the tree builder
balanced against the gated branches with chains of buffers. The builder
aims its leaves at a slew that follows the rows' room, 35.7 ps in the
tile's rows and 37.5 ps with the other margins, and it gave the ungated
part 83 of the tree's 393 buffers. The trials below were each built to
sign-off's power check on the tile.

.. table:: Tile clock tree trials (run 037)

   ==============================================  ===========  ============
   Tile                                            Power        Clock
                                                   (sign-off)   buffers
   ==============================================  ===========  ============
   Margins of one north and two south rows         1.757 mW     393
   Margins of 1.08 um on all sides (60.6% placed)  1.680 mW     352
   Two north rows                                  1.677 mW     368
   One north row, leaves aimed at 45 ps            1.629 mW     380
   And a buffer after the root, mean held at 208   1.646 mW     381
   ps (release build)
   ==============================================  ===========  ============

With the aim of 45 ps the ungated part has 46 buffers where it had 83. The
faster tree clocked the tile's registers about 15 ps earlier, and the top
built around that tile had a flat insertion of 618 ps, over the limit of
595 ps, since the top's tree and the tile's budgets count on the tile's
insertion. A buffer after the root, of the size that brings the mean
register arrival nearest 208 ps at SS, restores the insertion of before.
The tile of the release build has 1.646 mW against the goal of 1.70 mW,
0.446 mW of it in the clock network as sign-off counts it, at 59.3%
placed.

6 Closure of the top
====================

The top built around the new tile was closed by the following changes, in
this order, each judged on the routed top by the flat clock, the flat
timing and sign-off's slack, electrical and clocks checks.

* A setup repair that rebuilt logic had hung an XOR gate on
  ``ihit_data[250]`` beside its buffer, which sign-off's port buffer item
  failed. The ports' buffers are now restored after the last repair of each
  level, at the tile's global route and at the end of the top's ECO. A
  trial that restored them at the tree stage as well changed the global
  route's repair, which rebuffered 4,275 nets.
* With the tile's views alone, a repair rebuffered the broadcast tree until
  its top part reached 582 ps against the budget of 520 ps in ``func30``.
  Once the tree is built, the top's layout now times each group of tile
  inputs against the tile's budget from the tile's clock pin plus its
  insertion budget, less 15 ps, and the top part is 434.3 ps. A trial
  that widened the budgets to 550 and 580 ps moved the top's tree until
  ``bc_*``, ``stall`` and ``ld_*`` went over them (568, 464 and 531 ps), and
  was not kept.
* A late leaf now counts by its latest register and moves only where its
  earliest stays within the bound, and the step runs up to three times.
  One round had left a gated ``inner_pack`` register late behind a slowed
  parent, at a flat skew of 91.5 ps; three rounds gave 83.2 ps.
* That build placed 48 spare groups, 576 spares or 1.87% of the placed
  standard cells, over the floorplan check's 1.5 +- 0.3%, since the reach
  added 10 groups to the 38. The top now starts from 32 groups and places
  41, 492 spares or 1.46%.
* On that build sign-off gave hold +3.2 ps at SS on ``ihit_data[72]``,
  under the goal of 5 ps, where the flow's repair had kept 11 ps. The
  late-leaf step lowered the mean clock arrival at SS from 494.1 to 480.9
  ps after the ECO stage had chosen the registers that the port budgets
  count from, so its repairs timed the hit ports against a reference 13 ps
  later than the mean. The stage now chooses them again after the moves
  and on the wires of the second hold round. The hold repair then added
  113 buffers where it had added 45, and sign-off's hold is +7.1 ps.

.. table:: Routed tops of the closure (run 037)

   ====================================  =========  =========  ==========  =======  ==========
   Build                                 Flat skew  Insertion  Port skew   Hold     Setup,
                                                                                    ``func30``
   ====================================  =========  =========  ==========  =======  ==========
   Late leaves in three rounds, 38       83.2 ps    577.3 ps   28.2 ps     +5.6 ps  +10.1 ps
   spare groups
   32 spare groups                       73.3 ps    543.6 ps   19.0 ps     +3.2 ps  +22.0 ps
   And references found again (release)  73.5 ps    543.7 ps   19.1 ps     +7.1 ps  +1.4 ps
   ====================================  =========  =========  ==========  =======  ==========

The intake registers of the release build stand at about the mean clock
arrival, not 26 ps before it as the tree stage placed them, because the
late-leaf step moves the mean after the intake's tree is tapped. The port
skew is therefore 19.1 ps, on the late side of ``held_data[79]``, and the
hit ports' hold is bought with buffers. The least setup slack, +1.4 ps in
``func30`` at SS, is on ``orbit_rst`` into ``outer_intake.held``. Sign-off
counts that port from ``crossings.slot_bcid[95]``, a gated register whose
late arrival lies 12 ps after the mean of the registers' midway arrivals,
while the flow's repair counted it from a register near the mean and kept
9.6 ps. The flat timing check, which counts from a register at the mean,
gives +3.12 ps on the same path.

7 Release build
===============

Build commit e717105 holds the sign-off record of the last build above,
written by sign-off on that layout. A clean clone of it was built and
signed off: ``make signoff``, then ``make views``, ``make views-check``,
``make hold-buffers``, ``make beat-cost`` and ``make power30``, with
``signoff run --release`` of each level beside them. The steps and their
results are listed below.

.. table:: Release build of run 037

   ==============================  ========  ==========================================
   Step                            Time      Result
   ==============================  ========  ==========================================
   Both levels to GDS and views    250 s     placed and routed DEFs of both levels
                                             equal to the last build above byte for
                                             byte
   ``make signoff``                2,527 s   SIGNOFF PASS for ``roi_tile`` (27
                                             passed) and ``malabo_roi`` (29 passed);
                                             floorplan checks 19, 33, 18 and 32
                                             passed; every own check and
                                             ``release-compare`` passed
   ``signoff run --release``       1,731 s   SIGNOFF PASS, ``roi_tile``
   ``signoff run --release``       4,106 s   SIGNOFF PASS, ``malabo_roi``
   ``make views``                  624 s     the views of both levels in the three
                                             modes
   ``make views-check``            759 s     86 of 86 items on each level
   ``make power30``                1,067 s   both levels, figures below
   ==============================  ========  ==========================================

The runs went side by side on 15 cores, so their times are longer than
alone. The verdicts of ``make signoff`` and of the floorplan checks read:

.. code-block:: text

   SIGNOFF PASS roi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   pass  492 spare cells are 1.46% of 33655 standard cells, target 1.5% +- 0.3
   pass  33122 logic cells within 26.7 um of a spare group (farthest load_slew55899), limit 30 um
   pass  utilization 50.9%, target 52% within 2 points

The top's sign-off goals and its least slacks read:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   setup/func30/SS 0.001444 ns (at least 0), orbit_rst to outer_intake.held$_SDFF_PP0_/D
   hold/func/FF 0.007098 ns (at least 0), roi_ready to roi_output.roi_data[165]$_DFFE_PP_/D
   port_skew/func/SS/clk 0.019077 ns (at most 0.04455), inner_intake.held_data[79]$_DFFE_PP_/CLK at 0.5033, mean 0.4842

The lock check of sign-off has no lock to compare with in the clean
clone's folder and is not applicable there.

The figures of both levels against release 1.5 (run 036) are listed below.
Setup is at SS and hold at FF, each the least over the modes.

.. table:: Sign-off figures of run 037 against run 036

   ================================  ==============  ==============  ==============  ==============
   Figure                            Tile, 036       Tile, 037       Top, 036        Top, 037
   ================================  ==============  ==============  ==============  ==============
   Setup, ``func``                   +52.4 ps        +52.7 ps        +72.9 ps        +61.4 ps
   Setup, ``func30``                 +22.4 ps        +22.7 ps        +12.9 ps        +1.4 ps
   Hold                              +9.4 ps         +8.8 ps         +7.4 ps         +7.1 ps
   Port skew                         11.3 ps         15.3 ps         36.6 ps         19.1 ps
   Clock slew, TT                    31.9 ps         31.3 ps         55.3 ps         44.8 ps
   Power, ``func``                   1.589 mW        1.646 mW        78.83 mW        79.12 mW
   Static drop, worse rail           0.14%           0.17%           1.25%           1.24%
   Routed cells                      21,954          22,804          37,295          36,256
   Cell area                         3,934 um2       4,061 um2       6,444 um2       6,237 um2
   Wire length                       0.117 m         0.119 m         1.170 m         1.162 m
   ================================  ==============  ==============  ==============  ==============

The flat timing of both levels gives a clock insertion of 543.7 ps and a
skew of 73.5 ps (run 036: 566.7 and 79.2 ps). In ``func30`` the broadcast
and stall paths into all 16 tiles have +165.9 and +177.8 ps of setup at
SS, and the port paths +3.12 ps, the least on ``orbit_rst``. Hold at FF
is +66.4 and +119.0 ps on those paths and +11.09 ps on the ports. Every
tile budget covers the top's part in both modes.

.. code-block:: text

   pass  insertion delay 543.7 ps at inner_pack.stage_hits[96]$_DFFE_PP_/CLK, limit 595 ps
   pass  skew 73.5 ps from broadcast_phase.word_payload[0]$_DFF_P_/CLK (470.2 ps) to inner_pack.stage_hits[96]$_DFFE_PP_/CLK, limit 90 ps
   pass  roi_tile         0 SLVT of  22804 cells,   0.0%, limit 25%
   pass  malabo_roi      51 SLVT of  36256 cells,   0.1%, limit 25%
   9 of 9 tile budgets cover the top's part in func30

The top's hold buffers are counted by ``make hold-buffers`` below by class.

.. table:: Hold buffers of the routed top

   ======================  ==============  ==============
   Class                   Run 036         Run 037
   ======================  ==============  ==============
   Scan shift              204             223
   Hit ports               1,784           1,482
   Other input ports       12              3
   Register file inputs    345             15
   Merge columns           0               1
   Output ports            0               0
   Tile inputs             0               0
   Other                   595             838
   In all                  2,940           2,562
   ======================  ==============  ==============

Power at 30 cycles a crossing is sign-off's power of the ``spaced30`` case
at 831 ps in ``func30`` (``make power30``), with its drop, as in run 036.

.. table:: Power and drop at both grades (TT, run 037)

   ===========================================  ==============  ==============
   Figure                                       ``func``,       ``func30``,
                                                workload at     spaced30 at
                                                891 ps          831 ps
   ===========================================  ==============  ==============
   Tile, sign-off                               1.646 mW        2.428 mW
   Tile, drop of the worse rail                 0.17%           0.18%
   Top with 16 tiles at 1.646 mW, sign-off      79.12 mW        78.17 mW
   Top, drop of the worse rail                  1.24%           1.21%
   Top with the tiles' clock and registers      79.12 mW        79.27 mW
   scaled by 30 / 28 (estimate)
   ===========================================  ==============  ==============

The tile's run follows ``u_tile_0``, which is busier in the ``spaced30``
case than the mean tile, so its 2.428 mW would overstate the tiles. The
last row adds to sign-off's top figure the tiles' clock and register power
in ``func`` (0.446 and 0.515 mW each) times 2/28, for a crossing that takes
30 cycles of the same work. All lie within the goal of 84.2 mW.

8 Open items
============

* The top's least setup slack is +1.4 ps in ``func30`` at SS (section 6).
* The top's clock rules of sections 4 and 6 were tried on the builds of
  this run alone.
* The case generator no longer writes the committed ``resets`` files, whose
  ring flag differs (README, section 4).
* Four of the top's 30 drawn mutants and one of 20 in control logic
  survive, and in the tile two of 30 beside the one of 20 of earlier
  releases (README, section 4).
