.. ============================================================================
.. integration.rst    Outline, clock, budgets, supply and views for integration
.. ============================================================================

==================================
Malabo-ROI integration notes
==================================

Malabo-ROI is delivered as the hardened block ``malabo_roi`` on ASAP7. It
runs on one clock, ``clk``, at 891 ps, and holds sixteen copies of the
hardened tile ``roi_tile`` and eleven register files of the kit. The block is
placed as one macro, its signal pins lie on the west, south and east edges,
and it is supplied from flip-chip bumps through M8 and M9 straps of its own.
The tile's views are delivered too, for timing the block flat.

The figures below name the run that made them. Run 017 is the last sign-off
of both levels. Run 021 built the hand-off views from a routed build of the
same flow, whose final timing equals that of run 017. The design is not
signed off (section 9).


1 Outline and pins
==================

1.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner of the
die. Its dimensions are listed below.

.. table:: Outline

   ===========================  ==============================================
   Item                         Value
   ===========================  ==============================================
   Die                          475.632 x 348.300 um (0.1657 mm2), origin at
                                the south-west corner
   Core                         1.08 um inside the die on every side
   Tile ``roi_tile``            108.000 x 74.520 um, 16 copies
   Signal layers                M1 to M7 (tiles M1 to M6)
   Supply layers                M8 and M9 straps, supply pins on M9
   Obstructions                 M1 to M9 over the whole outline, except the
                                pins
   ===========================  ==============================================

The LEF closes every layer that the block uses over its whole outline, so no
wire of the chip can cross the block. The chip's supply lands on the M9
straps, which are the block's supply pins.

1.2 Pins
--------

.. include:: integration_pins.inc

The wires of the hit streams cross the register files on M5 to M7 to reach
the intake. The crossing, reset and scan pins lie on the south edge under
the west block, with ``clk`` nearest the corner. The ROI stream leaves on M4
at the east end of the spine. The tile has 618 signal pins, all on M5 along
its south edge, which faces the spine, and its supply pins are M6 straps.


2 Clock
=======

``clk`` enters on M5 at the south edge, 1.596 um from the south-west corner.
The block's tree runs north through the west block and east along the spine,
with one branch to the clock pin of each tile. Every port budget (section 3)
counts from the mean clock arrival at the block's own registers. The chip
must therefore clock the register at the far end of each port path at that
mean arrival, within the uncertainty of 27 ps for setup and 8 ps for hold.

The clock arrival at the block's 8,219 registers and at the tile's 8,356
registers, each from the ``clk`` pin of its own level, is listed below for
each corner. The mean is that
of each register's early and late arrival, and the range runs from the
earliest early to the latest late arrival, with the 5% derate.

.. table:: Register clock arrival (run 021)

   ======  ==========================  ==========================
   Corner  ``malabo_roi`` registers    ``roi_tile`` registers
   ======  ==========================  ==========================
   SS      447.5 to 577.5, mean 504.8  162.2 to 216.8, mean 188.0
   TT      341.5 to 436.5, mean 385.6  117.3 to 158.6, mean 136.0
   FF      281.7 to 358.5, mean 318.7  92.7 to 125.9, mean 107.9
   ======  ==========================  ==========================

All values are in ps. Timed flat over both levels at SS, the latest register
is clocked 577.3 ps after the ``clk`` pin and the skew is 75.0 ps, against
the limits of 595 ps and 100 ps. Sign-off measured a port skew of 22.3 ps
(run 017).


3 Port budgets
==============

3.1 Budgets by mode
-------------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, the clock included, and every
output drives 5 fF. A budget is the time that the chip takes outside the
block, counted from the mean clock arrival of section 2. The budgets of each
mode are listed below.

.. table:: Port budgets

   ===================================  =====  =========  =========  =========
   Ports                                Edge   Mode       Input      Output
   ===================================  =====  =========  =========  =========
   ``ohit_data``, ``ohit_valid``,       West   ``func``   400 ps
   ``ihit_data``, ``ihit_valid``
   ``ohit_ready``, ``ihit_ready``       West   ``func``              400 ps
   ``xing_strobe``, ``orbit_rst``,      South  ``func``   355 ps
   ``rst_n``
   ``scan_en``, ``test_mode``,          South  ``func``   355 ps     355 ps
   ``scan_in``, ``scan_out``
   ``roi_ready``                        East   ``func``   445 ps
   ``roi_data``, ``roi_valid``,         East   ``func``              445 ps
   ``stat_err``
   Every port                           All    ``shift``  2.0 ns     2.0 ns
   ===================================  =====  =========  =========  =========

The period is 891 ps in ``func`` and 10 ns in ``shift``. The derivation of
the budgets is given in the Malabo-ROI specification, section 9.2.

3.2 Delivered constraints
-------------------------

The block's constraints measure the mean clock arrival during timing. The
delivered constraints hold numbers instead, one file for each mode and
corner, so that any timer reads them. Each delay counts from the edge at the
``clk`` pin and adds the clock arrival of one register near the mean, the
late arrival to an input's maximum and the early one to its minimum, while an
output subtracts them the other way round. The arrivals used are listed
below.

