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

The figures below come from run 034 unless another run is named. Run 035,
the release build of release 1.4, builds the layouts of run 034 byte for
byte with the same sign-off figures, and differs from it only in the
block's Liberty views (section 9.2). Release 1.4 builds both levels again. The
block's RTL now holds the error flags of each orbit, which release 1.3
added by a metal-only change, so each orbit reset clears them (the
interface specification, section 6). ``orbit_started`` is now an ordinary
register, reset like its neighbours. Each register file's clock gate now
opens only for an access of that file (the Malabo-ROI specification,
section 2.3), and the block draws 78.29 mW on the sign-off workload, where
release 1.3 drew 93.61 mW (run 033). The layout's ECO stage moves late
leaves of the clock tree up a level (section 2). The ``z_edge`` flag of
release 1.3 stays in bit 254 of the ROI word (the interface specification,
sections 3.4 and 4.2). The delivered block is the block as built, with no
later change. Its placement, clock tree and wiring differ from release
1.3's, so every mask of the block is new, while the tile's layout is that
of release 1.3 (section 8). Both levels pass sign-off (SIGNOFF PASS). The
project's own checks and the views check pass on both levels (section
9.2). The delivered constraints give every budget as a
number from the ``clk`` edge, so that no timer on this machine reads a port
more kindly than sign-off (section 3.2).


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
with one branch to the clock pin of each tile. Every port budget (section 3)
counts from the mean clock arrival at the block's own registers. The chip
must therefore clock the register at the far end of each port path at that
mean arrival, within the uncertainty of 27 ps for setup and 8 ps for hold.

Two groups of registers are clocked ahead of the mean on purpose, so that
their inputs need fewer hold buffers. The register files' write gates hang
on the latest net of the tree that clocks them no later than 60 ps (SS)
before the mean, and the read gates stay on their leaf. The data registers
of the hit inputs (``held_data`` of the outer and inner intake, 488 flops
behind 82 clock gates) have a tree of their own, tapped so that they are
clocked no later than 36 ps (SS) before the mean. The valid and header
registers of the intake stay on the main tree, since their setup from the
hit ports is tight. The intake registers are port registers, so their
advance stays within the port skew that sign-off allows (5% of the period,
44.55 ps) and within the release goal of 40.5 ps.

After routing, the ECO stage reads the clock arrivals at SS on the
extracted wires and moves up a level each leaf buffer of the tree whose
registers are clocked more than 20 ps after the mean. The leaf buffer is
then driven from its parent's input net, a parent left without loads is
removed, and the changed nets are routed again before the repair. In run
034 the step moved 54 leaves, removed 9 tree buffers and routed 13 nets
again. The Malabo-ROI specification, section 2.1, gives the bounds of
these advances and of the step.

The clock arrival at the block's 8,263 registers and at the tile's 6,177
registers, spare flip-flops included, each from the ``clk`` pin of its own
level, is listed below for each corner. The mean is that of each
register's early and late arrival, and the range runs from the earliest
early to the latest late arrival, with the 5% derate. The arrivals were
read from the routed databases by the script that writes the delivered
constraints (section 3.2).

.. table:: Register clock arrival (run 034)

   ======  ==========================  ==========================
   Corner  ``malabo_roi`` registers    ``roi_tile`` registers
   ======  ==========================  ==========================
   SS      415.7 to 560.5, mean 481.4  149.7 to 203.4, mean 175.0
   TT      311.9 to 417.5, mean 362.5  107.4 to 148.8, mean 128.0
   FF      253.5 to 345.0, mean 296.0  84.4 to 119.4, mean 102.4
   ======  ==========================  ==========================

