.. ============================================================================
.. 031_release.rst    Release 1.1 build of both levels from a clean clone
.. ============================================================================

==============================================
Run 031: release 1.1 build
==============================================

1 Run
=====

A fresh clone of commit 1d92e2a, with an empty build folder, ran

::

   make synth-tile synth-top route-tile gds-tile views-tile route-top gds-top
   make signoff
   make views
   make views-check
   make hold-buffers
   signoff run signoff/roi_tile.toml --release
   signoff run signoff/malabo_roi.toml --release

with the layout stages on 8 threads and the view writers on 4. The steps
took 185 s, 2,499 s, 105 s, 28 s, 1 s, 688 s and 1,049 s. The
routed DEFs of both levels equal those of run 029 byte for byte.

The clone stood in a folder with no copy of the locked limits beside it, so
the sign-off command's ``lock`` check had nothing to compare there (N/A). On
the same commit in a folder beside them, ``signoff lock`` and the ``lock``
check of both configurations passed (39 locked files equal, no pending row
off the locked list).

2 Sign-off
==========

The verdict lines of ``make signoff`` were:

::

   SIGNOFF PASS roi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both runs passed their ``record`` check against ``runs/signoff.csv`` as
renewed in run 029. ``signoff run --release`` gave:

::

   SIGNOFF PASS roi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's own checks all passed:

.. table:: Own checks of the release build

   ==============================  ============================================
   Check                           Result
   ==============================  ============================================
   Scan shift                      2 tile chains of 3,078 flops and 32 top
                                   chains of 3,082 to 3,462 flops, every bit
                                   out in order
   Four-state run                  52 control outputs known after reset
   ``make bench-limits``           6 runs, 28 cycles a crossing where measured
   Engine freeze                   stalls, ring, resets and queue_stalls on
                                   the RTL, the synthesized and the layout
                                   netlist, 0 failed
   SLVT share                      0% at both levels
   Flat clock                      insertion 555.0 ps, skew 83.7 ps at SS
   Flat timing                     broadcast and stall met into 16 of 16
                                   tiles at SS and FF
   ``make views-check``            53 of 53 items at each level
   ==============================  ============================================

3 Flat timing of both levels
============================

The worst slack of the broadcast and stall paths into each tile, in ps, is
listed below.

.. table:: Broadcast and stall paths into each tile

   ======  ==========  ==========  ==========  ==========
   Tile    Broadcast   Broadcast   Stall       Stall
           setup, SS   hold, FF    setup, SS   hold, FF
   ======  ==========  ==========  ==========  ==========
   0       +109.8      +201.7      +162.9      +258.6
   1       +203.9      +125.5      +294.2      +192.9
   2       +354.5      +81.4       +358.2      +135.9
   3       +209.1      +146.6      +221.5      +207.0
   4       +165.2      +177.6      +230.3      +235.8
   5       +273.7      +122.2      +282.5      +188.1
   6       +369.0      +64.1       +372.7      +130.7
   7       +224.5      +134.4      +234.3      +203.3
   8       +204.9      +153.5      +250.4      +208.0
   9       +283.6      +118.8      +342.1      +161.5
   10      +361.2      +71.6       +388.2      +126.8
   11      +180.0      +138.0      +282.0      +182.3
   12      +139.9      +172.5      +189.3      +235.5
   13      +237.1      +141.6      +255.7      +196.1
   14      +328.1      +92.5       +366.4      +144.9
   15      +166.6      +154.2      +269.5      +185.9
   ======  ==========  ==========  ==========  ==========

Over the whole design the worst flat slack is +20.5 ps for setup at SS,
+8.6 ps for hold at SS and -1.3 ps for hold at FF. The hold misses lie on
three hit ports (``ihit_data[105]`` -1.3 ps, ``ohit_data[255]`` -1.2 ps and
``ihit_data[117]`` -0.6 ps into the intake data registers). The flat check
counts the port budgets from the mean clock arrival of all 106,715
registers of both levels, where the top's sign-off counts from the mean of
its own 8,219 and reads +7.0 ps there. The flat check judges the broadcast
and stall paths only, so this is a note in its report, and it is listed as
a weakness in the README.

4 Before and after
==================

The release build's figures are listed below against release 1.0 (run 028).
Slack is from the sign-off command, the hold buffers from ``make
hold-buffers``, the port slack from ``make views-check`` (the least slack of
any port read from the delivered views in ``func``).

.. table:: Release 1.0 against release 1.1

   ===================================  ==============  ==============
   Figure                               Run 028         Run 031
   ===================================  ==============  ==============
   Top setup at SS, TT, FF              +64.6, +166.1,  +58.0, +158.9,
                                        +221.1 ps       +218.2 ps
   Top hold at SS, TT, FF               +10.9, +4.1,    +14.3, +10.6,
                                        +0.6 ps         +7.0 ps
   Tile setup at SS, TT, FF             +35.1, +83.2,   +29.1, +80.5,
                                        +98.7 ps        +97.3 ps
   Tile hold at SS, TT, FF              +33.4, +20.7,   +35.6, +22.1,
                                        +9.6 ps         +10.0 ps
   Hold buffers of the top, in all      4,469           2,909
   |  scan shift                        195             221
   |  hit ports                         1,886           1,544
   |  other input ports                 2               11
   |  register file inputs              1,396           27
   |  merge columns                     5               0
   |  output ports                      743             59
   |  other                             242             1,047
   Top port slack, delivered views,     -1.05 ps hold   +12.60 ps hold
   least at any corner                  (TT, as         (SS), +9.42 ps
                                        delivered in    (TT), +7.96 ps
                                        1.0)            (FF)
   Top Liberty views against the        6.32 ps (TT,    3.78 ps (SS,
   database, largest gap                func only)      func and shift)
   Port skew of the top at SS           27.2 ps         32.2 ps
   Flat insertion and skew at SS        556.4, 52.1 ps  555.0, 83.7 ps
   Power of the top                     93.08 mW        92.11 mW
   Static drop of the top, VDD, VSS     1.14%, 1.91%    1.14%, 1.89%
   Placed cells, top and tile           38,207, 21,620  36,078, 21,386
   Placed cells in all                  384,127         378,254
   Utilization at placement, tile and   57.8%, 50.3%    57.8%, 50.4%
   top region
   ===================================  ==============  ==============

5 Not checked
=============

The DRC deck ran on the windows that the sign-off command draws (36 of 70 in
the tile, 282 of 1,408 at the top). The register files' figures rest on
their typical-only views. The hit ports keep 1,544 hold buffers (run 029,
section 7).
