.. ============================================================================
.. integration.rst    Outline, clock, budgets, supply and views for integration
.. ============================================================================

==================================
Malabo-ROI integration notes
==================================

Malabo-ROI is delivered as the hardened block ``malabo_roi`` on ASAP7. It
runs on one clock, ``clk``, in two speed grades, at 891 ps (28 cycles a
crossing) or at 831 ps (1.2034 GHz, 30 cycles a crossing at 40.08 MHz). It
holds sixteen copies of the hardened tile ``roi_tile`` and eleven register
files of the kit. The block is placed as one macro, its signal pins lie on
the west, south and east edges, and it is supplied from flip-chip bumps
through M8 and M9 straps of its own. The tile's views are delivered too,
for timing the block flat.

The figures below come from run 036, the build of release 1.5, unless
another run is named. Release 1.5 adds the faster grade as a third timing
mode, ``func30``, signed off from the same build as ``func`` and
``shift``. Both levels are laid out against ``func30`` and ``shift``, so
``func`` keeps 60 ps more setup margin at the same hold. The block's ports
and their behaviour are those of release 1.4, and the workload gives the
same ROIs at the same edges (run 036).

Against release 1.4, the merge grant loop is opened at the tile's port,
where the tile gains the output ``roi_next`` (the Malabo-ROI
specification, section 2.2, and the interface specification, section 11).
The header pins of each hit stream (bits 255:240 of
``ohit_data`` and ``ihit_data``) now lie beside its valid and ready pins,
on the same edge as before (section 1.2). The block's repair on the
extracted wires may use SLVT cells and keeps 11 ps of hold. The late-leaf
step no longer moves a leaf onto a clock gate's net, and the intake
registers are clocked 26 ps before the mean instead of 36 ps (section 2).
Constraints and Liberty views are delivered for each of the three modes
(section 9). Both levels are built again, so every mask of the block is
new, and so is the tile's layout (section 8).

Both levels pass sign-off (SIGNOFF PASS) in the release build of run 036,
a clean clone of the build commit, in ``func``, ``shift`` and ``func30``.
The project's own checks and the views
check pass on both levels (section 9.2). The delivered constraints give
every budget as a number from the ``clk`` edge, so that OpenSTA reads no
port more kindly than sign-off (section 3.2).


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
south half. Each stream starts at the south end of its range with its valid
and ready pins, followed by its 16 header pins, bit 255 first, and then by
bits 0 to 239. The header pins of ``ohit_data`` lie from y = 142.992 to
153.104 um and those of ``ihit_data`` from 2.960 to 9.168 um (run 036). In
release 1.4 they lay at the north end of each range, up to 170 um from the
valid and ready pins whose logic reads them. The hit wires cross the
register files on M5 to M7 to reach the intake. The crossing, reset and scan
pins lie on the south edge under the west block, with ``clk`` nearest the
corner. The ROI stream leaves on M4 at the east end of the spine, over the
height of the spine and both of its channels. The tile has 619 signal pins,
all on M5 along the edge that faces the spine, with the new ``roi_next``
beside ``roi_valid``, and its supply pins are M6 straps.


2 Clock
=======

``clk`` enters on M5 at the south edge, 1.596 um from the south-west corner.
The block's tree runs north through the west block and east along the spine,
with one branch to the clock pin of each tile. Every port budget (section 3)
counts from the mean clock arrival at the block's own registers. The chip
must therefore clock the register at the far end of each port path at that
mean arrival, within the uncertainty of 27 ps for setup and 8 ps for hold.
The tree is the same in all three modes.

