.. ============================================================================
.. 028_release.rst    Release build of both levels from a clean clone
.. ============================================================================

==============================================
Run 028: release build
==============================================

1 Run
=====

A fresh clone of commit dfced97, with an empty build folder, ran

::

   make synth-tile synth-top route-tile gds-tile views-tile route-top gds-top
   make signoff
   make views
   make views-check

on 8 threads, and ``signoff run --release`` followed at both levels in the
same clone. ``make signoff`` found every stage of the first command up to
date and took 74.5 minutes for the two sign-off runs and the project's own
checks. The routed DEFs of both levels equal those of the closure build
(run 027) byte for byte.

The commits after dfced97 up to the release tag ``v1.0`` change only
documents, run records, the structure of the case generator, whose case
files come out unchanged, and ``signoff/pending``, which gains the row of
the views check below. No stage of the build reads them, and the sign-off
command leaves a row without its own key to the project.

2 Sign-off
==========

The verdict lines of ``make signoff`` were:

::

   SIGNOFF PASS roi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs passed their ``record`` check against the figures that run 027
recorded (24 of 24 items at the top). ``signoff run --release`` gave the
same two lines on this build, and earlier on the build of run 027, whose
DEFs equal these.

The project's own checks all passed:

.. table:: Own checks of the release build

   ==============================  ============================================
   Check                           Result
   ==============================  ============================================
   Scan shift                      2 tile chains of 3,078 flops and 32 top
                                   chains, every bit out in order
   Four-state run                  52 control outputs known after reset
   ``make bench-limits``           6 runs, 28 cycles a crossing where measured
   Engine freeze                   stalls, ring, resets and queue_stalls on
                                   the RTL, the synthesized and the layout
                                   netlist
   SLVT share                      0% at both levels
   Flat clock                      insertion 556.4 ps, skew 52.1 ps at SS
   Flat timing                     broadcast and stall met into 16 of 16
                                   tiles at SS and FF
   ==============================  ============================================

3 Flat timing of both levels
============================

The flat check links the final netlists of the top and of the tile, each
tile copy with its own parasitics, and times the broadcast and stall paths
into every tile. The worst slack of each tile, in ps, is listed below.

.. table:: Broadcast and stall paths into each tile

   ======  ==========  ==========  ==========  ==========
   Tile    Broadcast   Broadcast   Stall       Stall
           setup, SS   hold, FF    setup, SS   hold, FF
   ======  ==========  ==========  ==========  ==========
   0       +113.4      +195.5      +193.5      +252.3
   1       +186.4      +142.8      +258.5      +212.4
   2       +306.2      +100.6      +336.1      +181.6
   3       +163.3      +162.6      +255.9      +214.9
   4       +161.0      +175.0      +240.9      +231.1
   5       +271.8      +120.0      +290.3      +213.5
   6       +366.8      +75.2       +350.8      +169.9
   7       +176.2      +148.1      +269.5      +210.4
   8       +172.5      +182.9      +244.0      +228.1
   9       +183.1      +122.9      +282.4      +202.2
   10      +323.3      +72.6       +354.7      +167.4
   11      +171.3      +147.7      +279.1      +204.4
   12      +123.5      +202.2      +195.2      +248.0
   13      +170.7      +145.4      +269.8      +206.1
   14      +309.9      +95.4       +342.0      +171.9
   15      +158.4      +170.4      +266.8      +208.1
   ======  ==========  ==========  ==========  ==========

The check's report reads, in part:

::

   pass  insertion delay 556.4 ps at outer_write.write_data[71]$_DFF_P_/CLK, limit 595 ps
   pass  skew 52.1 ps from u_tile_1/back.g_layer[3].window.z_low[7]$_DFF_P_/CLK (504.3 ps) to outer_write.write_data[71]$_DFF_P_/CLK, limit 100 ps
   pass  broadcast setup at SS: worst slack 113.4 ps at u_tile_0/input_data[33]$_DFF_P_/D, 0 tiles below zero
   pass  broadcast hold at FF: worst slack 72.6 ps at u_tile_10/input_data[6]$_DFF_P_/D, 0 tiles below zero
   pass  stall setup at SS: worst slack 193.5 ps at u_tile_0/slots.active_gate.gate/ENA, 0 tiles below zero
   pass  stall hold at FF: worst slack 167.4 ps at u_tile_10/front_gate.gate/ENA, 0 tiles below zero

Over the whole design the worst flat slack is +26.2 ps for setup at SS and
+6.3 ps (SS) and +7.3 ps (FF) for hold.

4 Sustained load with random stalls
===================================

The ``stalls`` run of the testbench drives the workload with random
``roi_ready`` stalls and compares every ROI with the model. On the RTL it
applied 198 stalls over 241 edges, compared 27 crossings and matched 690
ROIs, with none lost or duplicated; the block stalled its engine 3 times for
179 edges, and the freeze assertion held. The sign-off command's gate
simulation ran the same run on the synthesized and final netlists of both
levels (24 of 24 items passed), where the ROIs are compared as at RTL. The
RTL assertion is gone in a netlist, so ``make freeze`` checks the freeze
there at the tiles' pins: the stall reaches all sixteen tiles on the same
edge, and their broadcast and load pins hold on every stalled edge, with
the same 3 stalls and 179 frozen edges on the layout netlist.

5 Hand-off views
================

``make views`` wrote the GDS, LEF, netlist, Liberty and parasitics of each
corner and the constraints of each mode and corner of both levels in 60 s.
``make views-check`` read each view afresh against the routed database:

::

   roi_tile: 38 passed, 0 failed
   FAIL  SS: Liberty view gives each port's routed slack in func within 5.0 ps, largest gap -5.78 ps at ihit_data[119] max
   FAIL  TT: Liberty view gives each port's routed slack in func within 5.0 ps, largest gap -6.32 ps at ihit_data[119] max
   malabo_roi: 36 passed, 2 failed

The top's Liberty view charges each input's driver with the whole pin
capacitance of the routed net, so its port slack runs up to 6.32 ps short
of the database's. The miss stands in ``signoff/pending``.

6 Not checked
=============

The DRC deck ran on the windows that the sign-off command draws (282 of
1,408 at the top, 36 of 70 in the tile). The register files' figures rest on
their typical-only views. The build after the release tag was not run again;
its inputs equal those of dfced97.