All values are in ps. Timed flat over both levels at SS, the latest
register of the block is clocked 560.3 ps after the ``clk`` pin and the
skew is 83.5 ps, against the limits of 595 ps and 100 ps and the release
goal of 90 ps (run 034). The latest register is a gated stage of
``inner_pack``, whose leaf the ECO stage does not move. Release 1.3 had
541.3 ps and 94.1 ps (run 033). Sign-off measured a port skew of 33.6 ps
in the block (``inner_intake.held_data[235]``) and 14.0 ps in the tile at
SS, against its limit of 44.55 ps, and a clock slew of 43.3 ps in the
block at TT, against 60 ps. The port skew was 44.2 ps in release 1.3, 32.2
ps in release 1.2 and 27.2 ps in release 1.0 (runs 033, 032 and 028).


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
delivered constraints, one file for each mode and corner, write every budget
as a number of ps from the ``clk`` edge at its port, with the clock
propagated, so that any timer reads them without a script of the project.
Sign-off counts each budget from the register nearest the mean clock arrival
of that mode and corner. An input's number holds that register's arrival,
and an output's number also holds the credit for the clock path that the
port shares with the register. Read with the routed netlist, the parasitics
of the same corner and the Liberty views of the corner, the file gives each
port the slack that sign-off gives it, with clock reconvergence pessimism
removal on or off. The header names the reference register and gives its
arrival, listed below.

.. table:: Reference arrival in the delivered constraints (run 034)

   ======  ======================  ======================
   Corner  ``malabo_roi``          ``roi_tile``
   ======  ======================  ======================
   SS      445.65 and 517.26 ps    158.10 and 191.96 ps
   TT      336.66 and 388.44 ps    116.23 and 139.69 ps
   FF      275.83 and 316.20 ps    93.50 and 111.34 ps
   ======  ======================  ======================

Each pair gives the early and the late arrival, the same in both modes.

Timers differ in the delays of the data path. The layout tool's timer takes
the inputs of a gate that carry one signal as switching together, where
OpenSTA 3.1.0 does not, and this gives a port path up to 10.8 ps less delay
in OpenSTA (run 034). The writer therefore reads each file in OpenSTA and
tightens every budget that OpenSTA reads more kindly than sign-off by that
amount, rounded up. OpenSTA 3.1.0 and OpenROAD 26Q2 then give no port more
slack than sign-off, in either mode and at any corner (0.0015 ps at most,
from rounding in the files), and the layout tool's timer reads the
tightened ports less kindly than sign-off, by the amounts below.

.. table:: Tightening of the delivered budgets in ``func`` (run 034)

   ======  ========================  =========================
   Corner  ``malabo_roi``            ``roi_tile``
   ======  ========================  =========================
   SS      846 budgets, up to 6.37   636 budgets, up to 10.82
   TT      702 budgets, up to 4.50   318 budgets, up to 8.20
   FF      816 budgets, up to 3.57   671 budgets, up to 6.04
   ======  ========================  =========================

All values are in ps. The ``shift`` files are tightened by the same
largest amounts, in 701 budgets of the block at TT and in 635, 314 and 672
budgets of the tile at SS, TT and FF. The largest lie at the hold of
``xing_strobe`` in the block and at the hold of ``ld_bin[1]`` in the tile.
No other input budget of the block moves by more than 0.7 ps.

In ``shift`` the files leave ``test_mode`` free where a case value of 1
would hold the test enable of the kit's clock gates at 1. OpenSTA 3.1.0
then passes no rising edge through those gates, whatever
``sta_cond_default_arcs_enabled`` is set to, and leaves every gated
register untimed. The port is then timed itself, which is less kind than
sign-off's constant. A chip-level run in OpenSTA 3.1.0 must not set
``test_mode`` to 1 by case analysis either, or the block's gated registers
lose their clock. No other timer setting is needed.

In release 1.1 the files counted each budget from a literal
``-reference_pin`` and needed clock reconvergence pessimism removal. Read
in OpenSTA 3.1.0, they gave the block's outputs up to 48.2 ps more slack
than sign-off (``roi_data[198]``, setup at SS) and its inputs up to 5.7 ps,
since that timer counts an output's budget from the reference register's
late arrival for setup and its early one for hold, without the shared
credit. In ``shift`` it left every gated register untimed.