Two groups of registers are clocked ahead of the mean on purpose, so that
their inputs need fewer hold buffers. The register files' write gates hang
on the latest net of the tree that clocks them no later than 60 ps (SS)
before the mean, and the read gates stay on their leaf. The data registers
of the hit inputs (``held_data`` of the outer and inner intake, 488 flops
behind 82 clock gates) have a tree of their own, tapped so that they are
clocked no later than 26 ps (SS) before the mean. Release 1.4 clocked them
36 ps before it. An intake gate whose registers stand far apart drives
them through a ``BUFx12f`` at their centre, 6 gates in run 036, because a
``BUFx4`` there gave up to 79 ps of clock slew at TT, over the limit of 60
ps. The valid and header registers of the intake stay on the main tree,
since their setup from the hit ports is tight. The intake registers are
port registers, so their advance stays within the port skew that sign-off
allows, 5% of the period (44.55 ps in ``func`` and 41.55 ps in
``func30``), and within the release goal of 40.5 ps.

After routing, the ECO stage reads the clock arrivals at SS on the
extracted wires and moves up a level each leaf buffer of the tree whose
registers are clocked more than 20 ps after the mean. The leaf buffer is
then driven from its parent's input net, a parent left without loads is
removed, and the changed nets are routed again before the repair. A leaf
is moved only onto a net that a tree buffer drives, never onto a clock
gate's net, where a gate of the smallest size would drive the wires of
the whole branch. In run 036 the step moved 42 leaves, removed 16 tree
buffers and routed 16 nets again. The Malabo-ROI specification, section
2.1, gives the bounds of these advances and of the step.

The clock arrival at the block's 8,266 registers and at the tile's 6,178
registers, spare flip-flops included, each from the ``clk`` pin of its own
level, is listed below for each corner. The mean is that of each
register's early and late arrival, and the range runs from the earliest
early to the latest late arrival, with the 5% derate. The arrivals were
read from the routed databases by the script that writes the delivered
constraints (section 3.2).

.. table:: Register clock arrival (run 036)

   ======  ==========================  ==========================
   Corner  ``malabo_roi`` registers    ``roi_tile`` registers
   ======  ==========================  ==========================
   SS      420.6 to 566.7, mean 481.2  159.9 to 216.3, mean 184.5
   TT      319.2 to 429.6, mean 362.7  115.9 to 155.4, mean 133.4
   FF      261.2 to 352.3, mean 296.1  90.9 to 123.1, mean 105.8
   ======  ==========================  ==========================

All values are in ps. Timed flat over both levels at SS, the latest
register of the block is clocked 566.7 ps after the ``clk`` pin and the
skew is 79.2 ps, against the limits of 595 ps and 100 ps and the release
goal of 90 ps (run 036). The skew runs from
``inner_intake.held_data[157]`` to ``broadcast_lane.select_bin[2]``, the
latest register. Release 1.4 had 560.3 ps and
83.5 ps, with a gated stage of ``inner_pack`` latest (run 034). Sign-off
measured a port skew of 36.6 ps in the block and 11.3 ps in the tile at
SS, against the limit of 41.55 ps in ``func30`` and the release goal of
40.5 ps, and a clock slew of 55.3 ps in the block and 31.9 ps in the tile
at TT, against 60 ps (run 036). The block's port skew is set on the late
side, by ``inner_pack.stage_bin[2]`` at 36.6 ps after the mean. Release
1.4 had a port skew of 33.6 ps and a clock slew of 43.3 ps in the block
(run 034).


3 Port budgets
==============

3.1 Budgets by mode
-------------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, the clock included, and every
output drives 5 fF. A budget is the time that the chip takes outside the
block, counted from the mean clock arrival of section 2. The link receivers
and the far router set the block's budgets, so they are the same number of
ps in ``func`` and ``func30``. The budgets of each mode are listed below.

.. table:: Port budgets

   ===================================  =====  ==============  =======  =======
   Ports                                Edge   Modes           Input    Output
   ===================================  =====  ==============  =======  =======
   ``ohit_data``, ``ohit_valid``,       West   func, func30    400 ps
   ``ihit_data``, ``ihit_valid``
   ``ohit_ready``, ``ihit_ready``       West   func, func30             400 ps
   ``xing_strobe``, ``orbit_rst``,      South  func, func30    355 ps
   ``rst_n``
   ``scan_en``, ``test_mode``,          South  func, func30    355 ps   355 ps
   ``scan_in``, ``scan_out``
   ``roi_ready``                        East   func, func30    445 ps
   ``roi_data``, ``roi_valid``,         East   func, func30             445 ps
   ``stat_err``
   Every port                           All    shift           2.0 ns   2.0 ns
   ===================================  =====  ==============  =======  =======

