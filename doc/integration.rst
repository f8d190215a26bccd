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

The figures below come from run 027, the closure build of both levels at the
frozen RTL, unless another run is named. The tile passed sign-off in that
run. The top passed every check of sign-off, but its verdict was a failure,
because the list of misses that sign-off keeps still held the static drop,
under which nothing failed any longer. That row has since been removed, but
the top's sign-off has yet to run again, so the design is not signed off
(section 9).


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
   Die                          437.616 x 316.440 um (0.1385 mm2), origin at
                                the south-west corner
   Core                         1.08 um inside the die on every side
   Tile ``roi_tile``            98.496 x 65.340 um, 16 copies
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

The outer hit pins lie beside the stack of outer register files in the north
half of the west edge, and the inner hit pins beside the inner stack in the
south half. Their wires cross the register files on M5 to M7 to reach the
intake. The crossing, reset and scan pins lie on the south edge under the
west block, with ``clk`` nearest the corner. The ROI stream leaves on M4 at
the east end of the spine, over the height of the spine and both of its
channels. The tile has 618 signal pins, all on M5 along the edge that faces
the spine, and its supply pins are M6 straps.


2 Clock
=======

``clk`` enters on M5 at the south edge, 1.596 um from the south-west corner.
The block's tree runs north through the west block and east along the spine,
with one branch to the clock pin of each tile. The register files' clock
gates hang on the nearest buffer of the tree. Every port budget (section 3)
counts from the mean clock arrival at the block's own registers. The chip
must therefore clock the register at the far end of each port path at that
mean arrival, within the uncertainty of 27 ps for setup and 8 ps for hold.

The clock arrival at the block's 8,219 registers and at the tile's 6,156
registers, each from the ``clk`` pin of its own level, is listed below for
each corner. The mean is that of each register's early and late arrival, and
the range runs from the earliest early to the latest late arrival, with the
5% derate. The arrivals were read from the routed databases by the script
that writes the delivered constraints (section 3.2).

.. table:: Register clock arrival (run 027)

   ======  ==========================  ==========================
   Corner  ``malabo_roi`` registers    ``roi_tile`` registers
   ======  ==========================  ==========================
   SS      432.8 to 556.4, mean 492.7  158.7 to 207.4, mean 182.7
   TT      326.1 to 421.3, mean 371.1  115.1 to 150.5, mean 132.2
   FF      265.7 to 345.8, mean 302.0  91.3 to 119.7, mean 104.9
   ======  ==========================  ==========================

All values are in ps. Timed flat over both levels at SS, the latest register
is clocked 556.4 ps after the ``clk`` pin and the skew is 52.1 ps, against
the limits of 595 ps and 100 ps. Sign-off measured a port skew of 27.2 ps in
the block and 10.1 ps in the tile, against sign-off's limit of 44.6 ps.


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
delivered constraints, one file for each mode and corner, hold them as the
timer holds them once they are read on the routed database with its
extracted parasitics: each budget counts from the clock arrival at one
register near the mean, named by a literal ``-reference_pin`` on its clock
pin, so that any timer reads the file without a script of the project. The
register is the one that the block's constraints chose in that session, for
that mode and corner. Read with the routed netlist, the parasitics of the
same corner and the Liberty views of the corner, with the clock propagated,
they give every port the slack of the routed database.

The timer must remove clock reconvergence pessimism (OpenSTA and OpenROAD:
``set sta_crpr_enabled 1``, their default, with ``sta_crpr_mode same_pin``,
also the default), as the file's header says: a port's path shares part of
its clock path with the reference register, and without that credit a port
loses up to 72.4 ps in the block (``stat_err[1]`` in ``shift`` at SS) and
8.0 ps in the tile. The header also
gives the reference register's early and late arrival, listed below. A view
without that register, such as the Liberty view (section 8), adds them to
the budgets instead, the late arrival to an input's maximum and an output's
minimum and the early one to the others, and then times the port without
the credit.