The layout flow times the slow and fast corners in one session, where no
one register lies at both means. It counts each port from a register on the
side of both means that the port's critical checks find harder, so that the
flow times no port more kindly than sign-off.

3.3 Slack at the ports
----------------------

The least port slack of each level with the delivered views is listed below
for each corner, in ``func``. It is read on the flow's extraction, which the
delivered parasitics carry, in the layout tool's timer, and equals the
routed database's under the block's own constraints less the tightening of
section 3.2.

.. table:: Least port slack with the delivered views (run 034)

   ======  =====  ================================  ===========================
   Corner  Check  ``malabo_roi``                    ``roi_tile``
   ======  =====  ================================  ===========================
   SS      Setup  +27.97 ps, ``roi_ready``          +16.14 ps, ``roi_pop``
   SS      Hold   +10.48 ps, ``ihit_data[240]``     +32.91 ps, ``bc_data[16]``
   TT      Setup  +145.16 ps, ``roi_ready``         +56.17 ps, ``roi_pop``
   TT      Hold   +12.36 ps, ``ihit_data[240]``     +18.50 ps, ``scan_in[0]``
   FF      Setup  +207.59 ps, ``roi_ready``         +78.29 ps, ``roi_pop``
   FF      Hold   +9.26 ps, ``ihit_data[171]``      +11.70 ps, ``scan_in[0]``
   ======  =====  ================================  ===========================

Sign-off, on its own extraction, gives the block's least setup slack at SS
as +32.5 ps, from ``roi_ready`` into ``roi_output``, and its least hold
slack at FF as +1.1 ps, from ``broadcast_phase`` into a read address of
the register file ``inner_memory.g_lane[4].macro`` (run 034). That path
ends at a register file, so its slack rests on the files' typical-only
view (section 7). ``roi_ready`` had +34.5 ps in release 1.3 (run 033) and
+47.0 ps in release 1.2. The least hold slack at SS is +8.0 ps, from
``ihit_data[240]`` into the inner intake. The tile's least slack in
sign-off is +36.8 ps of setup at SS and +9.9 ps of hold at FF.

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
                   ``orbit_rst``. The aligning orbit reset clears that
                   flag like any other.
   ``orbit_rst``   Only makes an orbit reset pending. The next strobe opens
                   BCID 0 and aligns the block, and two edges after that
                   strobe every flag of ``stat_err`` falls, unless an
                   error of the new orbit sets it. Crossings already open
                   or queued keep their BCIDs and complete, and nothing
                   else is cleared.
   ==============  =========================================================

The flags show the errors of the current orbit, so run control can read
them at any time before the next orbit reset. Each flag is set within
eight edges of its cause. An error judged at the strobe edge that applies
the orbit reset still belongs to the old orbit, except a dropped crossing
that this strobe opens. In releases 1.0 to 1.2 the flags are sticky and
only ``rst_n`` clears them. The rules at the ports, also for beats at the
reset and strobe edges, are given in the Malabo-ROI interface
specification, sections 5, 6 and 10.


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

.. table:: Supply (run 034)

   ====================================  =====================================
   Item                                  Value
   ====================================  =====================================
   Power on the sign-off workload        78.29 mW at TT, an estimate
                                         (section 7)
   Power of the block's own cells        27.8 mW, of it 9.3 mW in the clock
                                         network
   Power of the 16 tiles                 25.4 mW, 1.585 mW each
   Power of the register files           25.2 mW
   Current per rail                      About 112 mA at 0.7 V
   Drop limit                            3% per rail, 2.5% for the block's
                                         grid and 0.5% for a tile's
   Drop in the tile                      0.15% on ``VDD``, 0.12% on ``VSS``
   Drop in the block's grid              0.95% on ``VDD`` (6.62 mV), 1.27%
                                         on ``VSS`` (8.90 mV)
   ====================================  =====================================