The period is 891 ps in ``func``, 831 ps in ``func30`` and 10 ns in
``shift``, so the block keeps 60 ps less of each port path in ``func30``.
The derivation of the budgets is given in the Malabo-ROI specification,
section 9.2. The tile's budgets share each path between the levels with the
top, so they differ between the two functional modes, by 30 ps for every
group of ports but ``bin_id``. They are given in the same section, and the
tile's delivered constraints of each mode carry them.

3.2 Delivered constraints
-------------------------

The block's constraints measure the mean clock arrival during timing. The
delivered constraints, one file for each of the three modes and each
corner, write every budget as a number of ps from the ``clk`` edge at its
port, with the clock propagated, so that any timer reads them without a
script of the project. Sign-off counts each budget from the register
nearest the mean clock arrival of that mode and corner. An input's number
holds that register's arrival, and an output's number also holds the
credit for the clock path that the port shares with the register. Read
with the routed netlist, the parasitics of the same corner and the Liberty
views of the corner, the file gives each port the slack that sign-off gives
it, with clock reconvergence pessimism removal on or off. The header names
the reference register and gives its arrival, listed below.

.. table:: Reference arrival in the delivered constraints (run 036)

   ======  ======================  ======================
   Corner  ``malabo_roi``          ``roi_tile``
   ======  ======================  ======================
   SS      445.03 and 517.44 ps    167.10 and 201.85 ps
   TT      336.53 and 388.99 ps    122.20 and 144.52 ps
   FF      275.11 and 317.13 ps    96.67 and 114.87 ps
   ======  ======================  ======================

Each pair gives the early and the late arrival, the same in all three
modes, since the modes share the clock tree.

