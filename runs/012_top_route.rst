.. ============================================================================
.. 012_top_route.rst    Top clock tree, routing, GDS and sign-off
.. ============================================================================

==============================================
Run 012: top clock tree, routing and sign-off
==============================================

1 Run
=====

The top netlist of run 008 was placed again with the routed tile's LEF and
timing views of run 011, then taken through the same stages as the tile by
``make route-top gds-top``: clock tree, constraints read again after it,
setup and hold repair at the slow and fast corners, global route on M2 to M7,
detailed route, fill and the GDS with the kit's cell layouts and the tile's
GDS merged. From the netlist to GDS the top takes about 5 minutes on 8
threads. The sign-off command then ran on the routed top.

2 Clock tree
============

The tree starts at the clock pin in the south-west corner, runs up the west
block and along the spine, and gives each tile's clock pin a branch of its
own. The tree builder counts each tile's own insertion delay, so the tile
pins are clocked that much earlier than the top's registers, and both levels
see one edge. The arrivals at SS with extracted wires are listed below.

.. table:: Clock arrivals of the routed top at SS

   ===============================  ==============================
   Sinks                            Arrival (ps)
   ===============================  ==============================
   Top registers (7,885)            475 to 525, mean 498
   Tile clock pins (16)             283 to 329
   Tile registers behind them       about 175 more (run 011)
   Register file write clocks       450 to 540
   Register file read clocks        524 to 619
   ===============================  ==============================

The tree builder put the register files on a macro tree of their own, so
their clock pins are taken off the clock before the tree and hung after it
on the net of the nearest buffer of the tree that their own net carries,
through a BUFx12f of their own at their centre. The read clocks of the outer
memories lie 150 um from the clock gate's tree, and hung straight on its
leaf they came 376 ps after the flops (871 ps), with 313 ps of slew at the
leaf, which drove 159 fF. With the buffer they come at 524 to 619 ps, and
the read paths into the load-bus copies went from -129.6 ps to met.

The clock gates are swapped to LVT, as in the tile.

3 Faults and fixes
==================

Global route. The first route of the top met timing after the tree, but the
design repair on the global route's wires rebuffered 32,675 nets (36,663
buffers), the timing repair took out 15,259 of them again, and the route that
followed lost 250 ps:

::

   load_rows.ld_hits[1105]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   838.4
   load_slew100590/Y (BUFx2_ASAP7_75t_L)                       926.8
   _26215_/Y (INVx2_ASAP7_75t_R)                              1398.3
   u_tile_3/ld_hits[241] (roi_tile)                           1552.6
   slack (VIOLATED)                                           -254.0

The top's global-route stage now repairs timing only, and the routed top
meets timing.

Power grid. The first detailed route of the top left one fault, a spacing
fault between the M9 straps of VDD and VSS at the east edge. The grid
generator closes the M9 pattern with a VSS strap 0.27 um from the last VDD
strap, where wide straps need 1.0 um. The floorplan now removes such a strap
with its vias and its part of the supply pin.

The figures of the three routes are listed below. The first ran before the
port buffers of run 011 and with the design repair at global route, the
second with both, the last is the kept flow.

.. table:: Top routing

   ============================  ===============  ===============  ===============
   Figure                        First            Port buffers     Final
   ============================  ===============  ===============  ===============
   WNS at global route (ps)      -3.8             -254.0           -22.8
   TNS at global route (ps)      -6.2             -32,698          -268
   Routed setup WNS at SS (ps)   not extracted    not routed       +4.5
   Routed hold at FF (ps)        not extracted    not routed       +10.0
   Router violations             1 (M9 spacing)   not routed       0
   ============================  ===============  ===============  ===============

The global route ends with 2,345 tracks over the adjusted capacity, all with
free tracks, and 0.7% of the die above what detailed routing fills, the
tightest spot at the east end of the spine (119%). Detailed routing closed
in six rounds with no fault.

The worst routed path is ``roi_ready`` into the ROI output register
(+4.5 ps), as at placement.

4 Sign-off
==========

The first sign-off run on the routed top gave SIGNOFF FAIL with 19 checks
passed, among them slack (setup +0.6 ps, hold +9.1 ps in every mode and
corner), electrical, routing, lvs, macros, grid, mutants and the goals
(11 cycles of ROI latency, 28 cycles a crossing). It failed ``clocks``:

::

   fail port_skew/func/SS/clk: 0.045709 ns (at most 0.04455),
        inner_intake.held_data[255]$_DFFE_PP_/CLK at 0.5174, mean 0.4717
   fail slew/func/TT: 63.704 ps (at most 60),
        broadcast_phase.word_payload[15]$_DFF_P_/CLK; 7 of 7874 pins over

Both came from the flow's own additions to the tree. The 265 small gated
branches that the tree builder left without a buffer had each been given
one, which put their registers about 30 ps after the rest, although
sign-off asks a tree only of a clock port. Only clock ports are now
checked for it. The register file pins near a leaf had been hung on it
straight, and a 25 fF pin slowed the leaf's nine registers to 64 ps of
slew at TT. Every register file pin now has its buffer. With both fixes the
registers of the routed top arrive within 25 ps of their mean at SS and the
worst clock slew at TT is 38 ps, by the flow's own timing of the final
database.

The misses that the layout did not mend are listed in section 5.

5 Final sign-off
================

The second run, on the final top, gave SIGNOFF FAIL with 23 checks passed,
among them slack (setup +15.5 ps, hold +6.1 ps), clocks, electrical,
routing, lvs, macros, grid, power (131.5 mW), gate simulation, mutants,
levels (on the tile's passing run) and the goals. Its misses are listed
below.

.. table:: Top sign-off misses

   ================  ===============================================================
   Check             Figure and cause
   ================  ===============================================================
   ir                9.50% on VDD and 9.82% on VSS against 2.5%, worst at the inner
                     register files (66.5 and 68.7 mV). Every supply pin over the
                     limit lies in the west block (x = 4 to 26 um), and the tiles
                     drop at most 0.75%. The west block averages 15 to 24 mV
                     against 10 to 13 mV over the tile array. Its M5 straps run at
                     5.4 um, where the tile needed 2.7 um, which is the likely
                     cause; no denser grid was tried.
   drc               M4.S.2 (56 markers) and M4.W.5 (28) at the register files'
                     pins: the kit's abstract puts each M4 pin 24 nm from the end
                     of a supply bar, and an unconnected pin is a 24 nm square,
                     which sign-off draws as metal for a macro without layout
   structure         the [[allow]] entries for ``roi_data[254]`` and
                     ``roi_data[255]`` match nothing at the top, since these bits
                     come through the tile's timing view, which has no arc for the
                     tile's tied-low outputs
   crossings         the same 32 tile outputs read as asynchronous into the merge
                     column registers
   equiv, rtl        32 tile scan inputs are fed by the top's chains, not by the
                     ``scan_in`` ports, and [[inserted]] names the top's ports only
   ================  ===============================================================

The structure, crossings, equiv and rtl misses lay in the sign-off
configuration rather than in the layout. The configuration now names the
tile's tied spare bits as a static crossing, drops the two [[allow]] names,
and holds the tiles' scan inputs at 0 in the functional comparison, since no
tile reads them with ``scan_en`` low. Runs of those four checks alone on this
layout then failed only on their own pending rows, under which nothing failed
any more, and the rows were removed:

::

   FAIL  structure    7 of 8 items passed
         fail pending/listed: nothing fails under the pending row malabo_roi:structure:listed: remove the row
   FAIL  crossings    3 of 4 items passed
         fail pending/unlisted/func: nothing fails under the pending row malabo_roi:crossings:unlisted/func: remove the row
         note: listed with a reason, and not verified: static/u_tile_*.roi_data[254]
   FAIL  rtl          6 of 7 items passed
         fail pending/macros: nothing fails under the pending row malabo_roi:rtl:macros: remove the row
         note: compared only with scan_en = 0, test_mode = 0, u_tile_*/scan_in = 0

Equiv gave the same line as rtl.

No whole run of the top has followed. The drop and the register files' pins
are open.

6 Not checked
=============

The top's own timing of flat paths through the tiles is left to the
project's flat timing (run 013), which ran on an earlier state of this
layout. No run of the top has judged the east-edge M9 strap removal except
the router's check and sign-off's routing and lvs.