The register files take 12.4 mW in their clock pins, the 11.1 mW assumed
for them on top of their Liberty view (section 7), 1.42 mW of leakage and
0.28 mW in their other pins. In release 1.3 they took 40.6 mW of 93.61 mW
(run 033). The clock gates of release 1.4 account for the difference.

The largest drop on ``VDD`` lies at the northern outer register file, as
in release 1.3, about 37 um from the nearest ``VDD`` bump. The largest on
``VSS`` lies at a leaf buffer of the clock tree just east of the outer
stack (``clkbuf_leaf_50_clk``), about 27 um from the nearest ``VSS`` bump.
In release 1.3 it lay at the southern inner file, with 13.2 mV (run 033).
The two levels add to at most 1.10% on ``VDD`` and 1.39% on ``VSS``,
within the 3% per rail.


6 Scan
======

Every flip-flop is a scan flip-flop, and every reset is synchronous. Each
top chain passes one tile chain. The chains are listed below.

.. table:: Scan chains (run 034)

   ======  ======  ===============  =====================================
   Level   Chains  Flops a chain    Route of chain k
   ======  ======  ===============  =====================================
   Block   32      3,092 to 3,475   ``scan_in[k]``, the head and entry
                                    flops, chain k mod 2 of tile k/2, the
                                    exit flop and other top flops near
                                    that tile, the tail flop,
                                    ``scan_out[k]``
   Tile    2       3,088, 3,089     ``scan_in[k]`` to ``scan_out[k]``,
                                    stitched by location
   ======  ======  ===============  =====================================

The block's other top flops are stitched in the order of its clock tree, so
a chain holds 4 to 386 of them besides its tile chain. The spare
flip-flops are scan flops on the chains like the others (section 8). The
kit's scan flops have only an inverted output, so data may arrive inverted
at ``scan_out``. In run 034 every block chain inverts but chains 4, 13,
26, 28 and 30, and tile chain 1 inverts. The parity follows the
stitching and can change with each layout. The project's scan shift check
lists it for the build that it reads.

The modes are listed below.

.. table:: Scan modes

   =========  ===========  =============  ==========  =====================
   Mode       ``scan_en``  ``test_mode``  Clock       Clock gates
   =========  ===========  =============  ==========  =====================
   ``func``   0            0              891 ps      Enabled by the design
   ``shift``  1            1              10 ns       Open
   =========  ===========  =============  ==========  =====================

A load of the longest chain takes 34.8 us at 100 MHz. No capture mode is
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
10% instead of 5%. Each clock pin of a file has a clock gate of its own,
which opens only for an access of that file. An inner lane's read clock
opens for a broadcast hit of that lane, an outer file's write clock for a
write whose mask reaches its bits, and its read clock for a row whose
count reaches its first slot (the Malabo-ROI specification, section 2.3).

Every figure that includes the register files is an estimate: the block's
setup and hold on paths through them, its power with the 1.5 mW and 0.6 mW
assumed for each on top of their Liberty view, and the static drop that
follows from that power. Sign-off's DRC and LVS take them as black boxes
with their LEF pins, so nothing inside their outlines is checked.


8 Spare cells and masks
=======================

Both levels carry spare cells, so that a later change needs new metal and
via masks only. The spares are instances of the kit's cells in the
delivered netlists and GDS, named ``spare_cell_g`` with the number of
their group and the cell, for example ``spare_cell_g07_sdfh_0``. The tile
holds 294 in 21 groups and the block 516 in 43 groups, 1.37% and 1.40% of
the placed standard cells of each level (run 034). The block's groups
follow its placement, so release 1.3 had 528 in 44 groups (run 033). Each
group has one tie cell that ties every spare input, and spare outputs are
open. The spare flip-flops are scan flops on the chains of their level,
clocked from ``clk``, so scan shift passes through them. The spares add no
pin, and the LEF, the port budgets and the timing views treat them as any
other cell. The Malabo-ROI specification, section 6.7, gives their mix and
placement.

No spare is used in release 1.4. The orbit-flag change that release 1.3
made on spares is now part of the base RTL.