Timers differ in the delays of the data path. The layout tool's timer takes
the inputs of a gate that carry one signal as switching together, where
OpenSTA 3.1.0 does not, and this gives a port path up to 15.75 ps less
delay in OpenSTA (the tile's ``rst_n``, hold at SS, run 036). The writer
therefore reads each file in OpenSTA and tightens every budget that
OpenSTA reads more kindly than sign-off by that amount, rounded up.
OpenSTA 3.1.0 then gives no port more slack than sign-off, in any mode and
at any corner (0.0015 ps at most, from rounding in the files, run 036).
OpenROAD 26Q2 was not run on the files of run 036. The layout tool's timer
reads the tightened ports less kindly than sign-off, by the amounts below.

.. table:: Tightening of the delivered budgets in ``func30`` (run 036)

   ======  ========================  ==========================
   Corner  ``malabo_roi``            ``roi_tile``
   ======  ========================  ==========================
   SS      819 budgets, up to 7.25   1,051 budgets, up to 15.75
   TT      699 budgets, up to 6.03   637 budgets, up to 11.47
   FF      837 budgets, up to 5.51   713 budgets, up to 3.92
   ======  ========================  ==========================

All values are in ps. The ``func`` and ``shift`` files are tightened by
the same largest amounts, within 0.002 ps. The ``func`` files tighten the
same budgets but one more of the tile at FF, and the ``shift`` files
tighten one, one and four more of the tile at SS, TT and FF. The largest
lie at the setup of ``ohit_data[249]`` in the block and at the hold of
``rst_n`` in the tile. Besides the header bits 251:248 of ``ohit_data``,
no budget of the block moves by more than 1.2 ps, and besides ``rst_n`` and
``bin_id[2]``, no budget of the tile moves by more than 1.3 ps.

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
for each corner, in ``func30``, the mode that binds. It is read on the
flow's extraction, which the delivered parasitics carry, in the layout
tool's timer, and equals the routed database's under the block's own
constraints less the tightening of section 3.2.

.. table:: Least port slack with the delivered views in func30 (run 036)

   ======  =====  ================================  ===========================
   Corner  Check  ``malabo_roi``                    ``roi_tile``
   ======  =====  ================================  ===========================
   SS      Setup  +15.76 ps, ``ihit_data[251]``     +14.05 ps, ``roi_next``
   SS      Hold   +23.81 ps, ``ihit_data[26]``      +15.58 ps, ``rst_n``
   TT      Setup  +121.91 ps, ``roi_ready``         +54.35 ps, ``roi_next``
   TT      Hold   +18.30 ps, ``ihit_data[107]``     +9.27 ps, ``rst_n``
   FF      Setup  +174.73 ps, ``roi_ready``         +76.42 ps, ``roi_next``
   FF      Hold   +9.84 ps, ``ihit_data[169]``      +10.91 ps, ``bc_data[0]``
   ======  =====  ================================  ===========================

In ``func`` the least setup slack lies at the same ports at every corner,
60.00 ps larger in the block and 30.00 ps larger in the tile, whose budgets
are 30 ps larger (section 3.1). It is +75.76 ps in the block and +44.05 ps
in the tile at SS. The hold figures are the same in both modes (run
036).

Sign-off, on its own extraction, gives the block's least setup slack at SS
in ``func30`` as +12.9 ps, from ``orbit_rst`` into
``crossings.next_tag[1]``, followed by +16.2 ps from ``ihit_data[251]``
into ``inner_intake.capture``, and +72.9 ps in ``func`` (run 036). Its
least hold slack at FF is +7.4 ps in every mode, from
``outer_write.write_data[265]`` into the write data of the register file
``outer_memory.g_macro[4].macro``. That path ends at a register file, so
its slack rests on the files' typical-only view (section 7). The least
hold slack at SS is +20.3 ps, from ``ihit_data[26]`` into the inner
intake. The tile's least slack in sign-off is +22.4 ps of setup at SS in
``func30`` and +52.4 ps in ``func``, from ``ld_bin[1]`` into the slot
banks' shadow clock gate, and +9.4 ps of hold at FF. Release 1.4 had +32.5
ps and +1.1 ps in the block and +36.8 ps and +9.9 ps in the tile, in
``func`` (run 034).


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

.. table:: Supply (run 036)

   ====================================  =====================================
   Item                                  Value
   ====================================  =====================================
   Power on the sign-off workload        78.83 mW at TT in ``func``, an
                                         estimate (section 7)
   Power of the block's own cells        28.3 mW, of it 9.5 mW in the clock
                                         tree and clock gates
   Power of the 16 tiles                 25.4 mW, 1.589 mW each
   Power of the register files           25.1 mW
   Power at 30 cycles a crossing         77.82 mW at TT in ``func30`` on the
                                         ``spaced30`` case, tiles counted at
                                         1.589 mW, and 2.376 mW for one tile
                                         on the same case
   Current per rail                      About 113 mA at 0.7 V
   Drop limit                            3% per rail, 2.5% for the block's
                                         grid and 0.5% for a tile's
   Drop in the tile                      0.14% on ``VDD`` (0.99 mV), 0.14%
                                         on ``VSS`` (0.99 mV)
   Drop in the block's grid              1.02% on ``VDD`` (7.15 mV), 1.25%
                                         on ``VSS`` (8.75 mV)
   Drop at 30 cycles a crossing          Tile 0.15% on each rail, block's
                                         grid 1.04% on ``VDD`` and 1.24% on
                                         ``VSS``
   ====================================  =====================================

The register files take 12.4 mW in their clock pins, the 11.1 mW assumed
for them on top of their Liberty view (section 7), 1.42 mW of leakage and
0.22 mW in their other pins (run 036). Their clock pins took 12.4 mW in
release 1.4 as well (run 034).

The sign-off workload runs at 891 ps. The power and drop at 831 ps, 30
cycles a crossing, are measured on the ``spaced30`` case, whose strobes
come 30 edges apart (``make power30``). There the block draws 77.82 mW,
with each tile counted at 1.589 mW, its power on the sign-off workload, and
its drop is 1.24% on the worse rail (run 036). The tile's own run of the
case follows ``u_tile_0``, which forms 53 of the case's 736 ROIs against 33
of the workload's, and gives 2.376 mW, which is not the mean tile's. With
the tiles' clock tree and registers scaled by 30/28, for the same work in 30
cycles, the block draws an estimated 78.88 mW, within the goal of 84.2 mW
for both grades.

The largest drop on ``VDD`` lies at a leaf buffer of the main clock tree
just east of the outer stack (``clkbuf_leaf_79_clk``, at x = 15.6 um and
y = 183.9 um). The largest on ``VSS`` lies at a leaf buffer of the intake
tree just east of the outer stack (``clkbuf_leaf_17_intake_clock_net``, at
x = 13.1 um and y = 285.7 um). In release 1.4 they lay at the northern
outer register file and at a leaf buffer east of the outer stack, with
6.62 mV and 8.90 mV (run 034). The two levels add to at most 1.16% on
``VDD`` and 1.39% on ``VSS``, within the 3% per rail.


6 Scan
======

Every flip-flop is a scan flip-flop, and every reset is synchronous. Each
top chain passes one tile chain. The chains are listed below.

.. table:: Scan chains (run 036)

   ======  ======  ===============  =====================================
   Level   Chains  Flops a chain    Route of chain k
   ======  ======  ===============  =====================================
   Block   32      3,093 to 3,475   ``scan_in[k]``, the head and entry
                                    flops, chain k mod 2 of tile k/2, the
                                    exit flop and other top flops near
                                    that tile, the tail flop,
                                    ``scan_out[k]``
   Tile    2       3,089 each       ``scan_in[k]`` to ``scan_out[k]``,
                                    stitched by location
   ======  ======  ===============  =====================================

The block's other top flops are stitched in the order of its clock tree, so
a chain holds 4 to 386 of them besides its tile chain. The spare
flip-flops are scan flops on the chains like the others (section 8). The
kit's scan flops have only an inverted output, so data may arrive inverted
at ``scan_out``. In run 036 block chains 0, 2, 6, 8, 10, 14, 16, 18, 20,
21, 22, 24, 26 and 27 pass data true and the other 18 invert it, and both
tile chains invert it. The parity follows the stitching and can change
with each layout. The project's scan shift check lists it for the build
that it reads.

The modes are listed below.

.. table:: Scan modes

   ==========  ===========  =============  ==========  =====================
   Mode        ``scan_en``  ``test_mode``  Clock       Clock gates
   ==========  ===========  =============  ==========  =====================
   ``func``    0            0              891 ps      Enabled by the design
   ``func30``  0            0              831 ps      Enabled by the design
   ``shift``   1            1              10 ns       Open
   ==========  ===========  =============  ==========  =====================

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
holds 294 in 21 groups and the block 552 in 46 groups, 1.34% and 1.48% of
the routed standard cells of each level (run 036). The block's groups
follow its placement, so release 1.4 had 516 in 43 groups (run 034). Each
group has one tie cell that ties every spare input, and spare outputs are
open. The spare flip-flops are scan flops on the chains of their level,
clocked from ``clk``, so scan shift passes through them. The spares add no
pin, and the LEF, the port budgets and the timing views treat them as any
other cell. The Malabo-ROI specification, section 6.7, gives their mix and
placement.

No spare is used in release 1.5.

Release 1.5 builds both levels again from RTL. The tile gains the port
``roi_next``, and the block's hit streams have their header pins in a new
order along the west edge (section 1.2). A chip that moves from release
1.4 to release 1.5 therefore needs every mask of the block anew, base
layers included, and the tile's layout inside it is new as well. The
block's LEF moves the header pins of the hit streams, while its size, pin
edges, bus ranges and supply straps stay those of release 1.4.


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
                                   0 C), library ``NAME_ss`` and so on
   ``NAME_func30_ss.lib``,         Timing view of ``func30`` at each corner,
   ``_tt``, ``_ff``                library ``NAME_func30_ss`` and so on
   ``NAME_shift_ss.lib``,          Timing view of ``shift`` at each corner,
   ``_tt``, ``_ff``                library ``NAME_shift_ss`` and so on
   ``NAME_ss.spef``, ``_tt``,      Extracted parasitics of the level's own nets
   ``_ff``
   ``NAME_func_ss.sdc`` and the    Constraints of each of the three modes and
   other modes and corners         each corner, budgets as numbers from the
                                   ``clk`` edge (section 3.2)
   ==============================  ===============================================

