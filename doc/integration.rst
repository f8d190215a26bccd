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

The figures below come from run 037, the build of release 1.6, unless
another run is named. Both levels are laid out against ``func30`` and
``shift`` and signed off in ``func``, ``shift`` and ``func30`` from the
same build, so ``func`` keeps 60 ps more setup margin at the same hold.
Release 1.6 applies configuration beats without waiting for the tiles to
drain. The writes of a beat follow the last inner hit of its crossing
through the tiles, and the back part of each tile reads copies of the
coefficients and half-widths, so no part of the block waits for a tile to
drain (the Malabo-ROI interface specification, section 7). The block's ports and pins
are those of release 1.5. Every ROI of the workload is equal to that of
release 1.5 in all 256 bits, 730 of the 736 at the same edge and 6 two
edges earlier (run 037). The six are those of the first crossing after the
workload's first configuration beat.

Against release 1.5, the tile's clock tree aims its leaves at a slew of
45 ps, and a buffer after the tile's clock root holds its mean register
arrival at 208 ps at SS, so the tile's insertion is unchanged for the
block. The block's late-leaf step judges a leaf by its latest register and
runs up to three rounds, and the ECO stage then finds the registers that
the port budgets count from again (section 2). The step lowers the mean
clock arrival after the intake's tree is tapped, so the intake registers
now stand at about the mean rather than 26 ps before it. The block's
layout times the tile inputs against the tile's budgets (section 3.1).
Both levels are built again, so every mask of the block is new, and so is
the tile's layout (section 8).

Both levels pass sign-off (SIGNOFF PASS) in the release build of run 037,
a clean clone of build commit e717105, in ``func``, ``shift`` and
``func30``, and ``signoff run --release`` passes at both levels. The
project's own checks pass on both levels, and the views check passes 86 of
86 items on each (section 9.2). The delivered constraints give every budget
as a number from the ``clk`` edge, so that OpenSTA reads no port more
kindly than sign-off (section 3.2).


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
153.104 um and those of ``ihit_data`` from 2.960 to 9.168 um (run 037). In
release 1.4 they lay at the north end of each range, up to 170 um from the
valid and ready pins whose logic reads them. The hit wires cross the
register files on M5 to M7 to reach the intake. The crossing, reset and scan
pins lie on the south edge under the west block, with ``clk`` nearest the
corner. The ROI stream leaves on M4 at the east end of the spine, over the
height of the spine and both of its channels. The tile has 619 signal pins,
all on M5 along the edge that faces the spine, with ``roi_next`` beside
``roi_valid``, and its supply pins are M6 straps.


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
behind 82 clock gates) have a tree of their own, tapped so that the tree
stage clocks them no later than 26 ps (SS) before the mean. The late-leaf
step after routing lowers the mean, so in the routed block the intake
registers stand at about the mean clock arrival instead. An intake gate
whose registers stand far apart drives them through a ``BUFx12f`` at their
centre, 10 gates in run 037, because a ``BUFx4`` there gave up to 79 ps of
clock slew at TT, over the limit of 60 ps. The valid and header registers
of the intake stay on the main tree, since their setup from the hit ports
is tight. The intake registers are port registers, so their advance stays
within the port skew that sign-off allows, 5% of the period (44.55 ps in
``func`` and 41.55 ps in ``func30``), and within the release goal of
40.5 ps.

After routing, the ECO stage reads the clock arrivals at SS on the
extracted wires and takes as late each leaf buffer of the tree whose latest
register, on its net or behind a clock gate on it, is clocked more than 40
ps after the mean. Above a late leaf it first takes out the buffers of one
load that a tree buffer drives, and otherwise drives the leaf buffer from
its parent's input net. A buffer goes, and a leaf moves, only where every
register below it stays no earlier than 40 ps before the mean. A parent
left without loads is removed, and the changed nets are routed again
before the repair. A leaf is moved only onto a net that a tree buffer
drives, never onto a clock gate's net, where a gate of the smallest size
would drive the wires of the whole branch. A moved leaf slows the other
leaves of its new parent, so the step runs again on the new wires, up to
three rounds. The moves lower the mean, so the ECO stage then finds the
registers that the port budgets count from again. In run 037 the step
moved 26 leaves in three rounds, took out 6 buffers of one load, removed 3
parents and routed 18 nets again, and the mean fell from 494.1 to 480.9 ps
at SS. The Malabo-ROI specification, section 2.1, gives the bounds of
these advances and of the step.