The block of release 1.4 is built again from RTL, so its placement, clock
tree and wiring differ from release 1.3's. A chip that moves from release
1.3 to release 1.4 therefore needs every mask of the block anew, base
layers included. The tile's layout is unchanged, and its routed DEF equals
release 1.3's byte for byte.


9 Hand-off views
================

9.1 Views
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
   other modes and corners         as numbers from the ``clk`` edge (section 3.2)
   ==============================  ===============================================

The timing views carry no derate, so the chip applies its 5% to them as to
any cell. Each is written in a session of its own, one mode and one
corner, from the routed database, its parasitics and the mode's
constraints without the port drivers. They are timed with the budgets of
the delivered constraints, which count from the ``clk`` edge (section 3.2),
and they carry no credit for shared clock paths. Each
input pin of the block's views carries the capacitance that gives the port
driver ``BUFx4_ASAP7_75t_R`` the delay that the routed net gives it,
rising and falling, late and early, instead of the net's whole
capacitance, which charged the driver with up to 6 ps too much on the
inner hit inputs. The tile's views keep the whole capacitance: the block
is built and signed off with its ``func`` views. The kit's extraction rules hold one
process corner, so the three parasitics files of a level carry the same
wires. The block's parasitics cover its own nets, and a flat timing of both
levels reads the tile's file once for each of the 16 tile instances.

9.2 Building and checking
-------------------------

The views are built and checked from a clean checkout by::

   make signoff
   make views
   make views-check

``make views`` writes the block's LEF and timing views, the ``shift``
timing views of both levels, and for each level the parasitics of each
corner and the constraints of each mode and corner, each in a process of
its own on the routed database. For the block it also measures, for each
corner, the port driver's delay and slew into every routed input net, and
writes the timing views of both modes with the input capacitance at which
the driver's delay plus the view's own table, read at the driver's slew,
equals the same sum on the routed net. The table is the pin's setup
constraint for the late side and its hold constraint for the early side,
at the clock's routed slew, and for ``clk`` its clock tree path. A load
matched on the delay alone gave the driver a faster slew than the routed
net does, and the view's tables then read the inner hit inputs up to
5.07 ps more kindly than the routed database (run 034).
``make views-check`` reads every view afresh against the routed database
of its level. It compares the LEF's size, pins and pin shapes with the
database and the Liberty pins with the LEF. For each mode and corner it times the database
with the delivered parasitics and constraints alone, with clock
reconvergence pessimism removal on and off, and compares each port's slack
with the routed database's under the block's own constraints, less the
tightening that the file's header states, to 0.01 ps. It reads the
delivered netlist, parasitics and constraints in OpenSTA 3.1.0 with the
kit's Liberty and the tile's views, and fails if that timer gives any port
more slack than sign-off, by over 0.01 ps, or leaves untimed a port that
sign-off times. No port may have negative slack. It times each mode's
Liberty view in a design of one instance with that mode's constraints, and
compares each port's slack with the database's without the credit, within
5 ps. ``CHECKS_VIEWS_FROM`` points the check at another set of views, such
as a copy with a fault. A copy with one output budget of the block loosened
by 6 ps failed both the layout tool's and OpenSTA's items at that port.

Both targets were run in the release build, run 035, on the routed
databases of run 034's layout. Their results are listed below.

.. table:: Views check (run 035)

   ====================================  ===================  ===================
   Item                                  ``malabo_roi``       ``roi_tile``
   ====================================  ===================  ===================
   LEF size, pins and shapes             850 pins, equal      620 pins, equal
   Liberty pins, both modes              848, equal to LEF    618, equal to LEF
   Delivered constraints against the     0.0011 ps            0.0054 ps
   database, less the tightening
   OpenSTA against sign-off, largest     +0.0015 ps           +0.0015 ps
   excess of a port's slack
   Least port slack, delivered views     +9.26 ps hold at FF  +11.70 ps hold at FF
   Liberty view against the database,    +1.88 ps at SS,      -0.96 ps at SS,
   largest gap of a port's slack,        +1.76 ps at TT,      -0.67 ps at TT,
   each mode                             +2.12 ps at FF       -0.69 ps at FF
   Items passed                          59 of 59             59 of 59
   ====================================  ===================  ===================

