.. ============================================================================
.. 033_release.rst    Release 1.3, spare cells and a metal-only change
.. ============================================================================

==================================================================
Run 033: release 1.3, a base with spare cells and a metal-only ECO
==================================================================

1 Run
=====

A fresh clone of commit 9c27e7c, with an empty build folder, ran

::

   make synth-tile synth-top route-tile gds-tile views-tile route-top gds-top views-top eco-synth metal-gds metal-views
   make signoff
   make views
   make views-check
   make metal-eq metal-paths metal-report metal-pictures hold-buffers
   make layout-check-tile
   signoff run signoff/roi_tile.toml --release --out build/signoff/roi_tile_release
   signoff run signoff/malabo_roi_metal.toml --release --out build/signoff/malabo_roi_metal_release

with the layout stages on 8 threads and the view writers on 4, and ``make
hold-buffers`` pointed at the changed top's database. The steps took 337 s,
6,668 s, 2 s, 355 s, 83 s and 1 s, and the two release runs, which ran
beside ``make signoff``, 1,433 s and 2,018 s. ``make signoff`` builds the
views of both levels and signs off ``roi_tile``, ``malabo_roi`` and
``malabo_roi_metal``, then runs the floorplan check on both routed levels,
the own checks on the base top and on the changed top, the ROI compare and
the LEF compare. The release run of
``signoff/malabo_roi.toml`` was not made, since release 1.3 delivers the
changed top.

The placed and routed DEFs of both levels and of the changed top equal
those of the build in the project's own folder byte for byte, and so do the
report, paths and pictures of the change. The floorplan check on the placed
top and the count of the base top's hold buffers come from that build.

The clone stood in a folder with no copy of the locked limits beside it, so
the sign-off command's ``lock`` check had nothing to compare there (N/A).
In the project's own folder beside them the ``lock`` check of the tile, of
the base top and of the changed top passed on the same sources.

2 The base
==========

Release 1.3 builds both levels again from the RTL at commit cd2ed70. The one
RTL change is the z-range flag of release 1.2 (bit 254 of the ROI word,
``z_edge``, the interface specification, sections 3.4 and 4.2), which now
stands in the output queue of the top, in the reference model and in the
case generator instead of a patch. The tile's RTL is unchanged. Every
stimulus file stays byte for byte as it was, and the expected ROIs change
in bit 254 only.

Synthesis gives 16,177 cells in the tile, as in release 1.1, and 22,761 in
the top, the count that the patched top of release 1.2 had. Both levels
then get spare cell groups after the first placement (the Malabo-ROI
specification, section 6.7), so the placed and routed cells and every
layout figure of the base differ from release 1.2.

3 Spare cells
=============

The spare figures of both levels, from the floorplan check on the placed
and routed DEFs, are listed below. Fill, decap and taps are not counted as
standard cells.

.. table:: Spare cells of run 033

   ===============================  ====================  ====================
   Figure                           ``roi_tile``          ``malabo_roi``
   ===============================  ====================  ====================
   Groups                           21 of 14 spares and   44 of 12 spares and
                                    a tie                 a tie
   Spares                           294                   528
   By type, each group              3 INVx2, 2 NAND2x1,   2 INVx2, 2 NAND2x1,
                                    2 NOR2x1, AOI21x1,    NOR2x1, AOI21x1,
                                    OAI21x1, XOR2x1,      OAI21x1, XOR2x1,
                                    OA21x2, AO32x1,       AO221x1, OR2x2,
                                    BUFx4, SDFHx1         BUFx4, SDFHx1
   Share of the standard cells,     1.68% of 17,480       1.56% of 33,934
   placed
   Share of the standard cells,     1.37% of 21,512       1.44% of 36,581
   routed
   Share of the standard cell       0.96% placed, 0.87%   1.12% placed, 1.06%
   area                             routed (34.0 um2)     routed (65.4 um2)
   Farthest logic cell from a       16.3 um               23.6 um placed,
   group                                                  23.8 um routed
   Farthest register file pin                             17.6 um
   Farthest intake, output queue                          18.4, 18.5 and
   and error flag cell                                    13.5 um
   ===============================  ====================  ====================

