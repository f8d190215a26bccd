.. ============================================================================
.. 023_mutants.rst    Surviving mutants and the stalls run's figures
.. ============================================================================

==================================================
Run 023: surviving mutants and the stalls run
==================================================

1 Run
=====

The sign-off command's testbench and mutant checks (``--only
lock,design,bench,mutants``) were run on both levels twice, on the frozen
RTL of bfb557c. The first run used the testbench and cases of commit
7b7e5b1 and the second those of commit 3a4510d. The lock check failed in
both runs, because the locked limits of both levels hold a die-area goal
that the project's limits files do not hold yet. The other checks are
unaffected by it.

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level. The bars are 26 of 30 and 14 of 20. Both
levels passed them before and after, with the survivors listed below.

.. table:: Survivors of the first run

   =====  ======  =======  ====================================  ==========================================
   Level  Number  Draw     Place                                 Change
   =====  ======  =======  ====================================  ==========================================
   Top    7       all      ``inner_packer.sv``, line 141         the reset of the hit totals of the ring
                                                                 slots lost
   Top    15      all      ``crossing_control.sv``, line 86      the BCID resets to 16 instead of 0
   Top    19      all      ``load_row_register.sv``, line 30     load-bus slots at and above the row's
                                                                 count carry the macro's stale data
                                                                 instead of 0
   Top    100     control  ``malabo_roi.sv``, line 74            the engine's clock gate stays shut in
                                                                 reset while the stall is set
   Tile   5       all      ``roi_tile.sv``, line 303             ``idle`` also falls for a configuration
                                                                 word on the broadcast port
   Tile   92      control  ``roi_tile_slots.sv``, line 46        the active slots' clock gate stays shut
                                                                 in reset
   =====  ======  =======  ====================================  ==========================================

None of the tile's survivors lies in its match queue or its back part.


2 The engine's gate in reset
============================

Mutant 100 takes ``~reset_n`` out of the engine's gate enable. A reset of
two edges or more still resets the engine, because the stall register
clears at the first. A reset of one edge under a stall leaves every engine
register as it was, while the crossing control restarts its ring from 0.
The resets run has had such a reset since the second review (DR-26), and
passed with the mutant. The engine's release pointer stood at 13 and its
load and swap pointers at 14 there, so the restarted ring still read as
having room. The engine loaded and released two empty crossings until its
pointers wrapped to the crossing control's, before the block was aligned
again 65 edges after the reset, and no output changed.

The resets run now ends with a one-edge reset under a stall two crossings
after alignment. Two crossings of 24 inner hits, each pairing with all
eight slots of bin 9, arrive while ``roi_ready`` is low, so the tile's match
queue reaches its threshold and the stall holds until the reset. The orbit
reset and the strobe come at the first edge after the reset, and the next
two crossings must keep their 6 ROIs each and set no flag. With the mutant
the engine's release pointer stays at 1 while the ring restarts at 0, so
the ring reads as full and both crossings are dropped. The lines below are
from a rerun of the mutant.

::

   ERROR edge 3257: stat_err[1] set without a cause
   ERROR edge 7039: crossing 73 (BCID 0): 0 of 6 ROIs
   ERROR edge 7039: crossing 74 (BCID 1): 0 of 6 ROIs
   BENCH FAIL

In the second run mutant 100 is caught by ``test=resets``. On this design
the stall is set from edge 3212, and the reset is at edge 3253.


3 Survivors that no test can catch
==================================

The five other survivors change no output of the top under any input. The
sign-off command could not decide that within its time, so they stay
survivors and are not replaced. The reason for each is given below. The
tile is tested only where it stands in the top, so a change of a tile
output that never reaches a top output cannot be caught.

Top 7, hit totals without reset
   A slot's total is read only by the sequencer, for the slot that it swaps
   next, and only once that slot's crossing has been written and loaded.
   Every kept crossing takes its ring slot at its opening strobe, which
   clears the slot's total one edge before a beat can update it. After a
   reset the take, written, load and swap pointers all start at 0, so
   every slot is opened, and its total cleared, before it is read.

Top 15, BCID reset to 16
   After a reset the block is not aligned until a strobe applies an orbit
   reset, and that strobe loads the BCID with 0 in both designs. Before it,
   every use of the BCID is gated by the alignment: a beat is taken only
   when aligned, held only when the coming state is aligned, and a crossing
   is kept, and its slot's BCID written, only when aligned after the
   strobe. The low four bits of 16 and 0 agree, so even the tags agree for
   the first 3,547 strobes.

Top 19, stale data above a row's count
   A tile marks slot s valid only when the row's count exceeds s, and a
   slot's compare result is gated by its valid bit. The match queue passes
   on only the values of the chosen matching slot, so stale values of an
   invalid slot never reach an ROI. In four states the gated terms are 0
   as well.