The block's largest Liberty gaps lie at ``ihit_data[249]`` at TT and FF,
where the view gives 1.76 and 2.12 ps more setup slack than the database,
and at ``ihit_data[0]`` at SS, where it gives 1.88 ps more hold slack. In
run 034 the gap at ``ihit_data[249]`` was 5.06 ps in ``func`` and 5.07 ps
in ``shift`` at SS, over the check's 5 ps. A chip that times the block from
its Liberty views should allow 2.2 ps at its inputs, or time it with its
netlist and parasitics. The tile's gaps lie at its outputs
(``scan_out[1]``, ``roi_data[238]`` and ``roi_data[157]``), where the view
gives up to 0.96 ps less. The ``shift`` views give the same gaps as the
``func`` views at each port, within 0.01 ps.


10 Open items
=============

The items below are open in release 1.4.

* The block's least hold slack in sign-off is +1.1 ps at FF, from
  ``broadcast_phase.slot[1]`` into ``inner_memory.g_lane[4].macro``
  (run 034). Release 1.3 had +5.7 ps (run 033). The path ends at a
  register file, whose view is typical only.
* The hit ports take 1,591 of the block's 3,080 hold buffers (run 034),
  against 1,088 of 2,678 in release 1.3 (run 033) and 1,886 in release
  1.0 (run 027). A hit port meets hold at its minimum input delay of 0 without
  padding only where its intake register is clocked about 22 ps (FF)
  before the mean, and for the spread of the intake registers that lies
  beyond both limits of their advance, the port skew of 44.55 ps (release
  goal 40.5 ps) and the skew of 100 ps over both levels (the Malabo-ROI
  specification, section 2.1).
* The ECO stage moves a late leaf only where a tree buffer drives it, one
  level up, and only where that leaves its registers no earlier than 20 ps
  before the mean. Leaves behind a clock gate stay, so the latest
  register, a gated stage of ``inner_pack``, is clocked at 560.3 ps and
  the flat skew is 83.5 ps, against the release goal of 90 ps (run 034).
* ``roi_ready`` has +32.5 ps of setup at SS in sign-off (run 034), where
  release 1.3 had +34.5 ps, release 1.2 +47.0 ps and release 1.1 +58.0 ps.
* A flag is set within eight edges of its cause, and only its fall, two
  edges after the strobe edge that applies an orbit reset, is given to the
  edge.
* The layout tool's timer reads the tightened ports of section 3.2 less
  kindly than sign-off, by up to 6.37 ps in the block and 10.82 ps in the
  tile (run 034).
* OpenSTA 3.1.0 leaves the block's gated registers untimed if ``test_mode``
  is held at 1 by case analysis (section 3.2).
* The sign-off DRC ran on 282 of the 1,408 windows of the block's die and
  on 36 of the 70 windows of the tile's, and found no violation there. The
  rest of each die was not checked.
* The kit has no LVS deck, so sign-off traced the metal and vias of the GDS
  to the cells' pins and extracted no device. At the top it traced the
  tiles and the register files to their pins only.
* The register files have no layout and a typical view only (section 7).
* No capture mode is constrained, and no timing view models one.

The items below were open in release 1.3 and are closed in release 1.4.

* The block's port skew at SS was 44.2 ps against the limit of 44.55 ps
  (run 033). It is 33.6 ps, within the release goal of 40.5 ps (run 034).
* The metal-only change was routed on M2 and M3 only, to keep its wires
  off the clock trunks, and its flag register kept the name of the spare
  flip-flop that held it. The change is now part of the base RTL, and no
  spare is used.
* ``orbit_started`` had no reset, since a spare flip-flop has no reset pin.
  It is now an ordinary register, reset like its neighbours.
