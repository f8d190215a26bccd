.. ============================================================================
.. 004_flow_checks.rst    Flow checks and the floorplan check on bad inputs
.. ============================================================================

=====================================
Run 004: flow checks on bad inputs
=====================================

1 Run
=====

Each check that stops the layout flow was run once on an input made bad on
purpose, from the databases and constraints of runs 002 and 003. The
floorplan check was run on the DEF of an earlier placement of the tile
(4,614 flops) with two faults put in. The bad inputs were made in a scratch
folder and are not kept.

2 Results
=========

Every check stopped the run with the fault named. The cases are listed below.

.. table:: Checks on bad inputs

   ===========================  ==========================================  ==========================================
   Check                        Bad input                                   Message
   ===========================  ==========================================  ==========================================
   Constraint matches nothing   ``set_false_path -from`` a missing port     constraints ... match nothing, with STA-0366
   Unconstrained endpoint       tile constraints without the budget of      There is 1 unconstrained endpoint: ``full``
                                ``full``
   Illegal macro: overlap       an outer register file moved onto the       ... overlaps ``outer_memory.g_macro[1]``
                                next one
   Illegal macro: off grid      the same file moved up by 20 nm             ... has 210 pins off the tracks
   Illegal macro: outside       the same file moved 5 um west of the die    ... lies outside the core
   Unconnected supply           one cell's VDD pin disconnected             1 supply pins are not on their supply
   Floorplan check              placed tile DEF with ``stall`` moved to the  2 pin and 3 chain items failed, exit 1
                                north edge and one scan input cut
   ===========================  ==========================================  ==========================================

The manufacturing grid of the kit is 1 nm, the database unit, so no macro can
leave it. The off-grid case is therefore judged by the pins: every signal pin
of a register file or tile must lie on a track of its layer, and a register
file that is 20 nm off its step has 210 pins between the M4 tracks.

The floorplan check on the bad tile reported:

::

   FAIL  545 of 545 pins on the south edge on M5 (1 elsewhere)
   FAIL  chain 0 ends at a break or fork (0 successors) after 2176 flops, through tiles {}
   FAIL  2 chains from scan_in to scan_out, flops per chain 2176 2307
   FAIL  4483 of 4614 scan flops on a chain

3 Not checked
=============

The unconstrained-endpoint case was run on the tile only, and the floorplan
check on a bad tile only. Unclocked registers, loops and unreached generated
clocks share the unconstrained endpoints' check; of them, only a loop was seen
to fail it, in a scratch top whose merge took its grant from the tiles' valid
outputs through gates.
