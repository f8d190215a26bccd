.. ============================================================================
.. 024_tile_mutants.rst    Mutants of the slot-bank tile and the queue threshold
.. ============================================================================

==========================================================
Run 024: mutants of the slot-bank tile and its threshold
==========================================================

1 Run
=====

The sign-off command's testbench and mutant checks (``--only
lock,design,bench,mutants``) ran on both levels on the RTL of 164912f, the
tile with the match queue of 32 entries and four slot banks. The first run
used the cases of 7702ca1 and the second those of acbd1ee, which add a
segment to the ``edges`` and ``ring`` runs. The lock, design and bench
checks passed in both. With the second cases the coverage check of both
levels and ``make bench-limits`` were also run.

The draw of the sign-off command is 30 mutants over all modules and 20 more
in control logic at each level, against bars of 26 of 30 and 14 of 20. The
tile's draw covers the tile's modules in all sixteen copies. The top's draw
places a mutant in one instance only. The survivors of the first run are
listed below.

.. table:: Survivors with the cases of 7702ca1

   =====  ======  =======  ====================================  ==========================================
   Level  Number  Draw     Place                                 Change
   =====  ======  =======  ====================================  ==========================================
   Tile   5       all      ``roi_tile.sv``, line 304             ``idle`` also falls for a configuration
                                                                 word on the broadcast port
   Tile   92      control  ``roi_tile_slots.sv``, line 57        the active slots' clock gate stays shut
                                                                 in reset
   Tile   103     control  ``roi_tile_queue.sv``, line 103       entry 19 is written whenever the free
                                                                 pointer names it, with or without a hit
                                                                 and under the stall
   Tile   106     control  ``roi_tile_queue.sv``, line 103       entry 3 is written for a hit in the input
                                                                 register under the stall
   Top    7       all      ``inner_packer.sv``, line 141         as in run 023
   Top    15      all      ``crossing_control.sv``, line 86      as in run 023
   Top    19      all      ``load_row_register.sv``, line 30     as in run 023
   Top    30      all      ``roi_tile_queue.sv``, line 196, in   the threshold of ``full`` read as 28
                           ``u_tile_2``
   Top    109     control  ``roi_tile_slots.sv``, line 121, in   bank 0 is written for a swap word in the
                           ``u_tile_9``                          input register under the stall
   =====  ======  =======  ====================================  ==========================================

Top mutants 7, 15 and 19 lie in the top's own logic. Run 023 gives the
reason why each changes no output of the top, and that logic has not
changed since.


2 The queue at its depth
========================

At 32 entries the free entry of the queue is its head. Mutants 103 and 106
open one entry's clock gate during a stall, so they overwrite the head, but
only while that entry is the head of a full queue. No sign-off run filled a
queue to 32 and then drained it. The ``resets`` run fills tile 9 to 32 with
its head at entry 2 since ef6965a, but its one-edge reset clears the full
queue.

The ``edges`` run now ends with 32 rounds in tile 5. In each round
``roi_ready`` falls before the tile's first ROI reaches the port. The first
crossing brings three eight-match hits and 21 single-match hits, and the
second 11 single-match hits and 13 unpaired ones. The back part, the ROI
FIFO and the merge take the first two entries before they block, so the
second crossing's eighth single-match hit takes the count to 30. Two more
entries fill the queue, and the next inner hit waits in the tile's input
register while the stall holds. ``roi_ready`` returns 40 edges after it
fell, and three quiet crossings let the tile drain. A round writes 35
entries, so the head moves on by 3 entries a round. A probe in a copy of the
testbench, which was not kept, saw the queue at 32 for 5 edges in each
round, once with its head at each of the 32 entries.

Both mutants now fail ``edges``. The head's ROI is lost and the waiting
hit's ROI comes twice, as these lines of mutant 106 show:

::

   ERROR edge 31583: tile 5 out of order: bcid 21 bin 5 offset 0 slot 0
   index 3 ... ERROR edge 31614: ROI taken twice: bcid 22 bin 5 offset 0
   slot 6 index 10 ... ERROR edge 38678: crossing 10713 (BCID 21): 41 of 45
   ROIs BENCH FAIL

The segment was also seen to fail on a copy of the RTL with the threshold
at the depth of 32 (DR-31 of the design review record). There the two
entries written after ``full`` overwrite the head, and ``edges`` reports
ROIs that the model does not form, ROIs out of order and ROIs taken twice
from edge 31163 on.


3 The threshold itself
======================

Mutant 30 sets ``full`` at 28 entries instead of 30 in one tile. It
changes no ROI and no flag unless the earlier stall moves a ring drop. The
``ring`` run now ends with a turn for each of the sixteen tiles in random
order. In a turn the tile is given 30 entries while ``roi_ready`` is low.
Its first three entries pair with 4, 8 and 8 slots, so the matches that
the back part, the FIFO and the merge take consume two entries in the
design and in both timings of the model's estimate, and 28 entries stay
queued. Below the threshold, the block stalls only at the third swap after
the tile's oldest crossing, when the next swap would overwrite that
crossing's bank. Thirteen crossings with two ROIs each in other tiles
follow, the last seven of them 70 edges apart, so that the model's two
timings agree on each one. The model keeps the first ten crossings after
the tile's two and drops the next three. ``roi_ready`` returns 40 edges
after the last of them.

With the threshold at 28 the block stalls at once, the ring fills two
crossings earlier, and three crossings that the model keeps are dropped.
The top's mutant 30 now fails ``ring`` in tile 2's turn:

