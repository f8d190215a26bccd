.. ============================================================================
.. 017_top_closure.rst    Top of the 16-entry queue closed at SS and FF
.. ============================================================================

==================================================
Run 017: top of the 16-entry match queue closed
==================================================

1 Run
=====

This run takes the fix of design review finding DR-14 (a match queue of 16
with a threshold of 14) into the design, with the tile outline and top plan
of run 014, and closes the top's timing that run 014 missed by 102.9 ps. The
RTL is that of commit c3b2eef. Both levels were built by ``make`` from
synthesis to GDS on 8 threads, the top's routed database was repaired by the
new ECO stage, and both were judged by the sign-off command.

2 Cause
=======

Run 014 listed three groups of paths that cross a large part of the die in
part of a cycle or behind logic.

* ``rst_n`` entered at the south-west corner with 355 ps of its budget used
  and cleared the ROI output and error registers at the east end, about
  650 um away (-102.9 ps).
* The broadcast register at the centre of the spine was loaded through the
  lane select of the inner memory's row in the west block, about 230 um and
  eight gates away (-52.6 ps).
* The load-bus copy under column 3 was loaded from the outer memory's output
  through the count mask, about 380 um away (-35.5 ps).

3 Fix
=====

The RTL takes each of these paths off the cycle budget, with no change of
throughput or latency.

* The ROI output queue and the error flags reset from the registered copy of
  ``rst_n``, like the rest of the block. Only the two ready registers next
  to the pin keep the pin's reset. The interface specification, sections 1
  and 10, states the sequence.
* A lane select register beside the inner memory feeds the broadcast
  register with no logic between. The first inner hit reaches the broadcast
  register 24 edges after the strobe instead of 23, and the ROI latency from
  the broadcast register stays 11 edges.
* An outer row register beside the outer memory, after the count mask, feeds
  the four load-bus copies. Swaps and loads each pass one more register, so
  a load still reaches a tile's shadow slots one edge after the swap.

The layout flow gained an ECO stage (``flow/eco.tcl``) between detailed
routing and fill. It extracts the routed wires, repairs setup and hold with
margins of 10 and 12 ps, takes the wires off every net whose pins changed or
moved and routes them again. The upper-layer rule for ``rst_n``'s nets of
run 014 was dropped, since those paths no longer exist.

4 Clock insertion delay
=======================

The first route of this run met timing, but the project's flat check of the
clock read 627.7 ps of insertion delay at SS against the limit of 595 ps, at
the shadow slots of tiles 4 and 8. Both levels had grown with the die: top
registers came from 575.0 to 616.1 ps and tile registers from 543.2 to
627.7 ps. The tile's own tree took 259.4 ps to its latest register, of which
about 27 ps was the buffer that clocked its front and shadow gates late, and
its clock pin sat at the east end of the spine edge, 50 um from where the
tree fanned out. The top's tree reached every tile pin at 325 to 374 ps.

Four changes were kept, each judged by a route to the end and the flat
check. A variant that routed the clock on M6 and M7 only read 640.1 ps and
was dropped, and one that kept the tree from waiting for hold gave the same
tree as without it.

.. table:: Flat insertion delay at SS after routing

   ===================================================  ============  ==========
   Change                                               Insertion     Skew
   ===================================================  ============  ==========
   First route                                          627.7 ps      84.5 ps
   Tile: clock pin mid-edge, no late gate buffers,      594.8 ps      88.0 ps
   reset budget 460 ps; top: own gates for the
   broadcast register and the load-bus copies
   Top: leaf clusters of 40 registers within 60 um      577.4 ps      75.1 ps
   Final build, after the ECO's slew step               577.3 ps      75.0 ps
   ===================================================  ============  ==========

The late gate buffers had been added when ``bin_id`` and ``rst_n`` reached
the gate enables late. ``bin_id`` now has a budget of its own, and the top
reached every tile's ``rst_n`` with at least 167 ps to spare, so the tile's
budget for it went from 580 to 460 ps. The tile then routes at +17.0 ps setup
at SS and +8.5 ps hold at FF, and its own tree takes 216.8 ps. The engine's
gated clock no longer runs as one tree into the spine, which took the spread
from the gate to its last register from 302.7 to 259.6 ps but did not move
the latest register by itself.

5 Results
=========

The stages of the top are listed below, each at its end, for the first
route and for the final build with the changes of section 4 and the ECO's
slew step. The stages before the ECO estimate the wires from the placement
or the global route.

.. table:: Top stages

   ==========================  ==========================  ==========================
   Stage                       First route                 Final build
   ==========================  ==========================  ==========================
   Synthesis                   22,667 cells                22,684 cells
   Placement, top region       53.1%, worst +42.2 ps       53.1%
   Clock tree and repair       WNS 0.0, hold +9.5 ps       WNS 0.0, hold +11.2 ps
   Global route, before and    -109.8 and 0.0 ps           -108.1 and -35.6 ps
   after its repair
   Global route overflow       2,713 tracks, none short,   3,032 tracks, none short,
                               0.4% of the die over        0.5% of the die over
                               100%, tightest 132%         100%, tightest 134%
   Detailed route              0 violations                0 violations
   Routed, flow's extraction   +21.1 ps setup at SS,       -22.0 ps setup at SS,
                               +0.2 ps hold at FF          +5.6 ps hold at FF
   ECO                         1,690 hold buffers,         32 cells resized for
                               3,145 nets routed again     setup, 1,507 hold
                                                           buffers, 9 drivers for
                                                           slew, 3,277 nets routed
                                                           again
   Final, flow's extraction    +19.3 ps setup at SS,       +0.7 ps setup at SS,
                               +10.4 ps hold at FF         +12.3 ps hold at FF
   ==========================  ==========================  ==========================