.. table:: Reference arrival in the delivered constraints (run 030, on the databases of release 1.0)

   ======  ======================  ======================
   Corner  ``malabo_roi``          ``roi_tile``
   ======  ======================  ======================
   SS      456.51 and 529.14 ps    165.62 and 199.75 ps
   TT      344.65 and 397.67 ps    120.32 and 144.01 ps
   FF      281.34 and 322.81 ps    96.00 and 113.82 ps
   ======  ======================  ======================

Each pair gives the early and the late arrival, the same in both modes. On
the flow's extraction, which the delivered parasitics carry, the block's
least port slack with the delivered views is +64.3 ps of setup at SS
(``ohit_data[252]``) and +1.3 ps of hold at FF (``ihit_data[242]``), each
equal to the routed database's with the block's own constraints.

The views check reads the files in the layout tool's timer on the routed
database. Read at TT by OpenROAD 26Q2 and by OpenSTA 3.1.0 on the routed
netlist with the same parasitics, the block's ``func`` file gives every port
within 0.4 ps of what the same timer gives with the block's own constraints,
for which these timers pick another register near the mean. They count an
output's budget from the reference register's late arrival for setup and
its early one for hold, without the shared credit, and so give the
block's outputs up to 37 ps more slack than the layout tool's timer does,
with the delivered constraints as with the block's own; on the inputs the
two timers agree within 3.8 ps. An input without a load (24 of the outer hit inputs) reads a
negative slack there, from no path.

3.3 Slack at the ports
----------------------

The block's worst paths start at its hit inputs. The slack that sign-off
gives each level on its own extraction is listed below.

.. table:: Slack in sign-off (run 027)

   ============  =================================  ===============
   Check         ``malabo_roi``                     ``roi_tile``
   ============  =================================  ===============
   Setup at SS   +64.6 ps, ``ohit_data[252]`` into  +35.1 ps
                 the outer intake
   Hold at SS    +10.9 ps, ``ohit_valid`` into the  +33.4 ps
                 outer intake
   Hold at FF    +0.6 ps, ``ihit_data[242]`` into   +9.6 ps
                 the inner intake
   ============  =================================  ===============

The hit inputs therefore keep little hold margin. On the flow's extraction,
with the delivered parasitics and constraints and clock reconvergence
pessimism removal on (section 3.2), ``ohit_valid`` reads +4.8 ps of hold
slack at TT, as the routed database does with the block's own constraints.
The constraints of release 1.0 read -1.0 ps there, since their reference
register was chosen before the parasitics were read.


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
east to west and M9 straps north to south, each 2 um wide and each rail
repeating every 6.08 um. M7 straps carry the current down to the tiles' M6
straps. Each register file has M5 and M7 straps of its own, 0.216 um and
0.288 um wide every 1.62 um, which carry its current from its M4 pins up to
the M8 straps.

The static drop was computed with the chip's bumps 50 um apart in both
directions on each rail, the ``VSS`` bumps offset from the ``VDD`` bumps by
25 um in both directions. Each 16 um bump pad feeds the M9 straps of its
rail that lie wholly beneath it. That gives 120 feed points under 54
``VDD`` bumps and 114 under 48 ``VSS`` bumps, two or three under each pad.
The chip must provide feed points at least as dense. The supply figures are
listed below.

.. table:: Supply (run 027)

   ====================================  =====================================
   Item                                  Value
   ====================================  =====================================
   Power on the sign-off workload        93.08 mW at TT, an estimate
                                         (section 7)
   Power of the block's own cells        28.3 mW, of it 9.7 mW in the clock
                                         network
   Power of the 16 tiles                 24.2 mW, 1.51 mW each
   Power of the register files           40.6 mW
   Current per rail                      About 133 mA at 0.7 V
   Drop limit                            3% per rail, 2.5% for the block's
                                         grid and 0.5% for a tile's
   Drop in the tile                      0.17% on ``VDD``, 0.12% on ``VSS``
   Drop in the block's grid              1.14% on ``VDD`` (7.97 mV), 1.91%
                                         on ``VSS`` (13.3 mV)
   ====================================  =====================================