.. table:: Clock arrival in the delivered constraints (run 021)

   ======  ======================  ======================
   Corner  ``malabo_roi``          ``roi_tile``
   ======  ======================  ======================
   SS      465.73 and 543.50 ps    166.83 and 201.94 ps
   TT      356.37 and 411.39 ps    126.29 and 150.74 ps
   FF      302.23 and 346.96 ps    99.58 and 117.93 ps
   ======  ======================  ======================

Each pair gives the early and the late arrival. At SS the hit inputs of the
block therefore have a maximum input delay of 943.50 ps and a minimum of
465.73 ps. Every port then has the slack that sign-off gives it, except that
an output loses the credit for the clock path that it shares with that
register. That takes up to 38.6 ps from the block's outputs and 15.0 ps
from the tile's (run 021). The block's worst port slack for setup at SS is
13.5 ps with the delivered constraints, against 19.0 ps with the sign-off
constraints, both on the flow's extraction of run 021.


4 Reset
=======

``rst_n`` is synchronous and active low, and it is timed as a data input of
the south edge. An edge that samples it low is a reset edge. The block holds
no asynchronous reset, so the clock must run while ``rst_n`` is low. The
sequence is listed below.

.. table:: Reset sequence

   ==========================  ===============================================
   Edge                        Effect
   ==========================  ===============================================
   First reset edge            ``ohit_ready`` and ``ihit_ready`` fall. An ROI
                               offered before this edge can still transfer at
                               the next one.
   Each edge after a reset     Every register is reset. ``roi_valid`` is low,
   edge                        ``stat_err`` is 0, the BCID is 0, the
                               configuration takes its reset values, and the
                               block is not aligned to the link.
   First edge that samples     Both ready outputs rise, and the rest of the
   ``rst_n`` high              block is reset for the last time. A transfer
                               can happen from the next edge on.
   First strobe with an        The crossing that opens has BCID 0, and the
   orbit reset                 block is aligned from then on.
   ==========================  ===============================================

One reset edge is enough, also during a stall, because every clock gate opens
while its registers are reset. The effect of each reset alone is listed
below.

.. table:: Each reset alone

   ==============  =========================================================
   Reset           Effect
   ==============  =========================================================
   ``rst_n``       Clears the whole block, including the BCID and the
                   alignment. Until an orbit reset is applied at a strobe,
                   every beat that is accepted is dropped and sets
                   ``stat_err[0]``, so the chip must follow ``rst_n`` with
                   ``orbit_rst``.
   ``orbit_rst``   Only makes an orbit reset pending. The next strobe opens
                   BCID 0 and aligns the block. Crossings already open or
                   queued keep their BCIDs and complete, and nothing else
                   is cleared.
   ==============  =========================================================

The rules at the ports, also for beats at the reset and strobe edges, are
given in the Malabo-ROI interface specification, sections 5 and 10.


5 Supply
========

The block has one supply, ``VDD``, and one ground, ``VSS``. M8 straps run
east to west and M9 straps north to south, each 1.6 um wide and each rail
repeating every 10.08 um. M7 straps carry the current down to the tiles' M6
straps, and M5 straps down to the register files' M4 bars.

The static drop was computed with the chip's bumps 50.4 um apart east to
west and 50 um apart north to south on each rail, the ``VSS`` bumps offset
from the ``VDD`` bumps by half of that in both directions. Each bump feeds
the M9 strap of its rail beneath it, at 70 points on each rail. The chip must
provide feed points at least as dense. The supply figures are listed below.

.. table:: Supply

   ====================================  =====================================
   Item                                  Value
   ====================================  =====================================
   Power on the sign-off workload        150.5 mW at TT (run 017), an estimate
                                         (section 7)
   Current per rail                      About 215 mA at 0.7 V
   Drop limit                            3% per rail, 2.5% for the block's
                                         grid and 0.5% for a tile's
   Drop in the tile                      0.12% (run 017)
   Drop in the block's grid              10.06% on ``VDD``, 9.84% on ``VSS``
                                         (run 017), not met
   ====================================  =====================================

The drop of the block's grid lies in the west block, where the register
files' current runs sideways on thin M6 straps to the one M7 strap of each
rail above them. A chip grid that feeds the block at these points leaves no
share for its own drop until this is mended.


6 Scan
======

Every flip-flop is a scan flip-flop, and every reset is synchronous. Each
top chain passes one tile chain. The chains are listed below.

.. table:: Scan chains (run 021)

   ======  ======  ===============  =====================================
   Level   Chains  Flops a chain    Route of chain k
   ======  ======  ===============  =====================================
   Block   32      4,182 to 4,562   ``scan_in[k]``, the head and entry
                                    flops, chain k mod 2 of tile k/2, the
                                    exit flop and other top flops near
                                    that tile, the tail flop,
                                    ``scan_out[k]``
   Tile    2       4,178            ``scan_in[k]`` to ``scan_out[k]``,
                                    stitched by location
   ======  ======  ===============  =====================================

The kit's scan flops have only an inverted output, so data may arrive
inverted at ``scan_out``. In run 021 chains 0, 3, 6, 7, 8, 10, 13, 14, 16,
18, 22, 24 and 30 invert, and neither tile chain does. The parity follows
the stitching and can change with each layout. The project's scan shift
check lists it for the build that it reads.