Every group holds the mix and its tie, every spare input is tied and every
output open, and every spare flip-flop is clocked from ``clk`` through
buffers alone. The share target is 1.5% +- 0.3, the area share at most 1.5%
and the reach 30 um. The check passes 19 of 19 items on the placed tile, 18
of 18 on the routed tile and 32 of 32 on the routed top. On the placed top
it passes 33 of 33, with a utilization of 51.2% against the target of 52%
+- 2. On the routed DEFs it prints the utilization (64.3% in the tile,
53.3% in the top) without judging it.

The check was seen to fail on a copy of the placed tile in which one
spare NAND2x1 of group 5 was swapped for a NAND2xp5 and every group but
one was moved to a corner. It failed two items:

::

   FAIL  21 spare groups of the mix and a tie (..., NAND2x1 41, NAND2xp5 1, ...); groups off the mix: 1 5
   FAIL  17165 logic cells within 93.9 um of a spare group (farthest _26990_), limit 30 um

The spare groups of the routed top are shown below, with the spares that
the metal-only change uses and their nets marked apart (``make
metal-pictures``). The change's cells lie along the spine between the
intake in the west block and the error flags at the east end.

.. image:: 033_spare_cells.png
   :width: 600
   :alt: Spare groups of the routed top and the spares used by the metal-only change (run 033)

4 The metal-only change
=======================

4.1 Cones and spares
--------------------

The change of release 1.3 clears the error flags at each orbit reset
(the interface specification, section 6). It is the patch set
``eco/orbit_flags_*.patch``, which adds one register (``orbit_started``)
and a few gates to ``error_flags.sv`` and one output to
``crossing_control.sv``. ``make eco-source`` applies it to a copy of the
sources, and the copy is synthesized with the top's script. The cone
finder compares the next state of every register of the routed base with
the patched netlist, each under its own clock gate:

::

   endpoints compared: 15593, differing: 5
     changed: errors.events[2]$_SDFF_PP0_/D
     changed: errors.stat_err[0]$_SDFF_PP0_/D
     changed: errors.stat_err[1]$_SDFF_PP0_/D
     changed: errors.stat_err[2]$_SDFF_PP0_/D
     changed: errors.stat_err[3]$_SDFF_PP0_/D
     new register input: errors.orbit_started$_SDFF_PP0_/D
   cells to add: 9, routed nets reused: 16, pins to connect again: 5

The eight gates of the cone were synthesized again onto the spare types
alone, which gave eleven gates, and the new register takes a spare SDFHx1.
The binding stage puts each gate on the nearest free spare of its type,
places the new register's spare between its D cone and its loads, and
repeats each long net with spare buffers or inverter pairs. The change uses
31 spares, listed below by type.

.. table:: Spares used by the change

   ==========  =====  ===========  ==================================
   Type        Used   Of them      Use
                      repeaters
   ==========  =====  ===========  ==================================
   BUFx4       13     13           Repeaters
   INVx2       7      6            One gate and three inverter pairs
   AOI21x1     4      0            Gates
   OR2x2       3      0            Gates
   NAND2x1     2      0            Gates
   OAI21x1     1      0            Gate
   SDFHx1      1      0            ``orbit_started``
   In all      31     19
   ==========  =====  ===========  ==================================

Each gate lies 0.8 to 28.0 um from the place that its connections gave it,
and each repeater 0.1 to 19.4 um from the straight path of its net. One
AOI21 (``spare_cell_g34_aoi21_0``) lies 28.0 um away, beyond the binding
reach of 25 um. The longest nets reach a reader 233 and 245 um away, with
three repeater stages each. The spare flip-flop ``spare_cell_g07_sdfh_0``
keeps its clock on its leaf of the main tree and its scan input, and its
output, which is also the next scan input of its chain, takes the new
readers.

4.2 Routing
-----------

The nets whose pins changed are 70: the 11 nets of the new gates, the 19 of
the repeaters, the flip-flop's output, 21 routed nets of the base that
gained or lost a pin, and the tie nets of the 18 groups whose spares now
have inputs of their own. Every other net of the top, 41,392 nets with
1,283,047 shapes, was held as special wiring while the 70 were routed, and
their wiring was spliced back into the base (0 unrouted, 0 open). The
router reported 0 violations.