The largest drops of the block's grid lie at the two ends of the
register-file stacks against the west edge, on ``VDD`` at the northern
outer file and on ``VSS`` at the southern inner file. These lie about 37 um
from the nearest ``VDD`` bump and 44 um from the nearest ``VSS`` bump. The
two levels add to at most 1.31% on ``VDD`` and 2.02% on ``VSS``, within the
3% per rail.


6 Scan
======

Every flip-flop is a scan flip-flop, and every reset is synchronous. Each
top chain passes one tile chain. The chains are listed below.

.. table:: Scan chains (run 027)

   ======  ======  ===============  =====================================
   Level   Chains  Flops a chain    Route of chain k
   ======  ======  ===============  =====================================
   Block   32      3,082 to 3,462   ``scan_in[k]``, the head and entry
                                    flops, chain k mod 2 of tile k/2, the
                                    exit flop and other top flops near
                                    that tile, the tail flop,
                                    ``scan_out[k]``
   Tile    2       3,078            ``scan_in[k]`` to ``scan_out[k]``,
                                    stitched by location
   ======  ======  ===============  =====================================

The block's other top flops are stitched in the order of its clock tree, so
a chain holds 4 to 384 of them besides its tile chain. The kit's scan flops
have only an inverted output, so data may arrive inverted at ``scan_out``.
In run 027 chains 0, 2, 6, 8, 10, 13, 14, 16, 18, 20, 21, 22, 24, 26 and 27
invert, and neither tile chain does. The parity follows the stitching and
can change with each layout. The project's scan shift check lists it for
the build that it reads.

The modes are listed below.

.. table:: Scan modes

   =========  ===========  =============  ==========  =====================
   Mode       ``scan_en``  ``test_mode``  Clock       Clock gates
   =========  ===========  =============  ==========  =====================
   ``func``   0            0              891 ps      Enabled by the design
   ``shift``  1            1              10 ns       Open
   =========  ===========  =============  ==========  =====================

A load of the longest chain takes 34.6 us at 100 MHz. No capture mode is
constrained, so capture with ``test_mode`` high and ``scan_en`` low is not
timed.


7 Register files
================

The block holds five ``fakeregfile_128x64`` (8.36 x 33.6 um) and six
``fakeregfile_32x46`` (6.08 x 16.8 um) of the kit, in two stacks against the
west edge with their pins facing east. The outer stack spans y = 141.7 to
315.3 um and the inner stack y = 1.3 to 108.8 um. The kit gives them an
abstract LEF, a Liberty view at the typical corner only and no layout. The
block's GDS therefore holds empty cells in their place, and the chip must
merge their layout. Their Liberty view serves every corner, with a derate of
10% instead of 5%. Each file's clock pin has a clock gate of its own, so it
toggles only on an access.

Every figure that includes the register files is an estimate: the block's
setup and hold on paths through them, its power with the 1.5 mW and 0.6 mW
assumed for each on top of their Liberty view, and the static drop that
follows from that power. Sign-off's DRC and LVS take them as black boxes
with their LEF pins, so nothing inside their outlines is checked.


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
   ``NAME_shift_ss.lib``,          Timing view of ``shift`` at each corner,
   ``_tt``, ``_ff``                library ``NAME_shift_ss`` and so on, cell
                                   ``NAME``
   ``NAME_ss.spef``, ``_tt``,      Extracted parasitics of the level's own nets
   ``_ff``
   ``NAME_func_ss.sdc`` and the    Constraints of each mode and corner, budgets
   other modes and corners         against reference registers (section 3.2)
   ==============================  ===============================================

The timing views carry no derate, so the chip applies its 5% to them as to
any cell. Each is written in a session of its own, one mode and one
corner, from the routed database, its parasitics and the mode's
constraints without the port drivers. They are timed with budgets that
count from the ``clk`` pin, which the header of the delivered constraints
gives (section 3.2), and they carry no credit for shared clock paths. Each
input pin of the block's views carries the capacitance that gives the port
driver ``BUFx4_ASAP7_75t_R`` the delay that the routed net gives it,
rising and falling, late and early, instead of the net's whole
capacitance, which charged the driver with up to 6 ps too much on the
inner hit inputs. The tile's views keep the whole capacitance: the block
is built and signed off with its ``func`` views. The kit's extraction rules hold one
process corner, so the three parasitics files of a level carry the same
wires. The block's parasitics cover its own nets, and a flat timing of both
levels reads the tile's file once for each of the 16 tile instances.

