.. ============================================================================
.. 029_top_clock_tree.rst    Port references and the top's clock tree for hold
.. ============================================================================

==============================================
Run 029: port references and clock tree
==============================================

1 Run
=====

This run changes the layout flow's port constraints at both levels and the
top's clock tree, and rebuilds both levels from the clock tree on. The RTL
and the floorplans are those of release 1.0. The builds ran on 8 threads
in the working tree, the last at commit 288a579, and the sign-off command
ran the ``slack``, ``clocks``, ``electrical``, ``placement``, ``routing``,
``power`` and ``ir`` checks of the top, and every check of the tile. Its
routed DEFs of both levels equal those of the release build (run 031) byte
for byte.

2 Cause
=======

The top's hold at FF was +0.6 ps in release 1.0 (run 028), on
``ihit_data[242]`` into ``inner_intake.held_data[242]``, and 4,469 hold
buffers stood in the routed top. Three causes stood behind it.

* The flow read its port budgets from the register nearest the mean clock
  arrival of both corners at once, and chose it on a tree without wires.
  Sign-off chooses the register nearest the mean one corner at a time, on
  the extracted wires. On the path above the flow counted from
  ``outer_write.write_data[16]`` (292.9 ps early at FF) and sign-off from
  ``outer_write.counts[5][34]`` (284.4 ps), and the flow read 12.8 ps of
  slack where sign-off read 0.6 ps. Its hold margin of 12 ps was spent on
  that gap.
* The tree builder put two levels of buffers under each clock gate of the
  intake data registers, balanced against the rest of the tree, which
  clocked these registers up to 14 ps (FF) after the mean. Every hit port
  needed hold buffers (1,886).
* The register files' gates hung on the end of a leaf, 30 ps (FF) after the
  flops that write them, against the files' hold time of 50 ps (1,396
  buffers).

3 Fix
=====

* The layout constraints of both levels take each port's reference from
  ``flow/port_references.tcl``: of the registers on the harder side of both
  corners' means for the port's critical checks (an input's reference no
  earlier than the slow mean and no later than the fast mean, an output's
  the other way round), the one nearest both means. Each stage reads the
  constraints once its wires are estimated or extracted. Sign-off's own
  constraints are unchanged and still take the register nearest the mean.
  The flow's references lay within 1.1 ps of the means in every stage, and
  0.000 ps on the kinder side. The hold margins fall from 12 to 6 ps.
* The register files' write gates hang on the latest tree net that clocks
  them no later than 60 ps (SS) before the mean, through branch buffers
  sized to the target. The read gates stay on their leaf: they sit behind
  the engine's own gate, whose subtree has no earlier net near them, and
  their inputs took 27 buffers.
* The intake data gates (82 gates of 488 flops) come off the clock before
  the tree. After it, they get a net of their own with a root buffer at
  their centre, the tree builder builds a tree for that net alone, and the
  root is tapped from the latest tree net, with buffers in front of it,
  that clocks the flops no later than 36 ps (SS) before the mean on the
  tree stage's estimate of the wires. Gates whose
  flops lie over 20 um apart drive them through a buffer. The valid and
  header registers (``held``, ``present``, ``capture``) stay on the main
  tree, since their setup from the hit ports is the tightest of the intake
  (run 022, section 7).

The clock tree log reads, on the wires that the tree stage estimates:

::

   Clock tree: 5 intake data gates drive their registers through a buffer
   Clock tree: intake delay buffer intake_clock_delay75360 BUFx6f_ASAP7_75t_L, registers at 460.3 ps
   Clock tree: 82 intake data gates on a tree of their own, root BUFx4_ASAP7_75t_L at (13.9, 149.8)
     on intake_clock_delay_net74960, registers 455.8 to 469.3 ps for 453.5

4 Trials
========

Each trial below was built to the routed top and read by the sign-off
command's ``clocks`` and ``slack`` checks and the project's flat clock
check. The figures are at SS unless named.

.. table:: Clock tree trials of the top

   ================================  ===========  ===========  ==========  ==========  ===========
   Trial                             Flat         Flat skew    Port skew   Clock slew  Hold at FF
                                     insertion                             at TT       (sign-off)
   ================================  ===========  ===========  ==========  ==========  ===========
   Release 1.0 (run 028)             556.4 ps     52.1 ps      27.2 ps     37.9 ps     +0.6 ps
   Pin latency of -45 ps built by    615.2 ps     97.0 ps      48.9 ps     28.5 ps     +8.4 ps
   the tree builder                  (fails)                   (fails)
   Own intake tree, 40 ps, ICGx3     551.9 ps     99.6 ps      43.9 ps     56.8 ps     +0.7 ps
   Own intake tree, 36 ps, ICGx4     551.8 ps     101.2 ps     45.7 ps     49.5 ps     +6.5 ps
                                                  (fails)      (fails)
   Own intake tree, 36 ps, ICGx3     550.2 ps     94.4 ps      41.0 ps     62.4 ps     +0.1 ps
                                                                           (fails)
   Final: 36 ps, ICGx3, spread       555.0 ps     83.7 ps      32.2 ps     45.4 ps     +7.0 ps
   buffers
   ================================  ===========  ===========  ==========  ==========  ===========

Read in sign-off's extraction of the final top, the intake data registers
stand 2.1 to 19.5 ps (13.2 ps on average) before the mean at SS and 11.6 ps
before to 4.0 ps after it (4.0 ps before on average) at FF. The tree stage's
estimate had put them 22 to 35 ps before the mean at SS: the routed branch
of the intake tree is about 20 ps slower than its estimate, which the
choice of tap did not foresee. The register files' write clocks stand 26 to
55 ps (SS) and 14 to 33 ps (FF) before the mean.