Every timing view holds one cell, ``NAME``. Each mode has a view of its
own, and the ``func30`` view is written like the ``shift`` view, in a
session of its own for each corner from the routed database, its
parasitics and the mode's constraints without the port drivers. The
``func`` view of each corner is written in the same way. The timing views
carry no derate, so the chip applies its 5% to them as to any cell. They
are timed with the budgets of the delivered constraints, which count from
the ``clk`` edge (section 3.2), and they carry no credit for shared clock
paths. A view's delays and checks do not depend on the period, so at each
level and corner the ``func30`` view equals the ``func`` view but for its
library name (run 036). Each input pin of the block's views carries the
capacitance that gives the port driver ``BUFx4_ASAP7_75t_R`` the delay
that the routed net gives it, rising and falling, late and early, instead
of the net's whole capacitance, which charged the driver with up to 6 ps
too much on the inner hit inputs. The tile's views keep the whole
capacitance, since the block is built and signed off with the tile's
``func`` views in every mode. The tile's views hold its new output
``roi_next``, a register output beside ``roi_valid`` (the interface
specification, section 11). The kit's extraction rules hold one process
corner, so the three parasitics files of a level carry the same wires. The
block's parasitics cover its own nets, and a flat timing of both levels
reads the tile's file once for each of the 16 tile instances.