8.2 Building and checking
-------------------------

The views are built and checked from a clean checkout by::

   make signoff
   make views
   make views-check

``make views`` writes the block's LEF and timing views, the ``shift``
timing views of both levels, and for each level the parasitics of each
corner and the constraints of each mode and corner, each in a process of
its own on the routed database. For the block it also measures, for each
corner, the port driver's delay into every routed input net, and writes the
timing views of both modes with the input capacitance that gives it.
``make views-check`` reads every view afresh against the routed database.
It compares the LEF's size, pins and pin shapes with the database and the
Liberty pins with the LEF. For each mode and corner it times the database
with the delivered parasitics and constraints alone, with clock
reconvergence pessimism removal on as their header asks, and compares
each port's slack with the routed database's under the block's own
constraints, with the shared clock credit and without it, to 0.01 ps; no
port may have negative slack. It times each mode's Liberty view in a design
of one instance with that mode's constraints, and compares each port's
slack with the database's without the credit, within 5 ps.
``CHECKS_VIEWS_FROM`` points the check at another set of views, such as a
copy with a fault.

Both targets were run on the routed databases of release 1.0 (run 030).
``make views`` took about one minute and ``make views-check`` under one. Their
results are listed below.

.. table:: Views check (run 030, on the databases of release 1.0)

   ====================================  ===================  ===================
   Item                                  ``malabo_roi``       ``roi_tile``
   ====================================  ===================  ===================
   LEF size, pins and shapes             850 pins, equal      620 pins, equal
   Liberty pins, both modes              848, equal to LEF    618, equal to LEF
   Delivered constraints against the     0.0001 ps            0.0000 ps
   database, with and without credit
   Least port slack, delivered views     +1.3 ps hold at FF   +11.6 ps hold at FF
   Liberty view against the database,    +3.96 ps at SS,      -1.46 ps at SS,
   largest gap of a port's slack,        +3.36 ps at TT,      -1.30 ps at TT,
   each mode                             +3.22 ps at FF       -1.20 ps at FF
   Items passed                          53 of 53             53 of 53
   ====================================  ===================  ===================

The block's largest Liberty gaps lie at ``rst_n``, whose net is among the
longest, where the view now gives up to 3.96 ps more setup slack than the
database; with the whole capacitance it gave 6.32 ps less at the inner hit
inputs (``ihit_data[119]``, run 028). The ``shift`` views give the same gaps
as the ``func`` views at each port.


9 Open items
============

The items below are open at run 027.

* The top's sign-off failed only on the row of the static drop in the list
  of misses, under which nothing failed any longer. The row has been
  removed since, and the top's sign-off must run again.
* In the run of the project's own checks, the engine freeze check still ran
  the burst run, which no longer stalls the engine with the match queue of
  32, and failed. With the queue_stalls run in its place the check passed
  on the RTL and on both netlists of the same build, in a run of its own.
  Every other check of the project passed.
* The block's Liberty view misses the views check by up to 1.3 ps at SS and
  TT (section 8.2). Neither ``make views`` nor ``make views-check`` was run
  on the build of run 027.
* With the delivered parasitics and constraints, ``ohit_valid`` reads
  -1.0 ps of hold slack at TT, while sign-off, on its own extraction, gives
  +4.1 ps there and +0.6 ps at FF on ``ihit_data[242]``.
* The sign-off DRC ran on 282 of the 1,408 windows of the block's die and on
  36 of the 70 windows of the tile's, and found no violation there. The
  rest of each die was not checked.
* The kit has no LVS deck, so sign-off traced the metal and vias of the GDS
  to the cells' pins and extracted no device. At the top it traced the
  tiles and the register files to their pins only.
* The register files have no layout and a typical view only (section 7).
* The Liberty views model ``func`` alone, and no capture mode is
  constrained.
