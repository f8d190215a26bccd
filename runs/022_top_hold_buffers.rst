.. ============================================================================
.. 022_top_hold_buffers.rst    Top hold buffers by class and at their cause
.. ============================================================================

==========================================
Run 022: the top's hold buffers by class
==========================================

1 Run
=====

The rebuilt top of run 017 holds 9,067 hold buffers against 22,684 cells
from synthesis. Hold repair adds them at three stages, each to a margin of
12 ps: after the clock tree, on the global route and in the ECO on extracted
wires. This run sorted them by the paths they sit on, removed the two
largest causes in the flow and routed the top again with
``make route-top gds-top``. The RTL is that of commit bfb557c and the tile is
that of run 017, which the changed stage scripts rebuilt unchanged.

Every layout run here used 4 threads. On 4 threads the rebuild of run 017
gave the same database and the same figures as on 8, so it serves as the
reference. The trials of section 5 ran on copies of the build. The repair
probes of section 4 ran the repair of one stage on a saved database of the
reference, in a scratch folder.

2 Hold buffers by class
=======================

``make hold-buffers`` follows each chain of hold buffers back through
repeaters to the pin that launches it and forward to the pins that capture
it, and gives it the first class below that fits. The classes of the
reference are listed below.

.. table:: Classes of hold buffers in the rebuilt top of run 017

   ======================  ============================================  =======
   Class                   Rule                                          Buffers
   ======================  ============================================  =======
   Scan shift              every capture is a scan input                 4,072
   Hit ports               launched by ``ihit_*`` or ``ohit_*``          2,100
   Other input ports       launched by another input port                10
   Register file inputs    a capture on a register file                  1,206
   Merge columns           every capture a D pin of ``g_column``         1,018
   Output ports            a capture on an output port                   70
   Tile inputs             a capture on a tile pin                       1
   Other                                                                 590
   In all                                                                9,067
   ======================  ============================================  =======

The largest groups by launch and capture were ``configuration`` to
``configuration`` (337), ``g_column`` to ``g_column`` (319) and ``load_rows``
to ``outer_write`` (311) among the shift paths, and ``ihit_data`` into
``inner_intake`` (1,068), ``ohit_data`` into ``outer_intake`` (1,032) and
``inner_pack`` into the inner register files' ``wdata_in`` (628) among the
rest. By stage, the database held 4,504 hold buffers after the clock tree,
7,560 after the global route and 9,067 after the ECO.

3 Cause
=======

3.1 Shift paths across the clock tree
-------------------------------------

The top chains are stitched by location after the first placement, before
the tree exists. Of the 8,155 shift paths between top flops, 5,430 joined
flops on different leaves of the tree built later. A hold check takes the
launch clock early (0.95) and the capture clock late (1.05), and gives back
only the derate of the path that both share. Between leaves that part near
the root, the derate of about 170 ps of tree on each side is left. The
path below, whose two branches part after the fifth buffer of the tree, held
three buffers. The shift paths within one leaf held 3 buffers in all. The
lines are from a hold report at FF on the extracted wires.

