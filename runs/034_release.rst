.. ============================================================================
.. 034_release.rst    Release 1.4, power recovery of both levels
.. ============================================================================

=============================================================
Run 034: release 1.4, power recovered at the same clock
=============================================================

1 Power of release 1.3 by group
===============================

The sign-off power of release 1.3 (run 033, build commit 9c27e7c), broken
down by ``make power-breakdown`` (``scripts/power_breakdown.py``) from the
sign-off runs of its clean clone before any change of release 1.4. The
breakdown reads sign-off's ``power/instances.tsv``, the activity of the
workload and the register files' Liberty views, and fails unless its parts
add up to sign-off's figures within 0.5%. A register file's clock-pin power
is its pin toggles on the workload times the Liberty energy of 1.345 pJ an
edge. The fixed power of the limits (1.5 mW for each 128x64 file, 0.6 mW
for each 32x46 file, 11.1 mW in all) and the files' leakage are counted
apart, since no gate recovers them. Clock tree and clock gates are the
cells whose outputs carry a clock in sign-off's own timing session. Each
tile counts with the power of its own run (1.585 mW). Every figure is at TT
on the workload run, as sign-off computes it.

.. table:: malabo_roi by class (run 033)

   ================================  ==========  =========
   Class                             Power (mW)  Share (%)
   ================================  ==========  =========
   Register-file read clock (rclk)       16.611       17.7
   Register-file write clock (wclk)      11.252       12.0
   Register-file other pins               0.262        0.3
   Register-file fixed power             11.100       11.9
   Register-file leakage                  1.418        1.5
   Clock tree and clock gates             9.609       10.3
   Registers                              8.191        8.8
   Hold buffers                           0.272        0.3
   Spare cells                            0.060        0.1
   Other logic                            9.438       10.1
   Standard-cell leakage                  0.025        0.0
   Tiles (16 x roi_tile)                 25.367       27.1
   Total                                 93.605      100.0
   ================================  ==========  =========

.. table:: malabo_roi by unit (run 033)

   ================  ==========  =========
   Unit              Power (mW)  Share (%)
   ================  ==========  =========
   arbiter                0.059        0.1
   broadcast              0.099        0.1
   broadcast_lane         0.127        0.1
   broadcast_phase        0.348        0.4
   configuration          0.024        0.0
   crossings              0.017        0.0
   engine_gate            0.003        0.0
   errors                 0.012        0.0
   g_column[0]            1.203        1.3
   g_column[1]            0.972        1.0
   g_column[2]            1.005        1.1
   g_column[3]            0.707        0.8
   inner_intake           0.385        0.4
   inner_memory          15.929       17.0
   inner_pack             0.899        1.0
   inputs                 0.013        0.0
   load_phase             0.110        0.1
   load_row               0.303        0.3
   load_rows              1.233        1.3
   outer_intake           0.423        0.5
   outer_memory          24.917       26.6
   outer_write            1.264        1.4
   roi_output             1.069        1.1
   stall_source           0.001        0.0
   top-level logic        1.576        1.7
   clock tree             9.398       10.0
   repair buffers         5.570        6.0
   port buffers           0.241        0.3
   hold buffers           0.272        0.3
   spare cells            0.060        0.1
   fillers and taps       0.000        0.0
   tiles                 25.367       27.1
   Total                 93.605      100.0
   ================  ==========  =========

The register files' clock pins take 27.9 mW, 30% of the top: the read
clocks 16.6 mW and the write clocks 11.3 mW. The inner files' read clocks
toggle 1.21 x 10^9 times a second each, on every inner hit that is
broadcast, so the six of them draw 9.8 mW where one lane's word is used.
The outer files' write clocks toggle 1.43 x 10^9 times a second each, on
every outer write whatever its mask, and their read clocks 1.01 x 10^9
times, on each of the 16 rows of a load whatever its count. These are the
groups that section 2 goes at first. The clock tree and clock gates take
9.6 mW, the registers 8.2 mW, the repair buffers that drive the broadcast
and load buses 5.6 mW, and the hold buffers 0.27 mW. Standard-cell leakage
is 0.025 mW at TT, so a change of flavour would recover almost nothing on
the sign-off figure.