The first route of the change ran on M2 to M7. Its long nets lay beside the
top's clock trunks, and in sign-off's extraction every register of the top
was clocked 0.1 to 6 ps later, 0.59 ps on average. That moved the port
skew at SS from 44.22 to 44.67 ps, against the limit of 44.55 ps, and the
sign-off run of that route failed one item:

::

   fail port_skew/func/SS/clk: 0.044669 ns (at most 0.04455), outer_intake.held_data[25]$_DFFE_PP_/CLK at 0.4187, mean 0.4634; 6 of 819 port registers over

The change is now routed on M2 and M3, under the clock layers (commit
9c27e7c), with the layers changed as listed below. A shape taken away is
a wire or via of one of the 70 nets in the base.

.. table:: Layers changed by the change, in shapes

   =====  ==========  =====
   Layer  Taken away  Added
   =====  ==========  =====
   V1     113         136
   M2     229         993
   V2     178         1,571
   M3     174         858
   V3     83          0
   M4     100         0
   V4     92          0
   M5     123         0
   V5     48          0
   M6     50          0
   V6     50          0
   M7     26          0
   =====  ==========  =====

M1, V7, M8, V8 and M9 and every base layer are unchanged, so the change
needs new masks for M2 to M7 and V1 to V6. The compare of the base and the
changed DEF finds 86,941 cells in each with none added, removed, resized or
moved, and every other net's wiring and the special wiring as in the base.
The LEF of the changed top equals the base's byte for byte. The changed
top is shown routed below.

.. image:: 033_top_route.png
   :width: 600
   :alt: Routed top of release 1.3 after the metal-only change (run 033)

4.3 New paths
-------------

The slack into each register input that the change drives, on the
changed top's extraction with the functional constraints (``make
metal-paths``), is listed below in ps.

.. table:: Slack into the changed register inputs

   ==========================  ========  ========  ========  ========  ========  ========
   Register                    Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
   ==========================  ========  ========  ========  ========  ========  ========
   ``events[2]``               +132.3    +451.1    +332.1    +311.5    +436.0    +227.6
   ``stat_err[0]``             +59.6     +225.8    +273.2    +147.0    +393.3    +100.9
   ``stat_err[1]``             +93.2     +381.5    +295.8    +255.2    +412.4    +182.4
   ``stat_err[2]``             +115.2    +134.7    +312.7    +85.7     +423.0    +56.4
   ``stat_err[3]``             +79.8     +139.8    +285.9    +93.8     +402.6    +66.7
   ``orbit_started``           +180.1    +405.8    +386.3    +283.0    +501.3    +211.5
   ==========================  ========  ========  ========  ========  ========  ========

The worst setup path at SS runs from the registered reset through the
base's load buffers and five spares to ``stat_err[0]``:

::

   inputs.reset_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)            592.8
   load_slew52106/Y (BUFx12f_ASAP7_75t_L)                   797.3
   spare_cell_g23_buf_0/Y (BUFx4_ASAP7_75t_R)               896.7
   spare_cell_g08_nand2_0/Y (NAND2x1_ASAP7_75t_R)           979.7
   spare_cell_g08_inv_0/Y (INVx2_ASAP7_75t_R)              1000.6
   spare_cell_g08_inv_1/Y (INVx2_ASAP7_75t_R)              1062.9
   spare_cell_g34_aoi21_0/Y (AOI21x1_ASAP7_75t_R)          1198.8
   errors.stat_err[0]$_SDFF_PP0_/D                         1204.8
   data required time                                      1264.4
   slack (MET)                                               59.6

On M2 to M7 the same input had +93.4 ps. The nets on M2 and M3 are slower,
and the slew at the inverter pair's output reaches 185 ps at SS.

4.4 Equivalence and frozen figures
----------------------------------

``make metal-eq`` proves the changed routed top equal to the patched RTL,
with the tile a black box and ``scan_en`` and ``test_mode`` at 0. The proof
pairs the spare flip-flop with ``orbit_started`` because the copy of the
netlist that it reads names ``spare_cell_g07_sdfh_0`` after that register.
The layout keeps the spare's own name. The base top, copied the same way,
is refused against the same RTL, so the proof sees the change.