9.2 Building and checking
-------------------------

The views are built and checked from a clean checkout by::

   make signoff
   make views
   make views-check

``make views`` writes the block's LEF and timing views, the ``func30`` and
``shift`` timing views of both levels, and for each level the parasitics of
each corner and the constraints of each mode and corner, each in a process
of its own on the routed database. For the block it also measures, for each
corner, the port driver's delay and slew into every routed input net, and
writes the timing views of all three modes with the input capacitance at which
the driver's delay plus the view's own table, read at the driver's slew,
equals the same sum on the routed net. The table is the pin's setup
constraint for the late side and its hold constraint for the early side,
at the clock's routed slew, and for ``clk`` its clock tree path. A load
matched on the delay alone gave the driver a faster slew than the routed
net does, and the view's tables then read the inner hit inputs up to
5.07 ps more kindly than the routed database (run 034).
``make views-check`` reads every view afresh against the routed database
of its level. It compares the LEF's size, pins and pin shapes with the
database and the Liberty pins with the LEF. For each of the three modes
and each corner it times the database with the delivered parasitics and
constraints alone, with clock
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

Both targets were run in run 036, on the routed databases of its layout,
with OpenSTA 3.1.0 as the stock timer. Their results are listed below.

.. table:: Views check (run 036)

   ====================================  ===================  ===================
   Item                                  ``malabo_roi``       ``roi_tile``
   ====================================  ===================  ===================
   LEF size, pins and shapes             850 pins, equal      621 pins, equal
   Liberty pins, three modes             848, equal to LEF    619, equal to LEF
   Delivered constraints against the     0.0011 ps            0.0006 ps
   database, less the tightening
   OpenSTA against sign-off, largest     +0.0015 ps           +0.0010 ps
   excess of a port's slack
   Least port slack, delivered views     +9.84 ps hold at FF  +9.27 ps hold at TT
   Liberty view against the database,    +2.09 ps at SS,      -1.34 ps at SS,
   largest gap of a port's slack,        +1.18 ps at TT,      -1.27 ps at TT,
   each mode                             +1.31 ps at FF       -1.17 ps at FF
   Items passed                          86 of 86             86 of 86
   ====================================  ===================  ===================