.. table:: roi_tile by class (run 033)

   ================================  ==========  =========
   Class                             Power (mW)  Share (%)
   ================================  ==========  =========
   Register-file read clock (rclk)        0.000        0.0
   Register-file write clock (wclk)       0.000        0.0
   Register-file other pins               0.000        0.0
   Register-file fixed power              0.000        0.0
   Register-file leakage                  0.000        0.0
   Clock tree and clock gates             0.442       27.9
   Registers                              0.462       29.1
   Hold buffers                           0.133        8.4
   Spare cells                            0.029        1.8
   Other logic                            0.510       32.2
   Standard-cell leakage                  0.010        0.7
   Tiles                                  0.000        0.0
   Total                                  1.585      100.0
   ================================  ==========  =========

.. table:: roi_tile by unit (run 033)

   ================  ==========  =========
   Unit              Power (mW)  Share (%)
   ================  ==========  =========
   back                   0.015        0.9
   back_gate              0.001        0.0
   config_registers       0.007        0.5
   fifo                   0.026        1.7
   front_gate             0.003        0.2
   queue                  0.259       16.3
   slots                  0.077        4.9
   top-level logic        0.386       24.3
   clock tree             0.418       26.4
   repair buffers         0.160       10.1
   port buffers           0.072        4.5
   hold buffers           0.133        8.4
   spare cells            0.029        1.8
   fillers and taps       0.000        0.0
   Total                  1.585      100.0
   ================  ==========  =========

The tile draws 1.585 mW: its clock tree and gates 0.44 mW (28%), its
registers 0.46 mW, its hold buffers 0.13 mW and its other logic 0.51 mW.
Its leakage is 0.010 mW at TT.


2 Power changes and their gains
===============================

Each change below goes at a group of section 1, and its gain is measured by
sign-off's power method on the routed top of run 034 with the workload's
activity, against run 033. The register files' clock-pin power is booked
from their pin toggles on the workload, at 1.345 pJ an edge.

.. table:: Changes by group (run 033 against run 034)

   ==========================  ==============================  ==================  ======  ======  ======
   Group                       Change                          Pin toggles each,   Before  After   Gain
                                                               per s               (mW)    (mW)    (mW)
   ==========================  ==============================  ==================  ======  ======  ======
   Inner files, read clocks    Each lane's read clock and      1.21 x 10^9 to      9.793   1.632   8.161
                               enable follow a read enable of  2.0 x 10^8
                               its own lane
   Outer files, write clocks   Each macro's write clock opens  1.43 x 10^9 to      9.620   4.956   4.664
                               only where the write mask has   2.5 to 9.6 x 10^8
                               bits in it
   Outer files, read clocks    Each macro's read clock opens   1.01 x 10^9 to      6.818   4.150   2.668
                               only where the row's count      2.5 to 8.3 x 10^8
                               passes its first slot
   Inner files, write clocks   None: already gated by each     2.0 x 10^8          1.632   1.632   0
                               lane's write enable
   ==========================  ==============================  ==================  ======  ======  ======

The three changes take 15.49 mW off the register files' clock pins, from
27.86 to 12.37 mW. The outer macros are read and written less the further
their bits lie in the row: macro 0 (slots 0 and 1) is read on 8.3 x 10^8
edges a second and macro 4 (slot 7) on 2.5 x 10^8, since the workload's
rows seldom fill all eight slots. The inner lanes' read clocks now toggle
as often as their write clocks, once for each inner hit.

The other groups were examined and left as they are in this release:

* Clock tree and clock gates, 9.3 mW. The late-leaf step of section 4
  moves 54 leaves and removes 9 tree buffers, which took 0.30 mW off the
  group. A tree of fewer levels for the west block would take more, but
  needs a plan of its own.
* Registers, 8.2 mW. 6,459 of the top's 8,263 registers already sit
  behind one of its 1,167 clock gates. The 1,804 on the free clock are the
  merge columns' stages (1,028), the writers' stages of ``outer_write``
  (337) and ``inner_pack`` (319) and 120 others; the merge columns' flops
  draw 1.9 mW. Gates for them were not tried in this release.
* Hold buffers, 0.42 mW (0.27 mW in run 033). They follow the intake
  advance, which the port skew goal sets (section 4).
* Standard-cell leakage, 0.025 mW at TT, sign-off's power corner. A swap
  to the R flavour where timing allows would recover a part of that alone.