The figures of the sign-off command's ``frozen`` check and goals, against
the routed base top, are listed below.

.. table:: Frozen check and goals of the changed top

   ===================================  =========  ============
   Figure                               Value      Goal
   ===================================  =========  ============
   ``cells_added``                      0          0
   ``cells_removed``                    0          0
   ``cells_resized``                    0          0
   ``cells_moved``                      0          0
   ``nets_rerouted``                    70         70 at most
   ===================================  =========  ============

Ports, pins, pin order, outline, placement, base layers, clock tree, M8,
V8 and M9 show 0 changes.

4.5 The changed top against the base
------------------------------------

The sign-off figures of the base top, of the change routed on M2 to M7 and
of the change routed on M2 and M3 are listed below. The base and the route
on M2 and M3 come from the release build, the route on M2 to M7 from its
sign-off run in the project's folder.

.. table:: Sign-off of the base top and of the changed top

   ==============================  ==============  ==============  ==============
   Figure                          Base            M2 to M7        M2 and M3
   ==============================  ==============  ==============  ==============
   Setup at SS, TT, FF             +32.7, +155.0,  +32.4, +153.2,  +32.7, +154.8,
                                   +216.4 ps       +216.4 ps       +216.3 ps
   Hold at SS, TT, FF              +9.0, +11.0,    +8.7, +11.0,    +9.1, +11.1,
                                   +5.7 ps         +5.7 ps         +5.7 ps
   Mean register clock at SS       462.8 ps        463.4 ps        462.8 ps
   Port skew at SS                 44.22 ps        44.67 ps        44.26 ps
   Clock skew                      89.5 ps         90.2 ps         89.6 ps
   Wire length                     1,168,799 um    1,170,161 um    1,170,265 um
   Power                           93.61 mW        93.62 mW        93.61 mW
   Static drop, VDD and VSS        1.13%, 1.89%    1.13%, 1.89%    1.13%, 1.89%
   Verdict                         PASS            FAIL, clocks    PASS
   ==============================  ==============  ==============  ==============

Routed on M2 and M3, the change leaves every figure of the base within
0.2 ps and adds 1,466 um of wire.

5 The base against release 1.2
==============================

The sign-off figures of release 1.2 (run 032) and of the base of release
1.3 are listed below. The top of release 1.2 is its changed top, which has
the same function as the base of release 1.3. The flat figures come from
the project's flat check. The broadcast, stall and hold buffer figures of
release 1.2 are those of run 031, whose top the ECO of run 032 kept.

.. table:: Release 1.2 against the base of release 1.3

   ===================================  ==================  ==================
   Figure                               Run 032             Run 033
   ===================================  ==================  ==================
   Top setup at SS, TT, FF              +47.0, +156.7,      +32.7, +155.0,
                                        +215.3 ps           +216.4 ps
   Top hold at SS, TT, FF               +14.3, +10.6,       +9.0, +11.0,
                                        +7.0 ps             +5.7 ps
   Top output setup at SS               +166.8 ps           +115.6 ps
   Tile setup at SS, TT, FF             +29.1, +80.5,       +36.8, +79.9,
                                        +97.3 ps            +96.3 ps
   Tile hold at SS, TT, FF              +35.6, +22.1,       +33.8, +20.5,
                                        +10.0 ps            +9.9 ps
   Port skew at SS, top and tile        32.2, 9.5 ps        44.2, 14.0 ps
   Clock slew at TT, top and tile       45.4, 32.8 ps       46.4, 31.5 ps
   Flat insertion delay and skew        555.0, 83.7 ps      541.3, 94.1 ps
   Flat worst setup at SS, hold at SS   +19.5, +10.5,       +20.8, +8.0,
   and FF                               +7.5 ps             +6.8 ps
   Flat port setup at SS                +32.96 ps,          +25.41 ps,
                                        ``roi_ready``       ``roi_ready``
   Flat port hold at FF                 +7.49 ps,           +8.67 ps,
                                        ``ihit_data[105]``  ``ihit_data[242]``
   Broadcast setup at SS, hold at FF    +109.8,             +117.0,
                                        +64.1 ps            +59.0 ps
   Stall setup at SS, hold at FF        +162.9,             +100.6,
                                        +126.8 ps           +152.4 ps
   Synthesized cells, tile and top      16,177, 22,761      16,177, 22,761
   Placed cells, tile and top           21,386, 36,126      21,512, 36,581
   Cell area, tile and top              3,871.9,            3,887.4,
                                        6,123.2 um2         6,182.0 um2
   Power, tile and top                  1.495,              1.585,
                                        92.13 mW            93.61 mW
   Static drop in the tile, VDD, VSS    0.17%, 0.12%        0.15%, 0.12%
   Static drop in the top, VDD, VSS     1.14%, 1.89%        1.13%, 1.89%
   ===================================  ==================  ==================