The first route went through sign-off's timing checks before the ECO stage
existed: setup +32.7 ps, hold -6.0 ps at FF on ``ohit_data[255]`` into the
outer beat register. After the ECO all timing checks passed, and the
electrical check found ten pins over the slew limit of 320 ps, the worst
459 ps, on long nets that the repairs before routing had estimated below it.
The design repair on the extracted wires, tried next in the ECO, buffered
about 2,000 nets into and over the tiles and left -252.5 ps, so the ECO now
gives the driver of each pin over the limit its next drive strength, or a
buffer beside it. One pin stays over the limit (section 7).

6 Sign-off
==========

Both levels were signed off from this build, the tile first, each run
recording its figures in ``runs/signoff.csv``. The tile passes (SIGNOFF
PASS): setup +38.5 ps at SS, hold +6.7 ps at FF, 2.52 mW on the workload,
0.12% of static drop, no DRC marker, 100% of lines and branches covered and
29 of 30 and 19 of 20 mutants caught. The top's verdict and figures are
listed below.

.. table:: Sign-off of the top (run 017)

   ==========================  ==================================================
   Item                        Result
   ==========================  ==================================================
   Verdict                     SIGNOFF OPEN: 26 checks pass, ir, drc and
                               electrical are open
   Setup and hold              +22.5 ps at SS, +11.0 ps at FF (+29.5 ps at SS)
   Port skew, clock skew       22.3 ps and 52.0 ps, within the limits
   Power on the workload       150.5 mW, with 119.5 mW in the register files
                               and tiles
   Static drop                 10.06% on VDD, 9.84% on VSS (limit 2.5%)
   DRC                         96 M4.S.2 and 38 M4.W.5 markers, all inside the
                               register files' outlines
   Electrical                  one pin over the slew limit, 403.5 ps at SS
   Coverage and mutants        100% of lines and branches, 27 of 30 and 19 of
                               20 mutants caught
   Gate simulation, LVS,       pass, and the tile's own whole run of this
   equivalence, levels         build is found
   ==========================  ==================================================

The lines below are from the sign-off log.

::

   OPEN  ir           0 of 2 items passed, 523 s
           fail drop/VDD: 10.058 % (at most 2.5), 70.4 mV at inner_memory.g_lane[2].macro (4.12, 46.128)
           fail drop/VSS: 9.8444 % (at most 2.5), 68.9 mV at inner_memory.g_lane[0].macro (4.12, 9.072)
   OPEN  drc          3 of 5 items passed, 2274 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN malabo_roi (not signed off): 26 passed; open: ir, drc, electrical

The project's own checks were run on the final netlists and parasitics of
both levels. The lines below are from their logs.

::

   pass  insertion delay 577.3 ps at load_rows.ld_hits[1097]$_DFFE_PP_/CLK, limit 595 ps
   pass  skew 75.0 ps from u_tile_13/back.g_layer[3].product_z.high_carry[10]$_DFF_P_/CLK (502.3 ps) to load_rows.ld_hits[1097]$_DFFE_PP_/CLK, limit 100 ps
   pass  broadcast setup at SS: worst slack 132.4 ps at u_tile_3/input_index[1]$_DFF_P_/D, 0 tiles below zero
   pass  broadcast hold at FF: worst slack 44.4 ps at u_tile_10/input_data[1]$_DFF_P_/D, 0 tiles below zero
   pass  stall setup at SS: worst slack 142.1 ps at u_tile_12/config_registers.gate.gate/ENA, 0 tiles below zero
   pass  stall hold at FF: worst slack 135.1 ps at u_tile_6/front_gate.gate/ENA, 0 tiles below zero
   pass  roi_tile         0 SLVT of  26266 cells,   0.0%, limit 25%
   pass  malabo_roi       0 SLVT of  42501 cells,   0.0%, limit 25%
   32 passed, 0 failed                (scan shift through 2 tile and 32 top chains)
   52 passed, 0 failed                (four-state run)
   FIGURE tile_burst_cycles_per_crossing 33.40   (bench-limits, fails)

7 Not checked
=============

The top is not signed off. Its static drop is four times its share and is
open, since the denser grid of run 016 was tried on its own and is not in
this build. The DRC markers inside the register files stand as a fault of the
sign-off command, for which ``make macro-markers`` stands in. One pin,
``hold102028/A``, stays over the slew limit on a net that the router takes
250 um round the crowded east end of the spine. The alternation of bursts in
one tile misses the crossing rate (``make bench-limits``). The top's hold at
FF was repaired to a margin of 12 ps by the ECO, and sign-off read it at
+11.0 ps.