The clock arrival at the block's 8,258 registers and at the tile's 6,394
registers, spare flip-flops included, each from the ``clk`` pin of its own
level, is listed below for each corner. The mean is that of each
register's early and late arrival, and the range runs from the earliest
early to the latest late arrival, with the 5% derate. The arrivals were
read from the routed databases by the script that writes the delivered
constraints (section 3.2).

.. table:: Register clock arrival (run 037)

   ======  ==========================  ==========================
   Corner  ``malabo_roi`` registers    ``roi_tile`` registers
   ======  ==========================  ==========================
   SS      408.1 to 543.7, mean 481.1  166.8 to 224.0, mean 191.9
   TT      308.6 to 411.5, mean 360.4  122.0 to 162.9, mean 140.1
   FF      253.3 to 338.3, mean 292.8  96.6 to 128.5, mean 111.8
   ======  ==========================  ==========================

All values are in ps. Timed flat over both levels at SS, the latest
register of the block is clocked 543.7 ps after the ``clk`` pin and the
skew is 73.5 ps, against the limits of 595 ps and 100 ps and the release
goal of 90 ps (run 037). The skew runs from
``broadcast_phase.word_payload[0]`` to ``inner_pack.stage_hits[96]``, the
latest register. Release 1.5 had 566.7 ps and 79.2 ps, with
``broadcast_lane.select_bin[2]`` latest (run 036). Sign-off measured a
port skew of 19.1 ps in the block and 15.3 ps in the tile at SS, against
the limit of 41.55 ps in ``func30`` and the release goal of 40.5 ps, and a
clock slew of 44.8 ps in the block and 31.3 ps in the tile at TT, against
60 ps (run 037). The block's port skew is set on the late side, by
``inner_intake.held_data[79]`` at 19.1 ps after the mean. Release 1.5 had
a port skew of 36.6 ps and a clock slew of 55.3 ps in the block (run
036).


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

.. table:: Reference arrival in the delivered constraints (run 037)

   ======  ======================  ======================
   Corner  ``malabo_roi``          ``roi_tile``
   ======  ======================  ======================
   SS      446.80 and 515.36 ps    173.92 and 209.93 ps
   TT      334.22 and 386.62 ps    128.09 and 152.07 ps
   FF      272.78 and 312.88 ps    102.42 and 121.22 ps
   ======  ======================  ======================

Each pair gives the early and the late arrival, the same in all three
modes, since the modes share the clock tree.