Tile 5, ``idle`` low after a configuration word
   The tiles' ``idle`` flags are read only by the sequencer, and only in
   its drain state after four edges without a word in the broadcast path.
   The mutant lowers ``idle`` only at the edge after a configuration word
   leaves the broadcast register, so every value that the sequencer reads
   is unchanged.

Tile 92, active slots without reset
   The active slots and their BCID are read only for an inner hit in the
   tile's input register. After a reset the sequencer sends a swap word
   before the first inner hit of any crossing (its hit state is entered
   only from a swap), and the swap loads every active register from the
   shadow slots, whose valid bits are reset. A tile alone could be given a
   hit before a swap, but the top never sends one.


4 Figures of the stalls run
===========================

The stalls run is the sustained load with random stalls: the workload's
crossings of 24 inner hits and 28 ROIs, crowded tiles, and ``roi_ready``
stalls of one to five cycles, two of 60 cycles, one at every offset from a
strobe, and every other cycle for the round-robin cases. The testbench now
prints the stalls that it applied and what it compared. The figures are
listed below.

.. table:: Stalls run

   ==========================================  =======  ===================
   Figure                                      Value    Source
   ==========================================  =======  ===================
   ``roi_ready`` stalls                        198      ``FIGURE stalls``
   Edges with ``roi_ready`` low                241      ``FIGURE
                                                        stall_edges``
   Crossings whose ROIs were compared          27       ``FIGURE
                                                        crossings``
   ROIs matched with the model                 690      ``FIGURE rois``
   Stalls of the engine                        5        ``make freeze``
   Edges with the engine frozen                55       ``make freeze``
   ==========================================  =======  ===================

The two long stalls are shorter than 60 cycles in the case, because the
short stalls of the next crossing end them. Of the engine's five stalls,
one began with a swap word in the broadcast register and three with an
inner hit there, and four began during a load of the next crossing.

The freeze is checked by assertions inside the RTL modules: the engine's
in ``malabo_roi`` and each tile's front part in ``roi_tile``,
``roi_tile_slots`` and ``roi_tile_config``. The sign-off command's netlist
runs keep only part of them. Its tile runs read the tile's netlist ahead of
the RTL, with the top's RTL around it (seen in their build command on this
build's synthesized tile), so the engine's assertion stays and the tiles'
are gone. Its top runs simulate a macro without a model as its RTL, so
there the tiles' assertions stay and the engine's is gone. The testbench
may not reach inside the design (the sign-off command's design check), and
the top's ports do not show the stall, so the testbench cannot check the
freeze itself. Its port checks see the effect: a broadcast word lost or
taken twice by a tile gives a missing or duplicated ROI.

The own check ``make freeze`` stands in for the engine's assertion on the
netlists. A probe around the testbench watches the pins of all 16 tiles,
which every netlist of the top keeps. It checks at every edge that the
stall is the same at all tiles, and that each tile's broadcast and load
pins hold on every edge after one at which its stall was set out of reset.
A run that never stalls the engine fails it. Its results are listed below.

.. table:: Freeze check

   ======  ============================  ===========================
   Run     RTL                           Synthesized top netlist
   ======  ============================  ===========================
   stalls  5 stalls, 55 frozen edges     5 stalls, 55 frozen edges
   ring    2 stalls, 512 frozen edges    2 stalls, 512 frozen edges
   resets  2 stalls, 294 frozen edges    2 stalls, 294 frozen edges
   burst   30 stalls, 111 frozen edges   30 stalls, 111 frozen edges
   ======  ============================  ===========================

It was seen to fail on two copies of the synthesized netlist. With the
stall pin of ``u_tile_5`` tied low, it reported the stall apart at edge 337
onwards. With the broadcast register's clock gate enabled at all times, it
reported the broadcast and load pins of every tile changed under the stall
at edge 337, and the testbench found ROIs taken twice.


5 Before and after
==================

The figures of both runs are listed below. The testbench times are the
sign-off command's total of the twelve runs on the RTL, under a load
average of about 30 on the 15 cores. Run back to back under the same load,
the twelve runs took 8.67 s before and 8.79 s after.

.. table:: Before and after

   ===================================  =================  =================
   Figure                               7b7e5b1            3a4510d
   ===================================  =================  =================
   Top, mutants over all modules        27 of 30           27 of 30
   Top, mutants in control logic        19 of 20           20 of 20
   Tile, mutants over all modules       29 of 30           29 of 30
   Tile, mutants in control logic       19 of 20           19 of 20
   Twelve runs of the testbench         7.36 s (top),      9.41 s (top),
                                        7.88 s (tile)      9.27 s (tile)
   Resets run                           3,626 edges        4,039 edges
   ===================================  =================  =================


6 Not checked
=============

The freeze check did not run on the layout netlist, because this build
holds no layout. The sign-off command's netlist runs of the tile passed on
its synthesized netlist, every run from all four starts, and failed on the
missing final netlist. Those of the top were not made, because they need
the tile's layout views. The lock check fails until the limits files take
the locked die-area goals. The tile's draw will move when its match queue
changes, and its survivors must then be judged again.