The modes are listed below.

.. table:: Scan modes

   =========  ===========  =============  ==========  =====================
   Mode       ``scan_en``  ``test_mode``  Clock       Clock gates
   =========  ===========  =============  ==========  =====================
   ``func``   0            0              891 ps      Enabled by the design
   ``shift``  1            1              10 ns       Open
   =========  ===========  =============  ==========  =====================

A load of the longest chain takes 45.6 us at 100 MHz. No capture mode is
constrained, so capture with ``test_mode`` high and ``scan_en`` low is not
timed.


7 Register files
================

The block holds five ``fakeregfile_128x64`` (8.36 x 33.6 um) and six
``fakeregfile_32x46`` (6.08 x 16.8 um) of the kit, in two stacks against the
west edge. The kit gives them an abstract LEF, a Liberty view at the typical
corner only and no layout. The block's GDS therefore holds empty cells in
their place, and the chip must merge their layout. Their Liberty view serves
every corner, with a derate of 10% instead of 5%.

Every figure that includes the register files is an estimate: the block's
setup and hold on paths through them, its power with the 1.5 mW and 0.6 mW
assumed for each, and the static drop that follows from that power. The DRC
markers of sign-off inside their outlines come from the kit's abstract,
which is drawn in place of their layout.


8 Hand-off views
================

8.1 Views
---------

The views of both levels are built in ``build/views/malabo_roi`` and
``build/views/roi_tile``. They are listed below, with NAME standing for the
level.

.. table:: Hand-off views

   ==============================  ===============================================
   File                            Content
   ==============================  ===============================================
   ``NAME.gds``                    Layout with the kit's cells and, for the
                                   block, the tile's layout
   ``NAME.lef``                    Abstract with pins, supply straps and
                                   obstructions
   ``NAME.v``                      Routed netlist without taps, fill and
                                   decap cells
   ``NAME_ss.lib``, ``_tt``,       Timing view of ``func`` at SS (0.63 V,
   ``_ff``                         100 C), TT (0.70 V, 25 C) and FF (0.77 V,
                                   0 C)
   ``NAME_ss.spef``, ``_tt``,      Extracted parasitics of the level's own nets
   ``_ff``
   ``NAME_func_ss.sdc`` and the    Constraints of each mode and corner, budgets
   other modes and corners         resolved to numbers (section 3.2)
   ==============================  ===============================================

The timing views carry no derate, so the chip applies its 5% to them as to
any cell. They model ``func`` alone. The kit's extraction rules hold one
process corner, so the three parasitics files of a level carry the same
wires. The block's parasitics cover its own nets, and a flat timing of both
levels reads the tile's file once for each of the 16 tile instances.

8.2 Building and checking
-------------------------

The views are built and checked from a clean checkout by::

   make signoff
   make views
   make views-check

``make views`` writes the block's LEF and timing views, and for each level
the parasitics of each corner and the constraints of each mode and corner,
each in a process of its own on the routed database. It took 1 min 39 s
after sign-off (run 021). ``make views-check`` reads every view afresh
against the routed database and took 36 s. It compares the LEF's
size, pins and pin shapes with the database, the Liberty pins with the LEF,
and each port's slack through the Liberty view with the routed database. It
also times the database with the delivered parasitics and constraints and
compares each port's slack with that of the sign-off constraints. The
results of run 021 are listed below.

.. table:: Views check (run 021)

   ====================================  ===================  ===================
   Item                                  ``malabo_roi``       ``roi_tile``
   ====================================  ===================  ===================
   LEF size, pins and shapes             850 pins, equal      620 pins, equal
   Liberty pins                          848, equal to LEF    618, equal to LEF
   Liberty view against the database,    4.6 ps               1.7 ps
   largest gap of a port's slack
   Delivered constraints against         0.002 ps             0.001 ps
   sign-off's, without shared credit
   ====================================  ===================  ===================

The largest gap of the block's Liberty view lies at the outer hit inputs,
whose nets cross the register files. There the view charges the port's
driver with the pin's whole capacitance instead of the routed net, which
reads up to 4.6 ps less setup slack and 4.5 ps more hold slack than the
database. The check allows 5 ps.


9 Open items
============

This section is to be completed with the figures of the final build. The
items below are open today, from the list of misses that sign-off keeps.

* The static drop of the block's grid is 10.06% on ``VDD`` and 9.84% on
  ``VSS``, against its share of 2.5% (run 017).
* One pin, ``hold102028/A``, has 403.5 ps of slew at SS against the limit
  of 320 ps (run 017).
* The sign-off DRC finds M4 markers inside the register files' outlines,
  which come from the kit's abstract. A check of the project stands in and
  finds every one of them inside an outline (run 017).
* One tile alternating early single-match bursts with late bursts takes
  33.40 cycles a crossing against 28, as the Malabo-ROI interface
  specification, section 9, states.
* The register files have no layout and a typical view only (section 7).
* The Liberty views model ``func`` alone, and no capture mode is
  constrained.
