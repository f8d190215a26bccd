.. ============================================================================
.. 008_eight_slot_synthesis.rst    Synthesis with eight outer slots
.. ============================================================================

=====================================
Run 008: synthesis with eight slots
=====================================

1 Run
=====

After run 001 showed every slot count far below the tile estimate of 21,000
cells, the RTL moved to eight outer slots per tile, with a fifth outer
register file and a 288-bit load bus. Both levels were synthesized again from
the RTL at commit ``43098b3`` by ``make synth-tile synth-top``, with the
settings of run 001.

2 Results
=========

The figures of both levels are listed below against run 001. The slack by
estimate counts the wires, clock tree and port buffers that layout adds.

.. table:: Six and eight outer slots

   ===========================  =========  =========  =========  =========
   Figure                       Tile, 6    Tile, 8    Top, 6     Top, 8
   ===========================  =========  =========  =========  =========
   Cells                        12,944     13,901     18,984     20,343
   Registers                    4,598      4,980      7,350      7,874
   Area (um2)                   2,303.6    2,477.3    5,054.4    5,560.7
   Slack, estimated (ps)        -0.1       +11        +1         +8
   Slack, ideal clocks (ps)     -110.5     -81.3      -551.5     -552.4
   Inferred clock gates         0          0          1,037      1,087
   LVT cells                    17.1%      16.6%      0.7%       0.6%
   SLVT cells                   0%         0%         0%         0%
   ===========================  =========  =========  =========  =========

The tile came out at 13,901 cells, 65 more than the scratch count of run 001
for eight slots. The top's area holds five 128x64 and six 32x46 register
files. Both levels stay well within their locked cell figures. The tile's
latest estimated path is still the grant loop from ``roi_pop`` to
``roi_valid``, and the top's now ends at the enable of an inferred clock gate
behind the configuration queue's read pointer. The ideal-clock figures come
from the unbuffered nets of run 001.

3 Checks
========

The synthesized tile was proved equal to its RTL (``make eq-synth``). The
netlists were not simulated here, and the top has no equivalence proof yet.