Timers differ in the delays of the data path. The layout tool's timer takes
the inputs of a gate that carry one signal as switching together, where
OpenSTA 3.1.0 does not, and this gives a port path up to 10.62 ps less
delay in OpenSTA (the block's ``ohit_data[249]``, hold at SS, run 037).
The writer therefore reads each file in OpenSTA and tightens every budget
that OpenSTA reads more kindly than sign-off by that amount, rounded up.
OpenSTA 3.1.0 then gives no port more slack than sign-off, in any mode and
at any corner (0.0020 ps at most, from rounding in the files, run 037).
OpenROAD 26Q2 was not run on the files of run 037. The layout tool's timer
reads the tightened ports less kindly than sign-off, by the amounts below.

.. table:: Tightening of the delivered budgets in ``func30`` (run 037)

   ======  ========================  ==========================
   Corner  ``malabo_roi``            ``roi_tile``
   ======  ========================  ==========================
   SS      815 budgets, up to 10.62  655 budgets, up to 5.19
   TT      826 budgets, up to 6.87   818 budgets, up to 3.35
   FF      826 budgets, up to 2.36   595 budgets, up to 2.56
   ======  ========================  ==========================

All values are in ps. The ``func`` and ``shift`` files are tightened by
the same largest amounts, within 0.002 ps. The ``func`` files tighten as
many budgets as the ``func30`` files but one more of the tile at FF, and
the ``shift`` files two fewer of the tile at SS and two more at TT and FF.
The largest lie at the hold of ``ohit_data[249]`` in the block, and in the
tile at the hold of ``bin_id[1]`` at SS and the setup of ``bin_id[2]`` at
TT and FF.
Besides ``ohit_data[249]``, ``ohit_data[251]`` and ``roi_ready``, no
budget of the block moves by more than 0.6 ps, and besides ``bin_id`` and
``rst_n``, no budget of the tile moves by more than 0.2 ps.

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

.. table:: Least port slack with the delivered views in func30 (run 037)

   ======  =====  ================================  ===========================
   Corner  Check  ``malabo_roi``                    ``roi_tile``
   ======  =====  ================================  ===========================
   SS      Setup  +5.28 ps, ``orbit_rst``           +1.99 ps, ``roi_valid``
   SS      Hold   +26.39 ps, ``ihit_data[41]``      +42.49 ps, ``rst_n``
   TT      Setup  +111.44 ps, ``roi_ready``         +50.69 ps, ``roi_valid``
   TT      Hold   +17.63 ps, ``ihit_data[194]``     +26.31 ps, ``ld_count[1]``
   FF      Setup  +166.04 ps, ``roi_ready``         +69.21 ps, ``roi_valid``
   FF      Hold   +11.32 ps, ``ohit_data[200]``     +13.45 ps, ``ld_hits[88]``
   ======  =====  ================================  ===========================

In ``func`` the least setup slack lies at the same ports at every corner,
60.00 ps larger in the block and 30.00 ps larger in the tile, whose budgets
are 30 ps larger (section 3.1). It is +65.28 ps in the block and +31.99 ps
in the tile at SS. The hold figures are the same in both modes (run
037).

Sign-off, on its own extraction, gives the block's least setup slack at SS
in ``func30`` as +1.4 ps, from ``orbit_rst`` into ``outer_intake.held``,
and +61.4 ps in ``func`` (run 037). Sign-off counts that port from
``crossings.slot_bcid[95]``, a gated register clocked after the mean,
where the layout flow counted it from a register near the mean. Its least
hold slack at FF is +7.1 ps in every mode, from ``roi_ready`` into
``roi_output.roi_data[165]``. The least hold slack at SS is +19.1 ps, on a
scan path from ``g_column[0].merge`` into ``g_column[1].merge``. The
tile's least slack in sign-off is +22.7 ps of setup at SS in ``func30``
and +52.7 ps in ``func``, from ``ld_bin[0]`` into the slot banks' shadow
clock gate, and +8.8 ps of hold at FF. Release 1.5 had +12.9 ps and +7.4
ps in the block and +22.4 ps and +9.4 ps in the tile, setup in ``func30``
and hold at FF (run 036).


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

.. table:: Supply (run 037)

   ====================================  =====================================
   Item                                  Value
   ====================================  =====================================
   Power on the sign-off workload        79.12 mW at TT in ``func``, an
                                         estimate (section 7)
   Power of the block's own cells        27.6 mW, of it 9.5 mW in the clock
                                         tree and clock gates
   Power of the 16 tiles                 26.3 mW, 1.646 mW each
   Power of the register files           25.2 mW
   Power at 30 cycles a crossing         78.17 mW at TT in ``func30`` on the
                                         ``spaced30`` case, tiles counted at
                                         1.646 mW, and 2.428 mW for one tile
                                         on the same case
   Current per rail                      About 113 mA at 0.7 V
   Drop limit                            3% per rail, 2.5% for the block's
                                         grid and 0.5% for a tile's
   Drop in the tile                      0.17% on ``VDD`` (1.21 mV), 0.15%
                                         on ``VSS`` (1.03 mV)
   Drop in the block's grid              1.03% on ``VDD`` (7.23 mV), 1.24%
                                         on ``VSS`` (8.70 mV)
   Drop at 30 cycles a crossing          Tile 0.18% on ``VDD`` and 0.16% on
                                         ``VSS``, block's grid 1.02% on
                                         ``VDD`` and 1.21% on ``VSS``
   ====================================  =====================================

The register files take 12.4 mW in their clock pins, the 11.1 mW assumed
for them on top of their Liberty view (section 7), 1.42 mW of leakage and
0.22 mW in their other pins (run 036). Their clock pins took 12.4 mW in
release 1.4 as well (run 034).

The sign-off workload runs at 891 ps. The power and drop at 831 ps, 30
cycles a crossing, are measured on the ``spaced30`` case, whose strobes
come 30 edges apart (``make power30``). There the block draws 78.17 mW,
with each tile counted at 1.646 mW, its power on the sign-off workload, and
its drop is 1.21% on the worse rail (run 037). The tile's own run of the
case follows ``u_tile_0``, which forms 53 of the case's 736 ROIs against 33
of the workload's, and gives 2.428 mW, which is not the mean tile's. With
the tiles' clock tree and registers scaled by 30/28, for the same work in 30
cycles, the block draws an estimated 79.27 mW (run 037), within the goal
of 84.2 mW for both grades.

The largest drop on ``VDD`` lies at the clock buffer of the write gate of
the northern outer register file (``memory_clock_buffer61710``, at
x = 11.1 um and y = 295.1 um). The largest on ``VSS`` lies at that
register file itself (``outer_memory.g_macro[0].macro``, at x = 5.3 um and
y = 298.2 um). In release 1.5 they lay at leaf buffers of the main tree and
of the intake tree just east of the outer stack, with 7.15 mV and 8.75 mV
(run 036). The two levels add to at most 1.21% on ``VDD`` and 1.39% on
``VSS``, within the 3% per rail.


6 Scan
======

Every flip-flop is a scan flip-flop, and every reset is synchronous. Each
top chain passes one tile chain. The chains are listed below.

.. table:: Scan chains (run 037)

   ======  ======  ===============  =====================================
   Level   Chains  Flops a chain    Route of chain k
   ======  ======  ===============  =====================================
   Block   32      3,201 to 3,583   ``scan_in[k]``, the head and entry
                                    flops, chain k mod 2 of tile k/2, the
                                    exit flop and other top flops near
                                    that tile, the tail flop,
                                    ``scan_out[k]``
   Tile    2       3,197 each       ``scan_in[k]`` to ``scan_out[k]``,
                                    stitched by location
   ======  ======  ===============  =====================================

The block's other top flops are stitched in the order of its clock tree, so
a chain holds 4 to 386 of them besides its tile chain. The spare
flip-flops are scan flops on the chains like the others (section 8). The
kit's scan flops have only an inverted output, so data may arrive inverted
at ``scan_out``. In run 037 block chains 0, 2, 8, 10, 12, 14, 16, 18, 20,
21, 22, 24, 30 and 31 pass data true and the other 18 invert it, and both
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

A load of the longest chain takes 35.8 us at 100 MHz. No capture mode is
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
holds 294 in 21 groups and the block 492 in 41 groups, 1.29% and 1.36% of
the routed standard cells of each level (run 037). The block's groups
follow its placement, so release 1.5 had 552 in 46 groups (run 036). Each
group has one tie cell that ties every spare input, and spare outputs are
open. The spare flip-flops are scan flops on the chains of their level,
clocked from ``clk``, so scan shift passes through them. The spares add no
pin, and the LEF, the port budgets and the timing views treat them as any
other cell. The Malabo-ROI specification, section 6.7, gives their mix and
placement.

No spare is used in release 1.6.

Release 1.6 builds both levels again from RTL, with the configuration
beats applied without a drain. A chip that moves from release 1.5 to
release 1.6 therefore needs every mask of the block anew, base layers
included, and the tile's layout inside it is new as well. The block's
outline and pins stay those of release 1.5.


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
library name, within 0.0002 ps of rounding (run 037). Each input pin of
the block's views carries the capacitance that gives the port driver
``BUFx4_ASAP7_75t_R`` the delay that the routed net gives it, rising and
falling, late and early, instead of the net's whole capacitance, which
charged the driver with up to 6 ps too much on the inner hit inputs. The tile's views keep the whole
capacitance, since the block is built and signed off with the tile's
``func`` views in every mode. The tile's views hold its output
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

Both targets were run in run 037, on the routed databases of its release
build, with OpenSTA 3.1.0 as the stock timer. Their results are listed
below.

.. table:: Views check (run 037)

   ====================================  ===================  ===================
   Item                                  ``malabo_roi``       ``roi_tile``
   ====================================  ===================  ===================
   LEF size, pins and shapes             850 pins, equal      621 pins, equal
   Liberty pins, three modes             848, equal to LEF    619, equal to LEF
   Delivered constraints against the     0.0011 ps            0.0006 ps
   database, less the tightening
   OpenSTA against sign-off, largest     +0.0020 ps           +0.0010 ps
   excess of a port's slack
   Least port slack, delivered views     +5.28 ps setup at    +1.99 ps setup at
                                         SS in ``func30``     SS in ``func30``
   Liberty view against the database,    +1.75 ps at SS,      -0.90 ps at SS,
   largest gap of a port's slack,        -1.52 ps at TT,      -0.70 ps at TT,
   each mode                             +1.50 ps at FF       -0.68 ps at FF
   Items passed                          86 of 86             86 of 86
   ====================================  ===================  ===================

The block's largest Liberty gaps lie at ``scan_in[21]`` at SS and FF,
where the view gives 1.75 and 1.50 ps more setup slack than the database,
and at ``scan_in[19]`` at TT, where it gives 1.52 ps less. A chip that
times the block from its Liberty views should allow 1.8 ps at its inputs,
or time it with its netlist and parasitics. The tile's gaps lie at its
outputs (``roi_data[239]`` at SS and TT and ``roi_data[237]`` at FF),
where the view gives up to 0.90 ps less setup slack. The ``func30`` and
``shift`` views give the same largest gaps as the ``func`` views, within
0.01 ps. In release 1.4 the check held 59 items on each level, in two
modes (run 035).


10 Open items
=============

The items below are open in release 1.6.

* The block's least setup slack in ``func30`` is +1.4 ps at SS in
  sign-off, from ``orbit_rst`` into ``outer_intake.held`` (run 037).
  Sign-off counts that port from ``crossings.slot_bcid[95]``, a gated
  register clocked after the mean, and the flat timing of both levels,
  which counts it from a register at the mean, gives +3.12 ps on that
  port. In ``func`` the least is +61.4 ps. ``roi_ready``, which set the
  least in release 1.4 (+32.5 ps in ``func``, run 034), has +11.58 ps in
  ``func30`` at SS on the flow's extraction (run 037).
* The block's least hold slack in sign-off is +7.1 ps at FF, from
  ``roi_ready`` into ``roi_output.roi_data[165]`` (run 037). It meets the
  release goal of 5 ps.
* The hit ports take 1,482 of the block's 2,562 hold buffers (run 037),
  against 1,784 of 2,940 in release 1.5 (run 036). A hit port meets hold at
  its minimum input delay of 0 without padding only where its intake
  register is clocked about 22 ps (FF) before the mean. The tree stage
  clocks the intake registers 26 ps (SS) before the mean, but the late-leaf
  step lowers the mean after the intake's tree is tapped, so they stand at
  about the mean. The advance is bounded by the port skew of 41.55 ps in
  ``func30`` (release goal 40.5 ps) and by the skew over both levels (the
  Malabo-ROI specification, section 2.1).
* The ECO stage moves a late leaf only onto a net that a tree buffer
  drives, one level up, and only where that leaves its registers no
  earlier than 40 ps before the mean, in up to three rounds. Timed flat,
  the latest register, ``inner_pack.stage_hits[96]``, is clocked at
  543.7 ps and the skew is 73.5 ps, against the release goal of 90 ps (run
  037).
* A flag is set within eight edges of its cause, and only its fall, two
  edges after the strobe edge that applies an orbit reset, is given to the
  edge.
* The layout tool's timer reads the tightened ports of section 3.2 less
  kindly than sign-off, by up to 10.62 ps in the block and 5.19 ps in the
  tile (run 037).
* OpenSTA 3.1.0 leaves the block's gated registers untimed if ``test_mode``
  is held at 1 by case analysis (section 3.2). OpenROAD 26Q2 was not run
  on the delivered files of run 037.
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

The item below was open in release 1.5 and is closed in release 1.6.

* The block's clock slew at TT was 55.3 ps, at
  ``inner_intake.held_data[251]``, against the limit of 60 ps (run 036).
  It is 44.8 ps, at ``inner_intake.held_data[246]`` (run 037).