::

   ERROR edge 21671: watchdog: ROIs still missing at edge 21671
   ERROR edge 21671: crossing 245 (BCID 245): 0 of 2 ROIs
   ERROR edge 21671: crossing 246 (BCID 246): 0 of 2 ROIs
   ERROR edge 21671: crossing 247 (BCID 247): 0 of 2 ROIs
   BENCH FAIL

A copy of the RTL with the threshold at 28 in every tile fails in the first
tile's turn (crossings 41 to 43), and a copy with it at 28 in tile 2 alone
fails as the mutant does. The copy with 28 in every tile passes ``edges``,
whose queue then reaches 30.


4 Survivors that change no output
=================================

Mutants 5 and 92 of the tile and 109 of the top change no output of the
top under any input. The sign-off command did not decide this within its
time, so they stay survivors. The reason for each is given below. The tile
is tested only where it stands in the top, and none of these changes
reaches a top output.

Tile 5, ``idle`` low after a configuration word
   The argument of run 023 holds, because the new tile keeps the same
   ``idle`` register. The flags are read only by the sequencer, in its
   drain state, after four edges with no word in the broadcast path, and
   the mutant lowers ``idle`` only at the edge after a configuration word
   stood on the broadcast port. Under a stall the sequencer does not
   sample the flags, and the word moves on at the first edge after the
   stall.

Tile 92, active slots without reset
   The active slots are read only for an inner hit in the input register,
   and after a reset the sequencer sends a swap before the first inner hit
   (its hit state is entered only from a swap), which loads them from the
   shadow slots, whose valid bits are reset. The new tile also leaves
   ``active_bank`` unreset. Every bank index is relative to it: an entry
   names the active bank, a swap writes the next one, and ``full`` compares
   the head's bank with the next one. The reset empties the queue, so a
   start from any bank gives the same outputs with the banks renamed.

Top 109, bank 0 written under the stall
   Bank 0 then takes the shadow slots and the BCID of the swap word that
   waits in the input register. These are frozen too, and equal to what the
   swap writes when it acts, so only an entry that names bank 0 while the
   swap waits can see a change. That bank is the next one, so such an entry
   raises ``full`` (the bank condition). The condition can rise only at the
   edge at which a swap acts, because every new entry names the active bank
   and the head only moves on to younger crossings. From that edge, s, the
   front part and the engine are frozen from s+3 until the head has left the
   bank. The next swap word cannot reach the tile before s+3: the load of
   the next crossing starts no sooner than the second edge after the swap
   left the sequencer and takes 16 edges, and the word stage, the broadcast
   register and the tile's input register freeze with the engine. So while a
   swap word waits in the input register, no entry names the next bank, and
   an entry that names bank 0 is written only after the swap has acted. A
   reset empties the queue and makes bank 0 active, and the first entry
   after it follows a swap, so bank 0 is named again only after the fourth
   swap has written it. The probe of section 2 saw no swap word in a tile's
   input register under the stall in any of the twelve runs or the six runs
   of ``make bench-limits``, and a copy with bank 0's gate mutated in every
   tile passed all eighteen.

A bank stall with the next swap word already in the tile's input
register, which run 018 lists as untested, therefore cannot arise in the
block. The specifications define no result for it, and no case was added.
The Malabo-ROI specification, section 4.3, now gives the spacing of 18
edges, and the design review record holds the finding as DR-32.


5 Before and after
==================

The figures of both runs are listed below. The testbench time is the sign-off
command's total of the twelve runs on the RTL. The load of the machine
changed between runs, so the twelve runs were also timed back to back in a
Verilator build of the same options, under a load average of about 10.

.. table:: Before and after

   ===========================================  =================  =================
   Figure                                       7702ca1            acbd1ee
   ===========================================  =================  =================
   Tile, mutants over all modules               29 of 30           29 of 30
   Tile, mutants in control logic               17 of 20           19 of 20
   Top, mutants over all modules                26 of 30           27 of 30
   Top, mutants in control logic                19 of 20           19 of 20
   Twelve runs in the sign-off command          9.33 s (tile),     9.46 s (tile),
                                                9.16 s (top)       8.81 s (top)
   Twelve runs back to back                     3.15 s             4.90 s
   ``ring`` run                                 2,751 edges        18,671 edges
   ``edges`` run                                31,186 edges       35,738 edges
   Coverage, lines and branches                 not run            100% at both
                                                                   levels
   ``make bench-limits``                        not run            all six pass
   ===========================================  =================  =================

The mutants caught by the new segments are listed below with the run that
caught them.

.. table:: Survivors answered

   =====  ======  =============================  ================
   Level  Number  Test                           Caught by
   =====  ======  =============================  ================
   Tile   103     queue at its depth, head at    ``test=edges``
                  each entry
   Tile   106     queue at its depth, head at    ``test=edges``
                  each entry
   Top    30      every tile held at 28 entries  ``test=ring``
                  while the ring fills
   =====  ======  =============================  ================


6 Not checked
=============

The rounds at the queue's depth run in tile 5 alone. The tile's own draw
puts a mutant in all sixteen copies, but the top's draw places it in one
instance, so an entry's gate mutated in another tile of the top would
survive them. Sixteen tiles of 32 rounds would add about 70,000 edges to a
list that must stay under 40 seconds.

The gate-level runs of the sign-off command were not made on these cases.
``make freeze`` was not run, because it needs the top's synthesized and
layout netlists, which this build does not hold. Its probe ran the new
``ring`` run on the RTL alone and passed, with 17 stalls of the engine over
10,393 frozen edges in 18,666 judged. The four-state simulation has its own
stimulus and was not rerun. The probe of sections 2 and 4 and the mutated
copies of the RTL were scratch builds outside the repository and were not
kept. The new segments rely on the model's engine estimate for the
crossings that the ring drops, and a change of its timings may move them.