::

   21.3  132.3 ^ clkbuf_4_2_0_clk/Y (BUFx12f_ASAP7_75t_L)
    0.3  300.7 ^ inner_pack.totals[2][2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   38.3  339.1 v inner_pack.totals[2][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   22.0  361.0 v hold94504/Y (BUFx4_ASAP7_75t_R)
   12.0  373.0 v hold102742/Y (BUFx2_ASAP7_75t_R)
   11.5  384.5 v hold104588/Y (BUFx2_ASAP7_75t_R)
   24.5  150.4 ^ clkbuf_4_2_0_clk/Y (BUFx12f_ASAP7_75t_L)
    1.0  334.9 ^ broadcast_lane.select_bin[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    8.0  342.9   clock uncertainty
  -18.1  324.8   clock reconvergence pessimism
    8.0  332.8   library hold time

Before the clock tree stage's hold repair, 1,011 scan inputs had less than
the margin of 12 ps and 379 had negative slack.

3.2 Padding of ends that meet the margin
----------------------------------------

The router's hold repair also pads ends that already meet the margin,
against coupling that no limit of the design asks for and that sign-off does
not time. It did so at every stage. Repeated alone on the saved databases of
the reference, the repair of the global route stage added 2,924 buffers for
388 ends under the margin, and 419 without the padding. The ECO's first hold
repair added 1,438 for 3 such ends, and 3 without it. The padding also made
up most of the merge columns' class. ``column_data[12]`` of column 0, for
example, had 48.9 ps of hold slack on the global route with its one buffer
and about 19 ps without it, so the margin did not need the buffer. The
flow's own final hold figure was within 1.3 ps of sign-off's in run 017.

3.3 Hit ports
-------------

The port budgets put the earliest data at the mean clock arrival, and the
hold check takes the intake register's clock late with no common path to
share. The 494 registers that the hit data ports reach are clocked at the
mean (286.9 to 304.7 ps early at FF, against 302.2 ps at the reference
register), so each bit needs about 42 ps more than its input buffer gives,
which took four buffers a bit. The path below is typical.

::

    0.1  302.2 ^ crossings.slot_bcid[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.0  302.2 v input external delay
   12.8  316.4 v input89094/Y (BUFx2_ASAP7_75t_R)
   16.6  382.1 v hold92103/Y (BUFx4_ASAP7_75t_R)
    0.9  349.5 ^ inner_intake.held_data[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    8.0  357.5   clock uncertainty
    0.0  357.5   clock reconvergence pessimism
    0.9  358.4   library hold time
         23.8   slack (MET)

3.4 Register files
------------------

The kit's view of the register files asks for 50 ps of hold on every input
at every corner, and their clock pins hang behind a buffer of their own at
the end of a leaf. The read clock of ``outer_memory.g_macro[4]`` arrived at
399.6 ps late at FF, against 281.7 ps at the flop that drives its read
address, and that path held five buffers.

4 Fix
=====

Two changes were made, both in the repair stages of the top's flow.

* The clock tree stage stitches each top chain again once the tree is built
  (``repair(scan_order)``). Each chain keeps its head, entry, exit and tail
  flops and its set of other flops, so its length and inversions stay those
  of the specification, section 2.4. The other flops are ordered along the
  tree: one leaf's flops together in a walk to the nearest, one buffer's
  leaves together, and siblings from the latest clocked to the earliest at
  FF. Repeaters that served only the old order are removed.
* Every hold repair of the top brings ends up to the margin and pads none
  that already meet it (``repair(hold_padding)`` 0, which the router's hook
  turns into its own option). The margin stays 12 ps at all three stages.

The clock tree stage of the routed run printed the line below. The shift
wire is the sum of the distances between the centres of linked flops.

::

   Scan order: 7150 scan inputs moved, 183 repeaters removed, shift wires 53789 um before and 49118 um after

With the new order, 1,857 of the 8,155 shift paths between top flops join
different leaves, and 59 scan inputs have less than 12 ps of hold slack
before the repair (34 negative). The probes of one stage's repair
are listed below, each from the same saved database.

.. table:: Hold buffers added by one repair

   ================================  =============  =============  =============
   Repair                            Padding,       No padding,    No padding,
                                     12 ps          12 ps          6 ps
   ================================  =============  =============  =============
   Clock tree, chains by location    4,422          4,268
   Clock tree, chains along tree     3,134          3,079          2,879
   Global route, reference           2,924          419
   ECO, reference                    1,438          3              1
   ================================  =============  =============  =============

5 Results
=========

5.1 Classes
-----------

The classes before and after are listed below with two trials. The trials
ranked sibling leaves by their latest edge at SS, an earlier form of the
order that moved 7,176 scan inputs. The trial with no padding and a margin
of 12 ps gave 3,275 buffers, close to the routed run's.

.. table:: Hold buffers of the routed top by class

   ======================  ==========  ============  ============  ==========
   Class                   Run 017     Scan order    No padding,   Run 022
                           rebuilt     alone         6 ps
   ======================  ==========  ============  ============  ==========
   Scan shift              4,072       450           213           246
   Hit ports               2,100       2,178         1,989         2,027
   Other input ports       10          7             9             6
   Register file inputs    1,206       1,211         764           880
   Merge columns           1,018       898           12            57
   Output ports            70          63            0             0
   Tile inputs             1           0             0             0
   Other                   590         561           76            171
   In all                  9,067       5,368         3,063         3,387
   ======================  ==========  ============  ============  ==========

Of the 246 buffers left on shift paths, 170 lie between the ``scan_in`` pins
and the head flops, port paths like the hit ports. By stage the routed top
held 3,131 hold buffers after the clock tree, 3,380 after the global route
and 3,387 after the ECO.

A margin of 6 ps at all three stages saved 212 buffers against the trial at
12 ps and left 6.2 ps of hold at FF on the flow's extraction, and its ECO
routed 2,047 nets again to mend setup. The margin stays 12 ps.

5.2 Timing and routing
----------------------

The flow's figures of the reference and of run 022 are listed below, on the
flow's own extraction after fill.

.. table:: Timing and routing of the top

   ================================  ========================  ========================
   Figure                            Run 017 rebuilt           Run 022
   ================================  ========================  ========================
   Setup at SS                       +0.7 ps                   +8.7 ps
   Hold at FF                        +12.3 ps                  +12.6 ps
   Hold at SS                        +32.2 ps                  +13.9 ps
   Setup at FF                       +196.4 ps                 +199.3 ps
   Setup before and after the        -108.1 and -35.6 ps       -119.1 and -12.3 ps
   global route's repair
   Global route overflow             3,038 tracks on 2,379     2,870 tracks on 2,310
                                     edges, 45 short           edges, 37 short
   Tightest spot, east end of the    134%, 0.5% of the die     135%, 0.6% of the die
   spine                             over 100%                 over 100%
   Router violations                 0                         0
   ECO                               1,507 hold buffers,       7 hold buffers,
                                     9 drivers for slew,       no driver for slew,
                                     3,277 nets routed again   70 nets routed again
   Pins over the slew limit          1 (``hold102028/A``,      none
                                     410.2 ps)
   Cells of the final netlist        42,501                    37,237
   Design area                       137,790 um2               137,312 um2
   ================================  ========================  ========================

The worst setup path still runs from ``roi_ready`` into
``roi_output.roi_data[242]`` at the east end. The pin over the slew limit of
run 017 was the input of a hold buffer of the global route stage, on a net
that the router led round the east end of the spine, and that buffer is
gone. The detailed route took 329 s against 533 s, on a shared machine.

6 Sign-off
==========

The sign-off command's ``timing`` group ran on the routed top of run 022.
The lines below are from its log.

::

   FAIL  electrical   13 of 14 items passed, 306 s
           fail pending/slew/*: nothing fails under the pending row malabo_roi:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 308 s
   PASS  clocks       10 of 10 items passed, 732 s
   figures: period_ns=0.891 setup_slack_ns=0.026011 hold_slack_ns=0.011899 timed_endpoints=48886 exceptions=4 excepted_endpoints=0

The pending row of the slew miss was removed, and the ``electrical`` check,
run again alone, passed 13 of 13 items. Sign-off's hold at FF is 0.7 ps
under the flow's own figure, and its worst hold path runs from
``outer_write`` into ``wdata_in[53]`` of ``outer_memory.g_macro[1]``. The
figures are listed below against run 017.

.. table:: Sign-off timing of the top

   ================================  ========================  ========================
   Figure                            Run 017                   Run 022
   ================================  ========================  ========================
   Setup at SS                       +22.5 ps                  +26.0 ps
   Hold at FF                        +11.0 ps                  +11.9 ps
   Port skew at SS                   22.3 ps                   22.6 ps (limit 44.55)
   Clock skew                        52.0 ps                   58.4 ps
   Pins over the slew limit          1                         0
   ================================  ========================  ========================

The project's flat checks of both levels passed on the final netlists and
parasitics. The insertion delay is 573.7 ps (limit 595 ps) and the skew
79.0 ps (limit 100 ps). Over the whole design the worst setup at SS is
27.8 ps and the worst hold at FF 8.5 ps (28.7 and 8.5 ps in run 017). The
stall's setup into the tiles fell from 142.1 to 61.9 ps at ``u_tile_12``,
still met. The scan shift simulation passed all 32 top chains and both tile
chains, and the chain table (length and inversions of each chain) equals
that of the reference.

7 Changes left to the clock tree
================================

Two classes need the clock tree, which this run leaves as it is.

* The hit ports' 2,027 buffers could go if the data registers of
  ``inner_intake`` and ``outer_intake`` (about 490) were clocked about 40 ps
  earlier, one or two levels up the tree. Sign-off holds registers on port
  paths within 44.55 ps of the mean, and they stand up to 13.4 ps after it
  at FF now. The path of section 3.3 has 158.2 ps of setup at SS with its
  four buffers, which take 161.9 ps there. The valid and header registers
  cannot move, since ``outer_intake.beat_ready`` has only 23.4 ps of setup
  from the hit ports.
* The register files' 880 buffers would fall if their clock pins hung about
  50 ps earlier than behind a buffer at the end of a leaf. Setup into the
  files at SS has 133.5 ps and out of them 162.5 ps (run 017).

8 Not checked
=============

Only the ``timing`` group and the ``electrical`` check of the sign-off
command ran on this top. The drop, DRC, LVS, routing, antenna, power and
gate-level checks were not run on it, so the top's open items of run 017
still stand for them. The routed netlist is not proved equal to the RTL, as
before, and the new order is seen only by the scan shift simulation of the
routed netlist, since the floorplan and scan check reads the placed DEF,
which keeps the order of the first placement. The tree changes of section 7
were not tried. The hold at SS fell from 32.2 to 13.9 ps on the flow's
extraction, still above the margin. The times of the runs come from a
machine shared with other work.