.. table:: malabo_roi by class, run 033 and run 034

   ================================  ===========  ==========  ===========
   Class                             Before (mW)  After (mW)  Change (mW)
   ================================  ===========  ==========  ===========
   Register-file read clock (rclk)        16.611       5.782      -10.829
   Register-file write clock (wclk)       11.252       6.588       -4.664
   Register-file other pins                0.262       0.283       +0.021
   Register-file fixed power              11.100      11.100        0.000
   Register-file leakage                   1.418       1.418        0.000
   Clock tree and clock gates              9.609       9.313       -0.296
   Registers                               8.191       8.233       +0.041
   Hold buffers                            0.272       0.424       +0.152
   Spare cells                             0.060       0.059       -0.001
   Other logic                             9.438       9.699       +0.261
   Standard-cell leakage                   0.025       0.025       -0.001
   Tiles (16 x roi_tile)                  25.367      25.367        0.000
   Total                                  93.605      78.289      -15.316
   ================================  ===========  ==========  ===========

.. table:: malabo_roi by unit, run 033 and run 034

   ================  ===========  ==========  ===========
   Unit              Before (mW)  After (mW)  Change (mW)
   ================  ===========  ==========  ===========
   arbiter                 0.059       0.058       -0.001
   broadcast               0.099       0.122       +0.023
   broadcast_lane          0.127       0.107       -0.020
   broadcast_phase         0.348       0.349       +0.001
   configuration           0.024       0.024        0.000
   crossings               0.017       0.017        0.000
   engine_gate             0.003       0.003        0.000
   errors                  0.012       0.014       +0.002
   g_column[0]             1.203       1.242       +0.039
   g_column[1]             0.972       0.928       -0.044
   g_column[2]             1.005       1.049       +0.044
   g_column[3]             0.707       0.688       -0.020
   inner_intake            0.385       0.388       +0.002
   inner_memory           15.929       7.729       -8.200
   inner_pack              0.899       0.908       +0.009
   inputs                  0.013       0.013        0.000
   load_phase              0.110       0.111        0.000
   load_row                0.303       0.316       +0.013
   load_rows               1.233       1.225       -0.007
   outer_intake            0.423       0.424       +0.001
   outer_memory           24.917      17.556       -7.361
   outer_write             1.264       1.223       -0.041
   roi_output              1.069       1.061       -0.008
   stall_source            0.001       0.001        0.000
   top-level logic         1.576       1.683       +0.108
   clock tree              9.398       9.191       -0.207
   repair buffers          5.570       5.768       +0.199
   port buffers            0.241       0.241        0.000
   hold buffers            0.272       0.424       +0.152
   spare cells             0.060       0.059       -0.001
   fillers and taps        0.000       0.000        0.000
   tiles                  25.367      25.367        0.000
   Total                  93.605      78.289      -15.316
   ================  ===========  ==========  ===========

The top draws 78.29 mW, 15.32 mW (16.4%) below run 033 and 5.9 mW under
the goal of 84.2 mW. The repair buffers of the broadcast and load buses
(+0.20 mW) and the hold buffers (+0.15 mW) rose a little. The tile is
unchanged at 1.5854 mW against its goal of 1.59 mW: its RTL, settings and
routed DEF are those of run 033.


3 Run
=====

A fresh clone of commit f9db86a, with an empty build folder, ran

::

   make synth-tile synth-top route-tile gds-tile views-tile route-top gds-top views-top
   make signoff
   make views
   make views-check
   make hold-buffers
   make power-breakdown POWER_BREAKDOWN_LEVEL=malabo_roi
   make power-breakdown POWER_BREAKDOWN_LEVEL=roi_tile
   signoff run signoff/roi_tile.toml --release --out build/signoff/roi_tile_release
   signoff run signoff/malabo_roi.toml --release --out build/signoff/malabo_roi_release

with the layout stages on 8 threads and the view writers on 4. The steps
took 244 s, 4,551 s, 348 s, 319 s, under a second, 5 s and under a second,
and the two release runs, which ran beside ``make signoff``, 1,087 s and
2,316 s. Every step ended with status 0 but ``make views-check``, which
failed two items of the top (section 8). Both levels give SIGNOFF PASS in
``make signoff`` (27 and 29 checks passed) and in ``--release``, the
floorplan check passes on both levels placed and routed (19, 33, 18 and 32
items), and every own check and ``make release-compare`` pass.
``make signoff`` signs off ``roi_tile`` and ``malabo_roi``, then runs the
floorplan check on both levels placed and routed, the own checks and the
comparison of the workload's ROIs with release 1.3.