The least setup slack of the top at SS now lies inside it, from
``broadcast_phase.state[1]`` to ``item_payload[15]``. The least output
setup slack at SS lies at ``ihit_ready`` (+115.6 ps), where release 1.2
had it at ``roi_data``. The least hold slack at FF, +5.7 ps, runs from the
inner intake's ``held_data[139]`` into ``inner_pack.stage_hits[127]``.
Sign-off measured a clock skew of 89.5 ps in the top and 25.2 ps in the
tile.

The port skew of the top at SS, 44.2 ps, lies 0.33 ps under the limit of
44.55 ps. The early intake data registers set it (``outer_intake.held_data
[25]`` at 418.5 ps against a mean of 462.8 ps). The flat skew over both
levels, 94.1 ps, lies 5.9 ps under its limit of 100 ps.

At ``roi_ready`` sign-off gives the base +34.5 ps at SS, against +47.0 ps
in release 1.2 and +58.0 ps in release 1.1. The worst path runs from the
port through the count of spare entries in use into
``roi_output.spare_used[1]``, and passes no gate of the ``z_edge`` logic:

::

   inner_pack.slot_bins[1][88]$_DFFE_PP_/CLK                 498.7
   roi_ready (in)                                            950.4
   _26208_/SN (FAx1_ASAP7_75t_L)                            1168.9
   roi_output.spare_used[1]$_SDFF_PP0_/D                    1228.5
   roi_output.spare_used[1]$_SDFF_PP0_/CLK                  1319.6
   data required time                                       1263.0
   slack (MET)                                                34.5

Its capture register is clocked at 428.6 ps, about 70 ps before the
register that the port budget counts from (498.7 ps), and that advance
costs the path its slack. ``inner_pack.slot_bins[1][88]`` is that
reference register. The flat check reads +25.41 ps on the same port.

The hold buffers of the routed top, as ``make hold-buffers`` counts them,
are listed below by class.

.. table:: Hold buffers of the routed top

   ======================  ===============  ===============
   Class                   Run 031          Run 033
   ======================  ===============  ===============
   Scan shift              221              281
   Hit ports               1,544            1,088
   Other input ports       11               8
   Register file inputs    27               41
   Merge columns           0                0
   Output ports            59               0
   Tile inputs             0                0
   Other                   1,047            1,260
   In all                  2,909            2,678
   ======================  ===============  ===============

The hit ports take 456 fewer buffers. The changed top keeps the base's
2,678 buffers, since the change adds no cell, and ``make hold-buffers`` on
its database gives the same classes.

6 Tests
=======

The own bench runs (``make bench-limits``) passed on the base top and on
the changed top. On the base, ``zedge`` passed with 1,960 edges and 122
ROIs and now requires the first crossing after each of its three resets.
On the changed top the directed run ``orbit_flags`` passed too, with 8,398
edges and 610 ROIs, and so did every other run:

::

   zedge: 1960 edges, 122 ROIs, 0 errors
   BENCH PASS
   orbit_flags: 8398 edges, 610 ROIs, 0 errors
   BENCH PASS

``orbit_flags`` places events of each flag at the strobe edge C that
applies an orbit reset, at C+1 and at C+2, drops the crossing that C
opens, and aligns the block after a reset. The patched testbench checks
at every edge that each flag falls at exactly C+2 and is set within eight
edges of a cause of its own orbit. The case generator asserts that each
situation occurs.

``make eco-compare`` runs the workload on the base's sources and cases and
on the patched copy, with a monitor that writes each ROI transferred at
the port:

::

   workload  base     BENCH PASS TRACE 736 ROIs
   workload  patched  BENCH PASS TRACE 736 ROIs
   ROIs     736 from the base, 736 from the changed sources
   equal    736 at the same edge in all 256 bits
   compare PASS

In the sign-off command the patched copy's bench reaches 691 of 691 lines
and 270 of 270 branches. Its mutants check catches 26 of 30 (2 proved
equivalent) and 19 of 20 in control logic. The survivors are mutants 8,
16, 20, 25 and 109 of the patched copy, at the same places as mutants 7,
15, 19, 24 and 109 of the base, none in the orbit-flag logic. One drawn
mutant fell in it (``orbit_started`` stuck at 1, in ``error_flags.sv``),
and the first random run caught it. The base top reaches 687 of 687 lines
and 269 of 269 branches and catches the same counts.

7 Sign-off
==========

The verdict lines of ``make signoff`` were:

::

   SIGNOFF PASS roi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS malabo_roi_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

``signoff run --release`` gave:

::

   SIGNOFF PASS roi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every run passed its ``record`` check, 24 of 24 items, against
``runs/signoff.csv`` as written in commit 9c27e7c. The figures of the change
there are those of its sign-off run routed on M2 to M7 (section 4.2), and
those of the route on M2 and M3 lie within the check's tolerance of them.

The floorplan check passed on both routed levels and on the placed top
(section 3). The project's own checks all passed on the base top: scan
shift through 2 tile chains of 3,088 and 3,089 flops and 32 top chains of
3,092 to 3,475 flops, the four-state run, the seven runs of ``make
bench-limits``, the engine freeze on the RTL, synthesized and layout
netlists, SLVT share 0%, the flat clock (insertion 541.3 ps, skew 94.1 ps)
and the flat timing of 23 items. On the changed top they passed with the
eight runs of ``make bench-limits``, the flat clock (insertion 541.4 ps,
skew 94.2 ps) and the flat timing of 23 items, with +24.22 ps of setup at
SS on ``roi_ready`` and +8.64 ps of hold at FF on ``ihit_data[242]``. The
ROI compare and the LEF compare passed.

``make views-check`` passed 59 of 59 items at each level on the views of
the tile and of the changed top. OpenSTA 3.1.0 reads no port more kindly
than sign-off, by over 0.0015 ps, and the Liberty views give each port's
routed slack within 3.94 ps at the top and 0.96 ps in the tile. The least
port slack with the delivered views is +8.73 ps of hold at FF on
``ihit_data[242]``.

8 Misses and weaknesses
=======================

* The port skew of the top at SS is 44.2 ps against the limit of 44.55 ps,
  and the change routed on M2 to M7 took it over the limit by 0.12 ps. A
  later change that runs beside the clock trunks can do the same.
* The flat skew over both levels is 94.1 ps with the base top and 94.2 ps
  with the changed top, against its limit of 100 ps, where release 1.2 had
  83.7 ps.
* The new paths meet setup by +59.6 ps at SS on M2 and M3, where they had
  +93.4 ps on M2 to M7, and one spare lies 28.0 um from its place.
* The testbench checks the set of a flag within eight edges of its cause
  and the fall at exactly C+2. The set edge itself is not checked.
* The spare flip-flop is named after ``orbit_started`` only in the copy of
  the netlist that the proof reads, so the delivered netlist and the GDS
  name it ``spare_cell_g07_sdfh_0``. ``orbit_started`` has no reset,
  since a spare flip-flop has no reset pin, and is 0 one edge after the
  first reset edge.
* The cone finder reuses a routed net of the base where random
  simulation gives it the values of a new net and it reads the same
  registers and ports. The proof of the changed top covers that choice,
  and the finder proves nothing itself.
* The utilization target is judged on the placed DEF only, which neither
  ``make ci`` nor ``make signoff`` checks for the top. The floorplan check
  of ``make layout-check-top`` was run here on the placed top of the
  project's build, whose DEF equals the clone's.

9 Not checked
=============

The DRC deck ran on 282 of the 1,408 windows of each top and on 36 of the
70 windows of the tile. The register files' figures rest on their
typical-only views.
