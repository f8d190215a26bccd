.. ============================================================================
.. 001_first_synthesis.rst    First synthesis of the full RTL
.. ============================================================================

==================================
Run 001: first synthesis of the RTL
==================================

1 Run
=====

Both levels were synthesized from the RTL at commit ``b0a13e9`` by
``make synth-tile synth-top``, at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, RVT flip-flops and RVT and LVT logic. The tile was
built alone. The top was built with ``roi_tile`` as a black box and the ten
register files from their Liberty, whose view is typical only, so the top's
figures that involve them are estimates.

2 Results
=========

The figures of both netlists are listed below. The estimated slack counts
the wires, the clock tree and the port buffers that layout adds. The slack
by ideal clocks counts wires by fan-out alone and leaves the buffering of
large nets to layout, so its worst paths are the unbuffered nets named in
section 3.

.. table:: First synthesis

   ===========================  ===========  ===========
   Figure                       Tile         Top
   ===========================  ===========  ===========
   Cells                        12,944       18,984
   Registers                    4,598        7,350
   Area (um2)                   2,303.6      5,054.4
   Slack, estimated (ps)        -0.1         +1
   Slack, ideal clocks (ps)     -110.5       -551.5
   Inferred clock gates         0            1,037
   LVT cells                    17.1%        0.7%
   SLVT cells                   0%           0%
   ===========================  ===========  ===========

The top's cells hold its ten register files and sixteen tile instances, and
its area holds the register files' 1,595.2 um2. Both levels lie well within
their locked cell figures (42,000 for the tile, 28,000 for the top), and no
SLVT cell was needed.

3 Paths
=======

The tile's latest estimated path runs from ``roi_pop`` through one gate to
``roi_valid``. Its budgets leave the tile 144 ps for that path, and the port
buffers on both sides take most of it. The ideal-clock figure of the tile
comes from the multiplier's first stage, whose coefficient registers fan out
to 42 loads before layout buffers them.

The top's ideal-clock figure comes from the outer register files' write
masks, where one register drives 64 mask pins, which layout buffers. With
that buffering counted, the top meets 891 ps by 1 ps.

4 Outer slots
=============

The tile came out at 12,944 cells with six outer slots, against the plan's
estimate of 21,000. To show how far the slot count moves it, the tile alone
was also synthesized from a scratch copy of the RTL with four and eight slots,
changing only the slot count and the width of the load bus. These copies are
not part of the design.

.. table:: Tile cells by outer slots

   =======  ======  ==========
   Slots    Cells   Area (um2)
   =======  ======  ==========
   4        12,223  2,150.5
   6        12,944  2,303.6
   8        13,836  2,471.9
   =======  ======  ==========

Every choice lies far below 21,000. Eight slots come nearest, at 13,836
cells, but they also need a fifth outer register file at the top, which this
count leaves out. The choice of the slot count is left to the design's
owners, and the RTL was not changed.

5 Not checked
=============

The netlists were not simulated here. The synthesized tile was proved equal
to its RTL (``make eq-synth``). The top's netlist has no equivalence proof
yet.