The placed and routed DEFs of both levels equal those of the build in the
project's own folder byte for byte, and the tile's routed DEF equals that
of run 033. The trials of section 4 and the breakdown of section 2 come
from that folder. The clone stood in a folder with no copy of the locked
limits beside it, so the sign-off command's ``lock`` check had nothing to
compare there (N/A). In the project's own folder beside them the ``lock``
check of both levels passed on the same sources.

4 Clock tree plan
=================

The trials below were built on one placement of the top, the base of
release 1.4 with its RTL of commit dcc22e7, and differ from the clock tree
stage on. Each was signed off in its clock and slack checks.

.. table:: Trials of the intake advance and the late-leaf step

   ========  ===========  ===========  ==========  =========  ==========  =========  =========
   Advance   Late leaves  Port skew    Earliest    Hit-port   Hold        Flat skew  Setup at
   (SS)      moved        at SS        intake      hold       buffers in  over both  SS
                                       register    buffers    all         levels
   ========  ===========  ===========  ==========  =========  ==========  =========  =========
   30 ps     no           39.4 ps,     -26.2 ps    1,652      2,823       not run    +54.5 ps
                          late side
   36 ps     no           38.4 ps,     -34.9 ps    1,591      3,075       81.8 ps    +31.1 ps
                          late side
   40 ps     no           40.1 ps,     -40.1 ps    1,293      2,857       not run    +33.7 ps
                          intake
   36 ps     leaves only  33.8 ps,     -33.8 ps    1,591      3,093       86.5 ps    +32.4 ps
             (parents     intake
             kept)
   36 ps     leaves and   not run      not run     not run    not run     not run    +7.5 ps
             gates, two                                                              (flow)
             rounds
   36 ps     leaves,      33.6 ps,     -33.6 ps    1,591      3,080       83.5 ps    +32.5 ps
             empty        intake
             parents
             removed
   ========  ===========  ===========  ==========  =========  ==========  =========  =========

The last row is release 1.4. In the first three the late side of the port
skew is set by the registers along the west edge (``inner_pack``,
``outer_write``, ``configuration``), 30 to 42 ps after the mean in
sign-off, where the tree stage's estimate put them 14 ps after it. The
fourth moved 53 leaves but left the parents of whole groups without loads
and loaded their upper nets, so a gated ``inner_pack`` stage became the
latest register over both levels (563.3 ps). The fifth also moved clock
gates, 349 moves in two rounds: on the flow's extraction the registers of
the first round came to 569.3 ps on average, later than the bound that
chose them, the mean rose from 482.7 to 490.7 ps, and the top's setup fell
to +7.5 ps, so it was not signed off. The sixth removes a parent left without loads and
moves 54 leaves; the latest register is then at 560.3 ps.

5 Results against release 1.3
=============================

.. table:: Figures of release 1.4 against release 1.3

   ======================================  ====================  ====================
   Figure                                  Run 033               Run 034
   ======================================  ====================  ====================
   Tile: setup SS, hold FF (sign-off)      +36.8 ps, +9.9 ps     +36.8 ps, +9.9 ps
   Top: setup SS, TT, FF                   +32.7, +155.0,        +32.5, +147.6,
                                           +216.4 ps             +209.5 ps
   Top: hold SS, TT, FF                    +9.0, +11.0, +5.7 ps  +8.0, +9.0, +1.1 ps
   Port budgets, both modes                met                   met
   Port skew at SS: top, tile              44.22 ps, 14.0 ps     33.6 ps, 14.0 ps
   Clock slew at TT: top, tile             46.4 ps, 31.5 ps      43.3 ps, 31.5 ps
   Broadcast and stall into all 16 tiles   met                   met; setup +111.7 and
   (flat)                                                        +160.3 ps at SS, hold
                                                                 +70.4 and +178.0 ps at
                                                                 FF
   Flat skew over both levels              94.1 ps               83.5 ps
   Insertion delay (flat)                  541.3 ps              560.3 ps
   Utilization, placed: tile, top region   58.5%, 51.2%          58.5%, 50.6%
   Static drop: tile, top (worse rail)     0.15%, 1.89%          0.15%, 1.27%
   SLVT share                              0%                    0%
   Die areas                               6,436 and 138,479     6,436 and 138,479
                                           um2                   um2
   Crossing rate, ROI latency              28 cycles, 11 edges   28 cycles, 11 edges
   Scan through every chain                2 and 32 chains       2 and 32 chains
   Four-state run                          pass                  pass
   Spare cells: tile, top                  294 in 21 groups,     294 in 21 groups,
                                           528 in 44             516 in 43
   Spare share placed: tile, top           1.68%, 1.56%          1.68%, 1.57%
   Spare reach: tile, top                  16.3 um, 23.8 um      16.3 um, 23.8 um
   Power: top, tile                        93.61 mW, 1.585 mW    78.29 mW, 1.585 mW
   Hold buffers of the top                 2,678                 3,080
   Views check: tile, top                  59 of 59, 59 of 59    59 of 59, 57 of 59
   ======================================  ====================  ====================

