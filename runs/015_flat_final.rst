.. ============================================================================
.. 015_flat_final.rst    Flat timing of the final routed levels
.. ============================================================================

================================================
Run 015: flat timing of the final routed levels
================================================

1 Run
=====

Run 013 timed both levels flat on an earlier state of the routed top. This
run repeats ``make clock-flat flat-timing`` on the final routed tile of run
011 and the final routed top of run 012 (commit 09022e2), with the top's SPEF
and the tile's SPEF read once for each of the sixteen tiles.

2 Clock
=======

The clock check printed the following lines.

::

   pass  87554 registers timed, 7874 in the top and 79680 in the tiles
   pass  insertion delay 533.8 ps at u_tile_10/input_data[4]$_DFF_P_/CLK, limit 595 ps
   pass  skew 81.4 ps from u_tile_0/back.g_layer[3].window.z_centre[2]$_DFF_P_/CLK (452.4 ps) to u_tile_10/input_data[4]$_DFF_P_/CLK, limit 100 ps
   note  top registers clocked from 475.1 to 518.5 ps
   note  tile registers clocked from 452.4 to 533.8 ps

3 Broadcast and stall paths
===========================

The worst slack of the broadcast and stall paths into each tile, in ps, is
listed below as the check printed it.

::

   tile        bc setup SS   bc hold SS   bc hold FF  st setup SS   st hold SS   st hold FF
   u_tile_0          163.1        376.5        203.7        140.7        464.3        268.6
   u_tile_1          249.5        292.4        135.3        258.1        374.9        207.7
   u_tile_2          314.3        223.4         91.4        293.1        346.4        190.7
   u_tile_3          187.7        318.7        153.4        227.4        394.0        215.0
   u_tile_4          192.9        306.5        170.0        232.5        375.7        222.9
   u_tile_5          265.2        226.4        102.7        348.5        303.5        175.4
   u_tile_6          374.1        142.2         55.5        337.5        300.4        164.3
   u_tile_7          203.9        267.5        123.8        247.4        373.6        204.6
   u_tile_8          215.3        313.0        172.2        230.0        377.4        224.4
   u_tile_9          260.1        224.5        107.4        277.5        365.8        205.1
   u_tile_10         325.1        127.8         49.8        403.1        241.6        135.9
   u_tile_11         181.7        269.4        125.8        284.8        340.2        189.5
   u_tile_12         159.9        381.4        207.3        156.1        449.8        261.8
   u_tile_13         245.5        269.7        130.3        255.6        375.8        208.1
   u_tile_14         298.0        208.5         87.4        300.1        330.0        179.5
   u_tile_15         159.1        302.0        150.1        268.0        357.7        196.8

Every tile meets both paths at both corners. The worst broadcast slack is
+159.1 ps of setup at SS (u_tile_15) and +49.8 ps of hold at FF (u_tile_10),
and the worst stall slack is +140.7 ps of setup at SS (u_tile_0, into a
match-queue entry's clock gate) and +135.9 ps of hold at FF (u_tile_10).

4 Figures before and after
==========================

The figures of run 013 and of this run are listed below.

.. table:: Flat figures

   ==============================  ===========  ===========
   Figure                          Run 013      Run 015
   ==============================  ===========  ===========
   Insertion delay (ps)            544.1        533.8
   Skew (ps)                       90.8         81.4
   Broadcast setup at SS (ps)      +149.3       +159.1
   Broadcast hold at FF (ps)       +54.4        +49.8
   Stall setup at SS (ps)          +152.0       +140.7
   Stall hold at FF (ps)           +140.6       +135.9
   Whole design setup at SS (ps)   +10.6        +13.6
   Whole design hold at FF (ps)    +8.0         +6.2
   ==============================  ===========  ===========

5 Not checked
=============

The shift mode and the typical corner were not timed flat, and the skew
uses the late-derated arrival at every register without the spread between
early and late arrival.