Asked for pin latencies, the tree builder delayed the rest of the tree by
about 35 ps to meet them, past the insertion limit of 595 ps. An advance of
40 ps put the earliest intake flop 99.6 ps before the latest register of
both levels (``outer_write.write_data``, 552 ps), at the limit of 100 ps.
The header flops of a beat lie up to 60 um from the other flops of their
gate, and an ICGx3 gave them 62.4 ps of clock slew at TT, over the limit of
60 ps, until a buffer at their centre took over.

5 Hit-port path
===============

The hold path of ``ihit_data[242]`` into ``inner_intake.held_data[242]`` at
FF, in the flow (its own constraints and extraction) and in sign-off (its
constraints and its extraction of the same database), reads as follows.

.. table:: One hit-port hold path at FF

   ==========================  ==============  ==============  ==============  ==============
   Figure                      Flow, 028       Sign-off, 028   Flow, 029       Sign-off, 029
   ==========================  ==============  ==============  ==============  ==============
   Reference register          write_data[16]  counts[5][34]   stage_hits[1]   ld_valid[2]
   Reference clock, early      292.9 ps        284.4 ps        274.9 ps        272.7 ps
   Capture clock, late         325.0 ps        329.9 ps        294.0 ps        298.1 ps
   Hold buffers on the path    1 (27.7 ps)     1 (28.5 ps)     1 (28.2 ps)     1 (28.7 ps)
   Slack                       +12.8 ps        +0.6 ps         +24.2 ps        +19.6 ps
   ==========================  ==============  ==============  ==============  ==============

The flow and sign-off now count from registers 2.2 ps apart, where they
were 8.5 ps apart, and read the path 4.6 ps apart, where they read it
12.2 ps apart. The rest of the gap is the extraction of the port's own net
and of the tree.

6 Hold buffers and timing
=========================

The routed top's hold buffers by class (``make hold-buffers``) and the
sign-off figures of the top are listed below against release 1.0.

.. table:: Hold buffers of the routed top

   ======================  ==========  ==========
   Class                   Run 028     Run 029
   ======================  ==========  ==========
   Scan shift              195         221
   Hit ports               1,886       1,544
   Other input ports       2           11
   Register file inputs    1,396       27
   Merge columns           5           0
   Output ports            743         59
   Tile inputs             0           0
   Other                   242         1,047
   In all                  4,469       2,909
   ======================  ==========  ==========

.. table:: Sign-off timing of the top

   ======================  ==========  ==========
   Figure                  Run 028     Run 029
   ======================  ==========  ==========
   Setup at SS             +64.6 ps    +58.0 ps
   Setup at TT             +166.1 ps   +158.9 ps
   Setup at FF             +221.1 ps   +218.2 ps
   Hold at SS              +10.9 ps    +14.3 ps
   Hold at TT              +4.1 ps     +10.6 ps
   Hold at FF              +0.6 ps     +7.0 ps
   Port skew               27.2 ps     32.2 ps
   Placed cells            38,207      36,078
   Cell area               6,388 um2   6,119 um2
   Power                   93.08 mW    92.11 mW
   ======================  ==========  ==========

The hit ports' own slack, read with the project's constraints on the
flow's extraction of the routed top (the views check's figures of runs 030
and 031, which sign-off's reading of the same paths follows to within
1 ps), is listed below.

.. table:: Least slack of the hit ports

   ======================  ==========================  ==========================
   Figure                  Release 1.0                 Release 1.1 (run 031)
   ======================  ==========================  ==========================
   Setup at SS             +64.3 ps, ohit_data[252]    +74.6 ps, ohit_data[252]
   Hold at SS              +10.6 ps, ohit_valid        +12.6 ps, ohit_data[255]
   Hold at TT              +4.8 ps, ohit_valid         +9.4 ps, ohit_data[255]
   Hold at FF              +1.3 ps, ihit_data[242]     +8.0 ps, ihit_data[105]
   ======================  ==========================  ==========================

The setup path of ``ohit_data[252]`` into ``outer_intake.held`` still
carries a hold buffer placed for the port's data register (``hold82612``,
69.3 ps at SS on the flow's extraction), and its slack rose by 10.3 ps with
the tree's new arrivals. The class "other" grew by 805 buffers, on paths from the intake data
registers, which now launch earlier, into ``outer_write``, ``inner_pack``
and ``configuration``. The output ports lost 684 buffers with the flow's
own references for outputs. The tile's setup at SS fell from +35.1 to
+29.1 ps with its new references, and its hold at FF is +10.0 ps.

7 What stays open
=================

The hit ports still carry 1,544 hold buffers, so a minimum input delay of 0
is not met without padding. With 5% OCV on about 290 ps of clock path at
FF, the reference register's early clock and the capture register's late
clock lie about 29 ps apart when both sit at the mean, and the uncertainty
of 8 ps and the hold time come on top. A hit port whose own path is a port
buffer of about 17 ps needs its capture register about 22 ps (FF) before
the mean, about 36 ps at SS, while the routed intake registers stand 4 ps
(FF) before it on average. The intake flops spread over about 17 ps of
clock arrival, so moving the whole group far enough would put the earliest
beyond the port skew of 44.55 ps at SS, and the trials above put the skew
across both levels at its limit of 100 ps already at an advance of 40 ps
on the tree stage's estimate. The register files' inputs are answered
(27 buffers left).

8 Not checked
=============

The top's sign-off in this run left out the checks that the release build
runs (DRC, LVS, antennas, gate simulation, equivalence and the rest), and
the project's own checks other than the flat clock check were not run on
it. The release build (run 031) runs all of them on layouts equal to these.
