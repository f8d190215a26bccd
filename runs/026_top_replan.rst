.. ============================================================================
.. 026_top_replan.rst    Top bands around the tile of the 32-entry queue
.. ============================================================================

=================================================
Run 026: top bands around the smaller tile
=================================================

1 Cause
=======

The tile of the 32-entry match queue is 98.496 x 65.340 um (run 018), so the
die that follows from it is narrower and lower than that of run 017. With
the west block of 15.120 um and the spine of 78 rows kept, the top region
shrinks by about 9% and its cells and register files would fill about 58%
of it, against the 52% of the specification, section 6.2.

2 Variants
==========

The top of main at 7764a1e, around the tile built from the same commit, was
placed and globally routed three times on 4 threads, with only the bands
changed. The utilization is the floorplan check's, at placement. Slack is
the flow's own, at global route.

.. table:: Band variants at global route

   ==============================  ==========  =========  ===========  ========  ========
   Bands                           Die, um     Region     Overflow     Setup     Hold
                                               placed     (tracks)     WNS, ps   worst, ps
   ==============================  ==========  =========  ===========  ========  ========
   West 15.120 um, spine 92 rows   437.6 x     53.5%      1,991        0.0       +11.7
                                   315.4
   West 18.144 um, spine 84 rows   440.6 x     52.7%      2,215        -55.4     +9.1
                                   313.2
   West 15.120 um, spine 96 rows   437.6 x     51.7%      663          0.0       +12.2
   (kept)                          316.4
   ==============================  ==========  =========  ===========  ========  ========

Run 017's top, on the larger die with 78 spine rows, left 3,032 tracks of
overflow at global route. Every spine row added to the band gives the
east-west wires of section 6.3 room at the east end, where each earlier route
was tightest, while a wider west block gives room where there is little
demand. The kept bands put the die at 437.616 x 316.440 um (0.1385 mm2,
aspect 1.38), within the ceiling of 165,700 um2.

3 Not checked
=============

None of the three was routed in detail. The register files' clock gates,
the grid of run 016 and the changes of the hold repair were not in these
builds, and the utilization of the final top is taken again at its own
placement.