Every locked limit holds in sign-off at both levels. Every expected-output
file that the case generator writes equals that of release 1.3's patched
copy byte for byte, and on the workload the 736 ROIs of the new base equal
those of release 1.3's changed top at the same edge in all 256 bits
(``make release-compare``).

6 Hold buffers
==============

The hold buffers of the routed top by class, as ``make hold-buffers``
counts them, are listed below.

.. table:: Hold buffers of the routed top

   ======================  ===============  ===============
   Class                   Run 033          Run 034
   ======================  ===============  ===============
   Scan shift              281              209
   Hit ports               1,088            1,591
   Other input ports       8                4
   Register file inputs    41               18
   Merge columns           0                450
   Output ports            0                0
   Tile inputs             0                0
   Other                   1,260            808
   In all                  2,678            3,080
   ======================  ===============  ===============

The hit ports take 503 more buffers, since the intake registers stand up to
33.6 ps before the mean where release 1.3's stood up to 44.2 ps before it.
The merge columns take 450, launched and captured inside the columns, where
release 1.3's took none; the cause in the new tree was not traced. The other
class falls by 452.

7 Layout
========

.. image:: 034_top_route.png
   :width: 600
   :alt: Routed top level with its sixteen tiles (run 034)

The routed top of run 034 (``make layout-pictures``).

8 Misses and weaknesses
=======================

* ``make views-check`` fails two of the top's 59 items. At SS the top's
  Liberty views give ``ihit_data[249]`` 146.33 ps of setup slack where the
  routed database gives 141.27 ps, a gap of 5.06 ps in ``func`` and 5.07
  ps in ``shift`` against the tolerance of 5 ps, and 30.83 ps of hold slack
  where the database gives 35.02 ps. Release 1.3's largest gap was 3.94 ps,
  at ``ihit_data[250]``. The delivered constraints give every port its
  sign-off slack, and OpenSTA reads none more kindly, at both levels. The
  path runs from the pin through 28.1 ps of wire to a buffer and on to
  ``inner_intake.capture``. The view's pin capacitance of 8.85 fF, against
  the routed net's 16.58 fF, gives the port driver the same delay (16.68
  ps) but a slew of 35.3 ps at the pin where the database has 64.8 ps, and
  the view's arcs carry the faster slew down the wire, since the pin load
  is matched to the driver's delay alone. A fix needs the view writer to
  weigh the slew too, and a new build.
* The top's least hold slack at FF is +1.1 ps on an inner register file's
  read address, which rests on the file's typical-only view.
* The hit ports take 1,591 hold buffers, and the merge columns 450.
* The late-leaf step moves only leaves driven by a tree buffer; registers
  behind clock gates keep their place, and the latest register over both
  levels is one of them.
* The tree stage's estimate of the west edge's leaves lies 25 ps under
  sign-off's, and the cause was not found.
* Gates for the merge columns' free-running flops were not tried.
* The mutants that survive are those of release 1.3.

9 Not checked
=============

* The DRC deck ran on the windows that the sign-off command draws, 36 of
  70 in the tile and 282 of 1,408 in the top.
* The register files are black boxes in DRC and LVS, with typical-only
  timing.
* The trials of section 4 were signed off in their clock and slack checks
  alone, except the last, which is the release.