The block's largest Liberty gaps lie at ``ihit_data[24]`` at SS and
``ihit_data[82]`` at TT, where the view gives 2.09 and 1.18 ps more hold
slack than the database, and at ``ihit_data[3]`` at FF, where it gives
1.31 ps more setup slack. A chip that times the block from its Liberty
views should allow 2.1 ps at its inputs, or time it with its netlist and
parasitics. The tile's gaps lie at its outputs (``idle``, ``scan_out[0]``
and ``roi_data[236]``), where the view gives up to 1.34 ps less. The
``func30`` and ``shift`` views give the same gaps as the ``func`` views at
each port, within 0.01 ps. In release 1.4 the check held 59 items on each
level, in two modes (run 035).


10 Open items
=============

The items below are open in release 1.5.

* The block's least setup slack in ``func30`` is +12.9 ps at SS in
  sign-off, from ``orbit_rst`` into ``crossings.next_tag[1]``, and the hit
  streams' tag paths follow at +16.2 ps (``ihit_data[251]`` into
  ``inner_intake.capture``, run 036). In ``func`` the least is +72.9 ps.
  ``roi_ready``, which set the least in release 1.4 (+32.5 ps in ``func``,
  run 034), has +25.43 ps in ``func30`` at SS on the flow's extraction
  (run 036).
* The block's least hold slack in sign-off is +7.4 ps at FF, from
  ``outer_write.write_data[265]`` into the write data of the register file
  ``outer_memory.g_macro[4].macro`` (run 036). It meets the release goal of
  5 ps, but the path ends at a register file, whose view is typical only.
* The block's clock slew at TT is 55.3 ps, at
  ``inner_intake.held_data[251]``, against the limit of 60 ps (run 036).
  Release 1.4 had 43.3 ps (run 034).
* The hit ports take 1,784 of the block's 2,940 hold buffers (run 036),
  against 1,591 of 3,080 in release 1.4 (run 034). A hit port meets hold at
  its minimum input delay of 0 without padding only where its intake
  register is clocked about 22 ps (FF) before the mean. The intake's
  advance, 26 ps (SS) in release 1.5 where release 1.4 had 36 ps, is
  bounded by the port skew of 41.55 ps in ``func30`` (release goal
  40.5 ps) and by the skew over both levels (the Malabo-ROI
  specification, section 2.1).
* The ECO stage moves a late leaf only onto a net that a tree buffer
  drives, one level up, and only where that leaves its registers no
  earlier than 20 ps before the mean. Timed flat, the latest register,
  ``broadcast_lane.select_bin[2]``, is clocked at 566.7 ps and the skew is
  79.2 ps, against the release goal of 90 ps (run 036).
* A flag is set within eight edges of its cause, and only its fall, two
  edges after the strobe edge that applies an orbit reset, is given to the
  edge.
* The layout tool's timer reads the tightened ports of section 3.2 less
  kindly than sign-off, by up to 7.25 ps in the block and 15.75 ps in the
  tile (run 036).
* OpenSTA 3.1.0 leaves the block's gated registers untimed if ``test_mode``
  is held at 1 by case analysis (section 3.2). OpenROAD 26Q2 was not run
  on the delivered files of run 036.
* At 30 cycles a crossing the block's power counts each tile with its
  power on the sign-off workload, so the tiles' share is an estimate
  (section 5).
* The sign-off DRC ran on 282 of the 1,408 windows of the block's die and
  on 36 of the 70 windows of the tile's, and found no violation there. The
  rest of each die was not checked.
* The kit has no LVS deck, so sign-off traced the metal and vias of the GDS
  to the cells' pins and extracted no device. At the top it traced the
  tiles and the register files to their pins only.
* The register files have no layout and a typical view only (section 7).
* No capture mode is constrained, and no timing view models one.

The items below were open in release 1.4 and are closed in release 1.5.

* The block's least hold slack at FF was +1.1 ps (run 034). It is +7.4 ps,
  above the goal of 5 ps, since the repair on the extracted wires keeps
  11 ps of hold (run 036).
