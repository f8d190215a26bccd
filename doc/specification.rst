.. ============================================================================
.. specification.rst    Structure, clocking, floorplan and targets
.. ============================================================================

==============================
Malabo-ROI specification
==============================

Malabo-ROI is the timing-layer coincidence region-of-interest (ROI) generator
of the pixel track-trigger ASIC. One block serves one φ sector, and the
trigger boards carry 36 of them. The block pairs time-stamped hits of an outer
and an inner timing layer inside the 16 coarse φ bins of its sector. Each pair
is extrapolated in a straight line to four pixel layers, and one ROI (a φ
window and a z window on each pixel layer) is sent for it to the readout of the
pixel front ends.

The block is hardened on ASAP7 and runs on one clock, ``clk``, at 1.12224 GHz
(891 ps), which is 28 times the 40.08 MHz crossing rate. A crossing brings up
to 96 outer hits, 24 inner hits and 28 ROIs, and one crossing is completed
every 28 cycles. Ports, data formats, the pairing and window arithmetic, the
crossing rules, the error flags and the resets are given in the Malabo-ROI
interface specification. The masks and the one-LSB window granularity follow
the coincidence matrix ASIC user requirements, section 3.1.3 (CMA_TB_10 to
CMA_TB_12).


1 Design
========

1.1 Levels
----------

The design has two levels. The top level contains the logic that is common to
all bins, and sixteen copies of one hardened tile each own one bin. The
contents of each level are listed below.

.. table:: Levels

   ==============  ============================  ===============================
   Level           Module and instances          Contents
   ==============  ============================  ===============================
   Top             ``malabo_roi``                Intake of both streams with
                                                 their holding registers, inner
                                                 packer, crossing control,
                                                 configuration queue, outer and
                                                 inner memories, sequencer,
                                                 broadcast and stall registers,
                                                 load-bus column registers, ROI
                                                 merge, error flags
   Tile            ``roi_tile``, instances       Shadow, active and banked outer
                   ``u_tile_0`` to               slots, compare, match queue,
                   ``u_tile_15``                 eight multipliers, window
                                                 stage, ROI FIFO
   ==============  ============================  ===============================

Tile ``u_tile_i`` owns bin i, and its ``bin_id`` input is tied to i at the
top. Each tile has eight outer slots. The slot count moves the size of the
design more than any other choice, so it was set after the first synthesis to
the value between four and eight that comes nearest the tile estimate of
section 8. Run 001 counted 12,944 tile cells with six slots and 13,836 with
eight, all far below the estimate of 21,000, so eight slots were taken.
Synthesis of the eight-slot RTL gave 13,901 tile cells (run 008), and a
match queue of 16 entries that copied the outer values into each entry
raised the count to 18,932 (run 014). The match queue of 32 entries and four
slot banks of section 4.2 brings it to 16,177 (run 018). Eight slots need a
fifth outer macro (section 5).

1.2 Operation
-------------

The intake accepts beats of both hit streams by the tag rules of the interface
specification, section 5. Outer hits of a bin are written into the outer
memory row of their ring slot and bin. A later beat of the same bin in the same
crossing fills the free slot positions of that row through the write mask.
Inner hits are compacted into rows of six by the inner packer and written into
the inner memory. The strobe closes the open crossing. The sequencer takes a
closed crossing only once the intake has written all its rows and the packer
has flushed its last partial row.

The sequencer works each crossing in two overlapping phases. In the load phase
it reads the crossing's 16 outer rows, one a cycle, onto the load bus, and
every tile takes the row of its own bin into its shadow slots. In the broadcast
phase it sends a swap word, which makes the shadow slots active and carries
the crossing's BCID, and then the crossing's enabled inner hits, one a cycle,
through the broadcast register to all 16 tiles. The load phase of a crossing
runs during the broadcast phase of the one before it. Each word is selected
and registered beside the inner memory before it enters the broadcast
register, and each outer row is registered beside the outer memory before it
enters the load-bus column registers, so the wires across the west half of
the die have a whole cycle in both paths.

A tile compares every broadcast inner hit of its own bin and of an enabled
neighbour bin with its active slots, on fine time and on angle. Each swap
also writes the crossing's outer slots into the next of four slot banks. An
inner hit with at least one match enters the match queue with the number of
its crossing's bank. The back part of the tile takes one match a cycle, in
slot order, reads the outer hit of that slot from the bank, forms the eight
windows with eight 13 x 14 multiplies and writes the ROI into the tile's ROI
FIFO. The merge grants one tile a cycle by round
robin and sends its ROI through a column stage and a final stage to the ROI
output register at the east edge.


2 Clocking, clock gates, scan and reset
=======================================

2.1 Clock tree
--------------

The design has one clock, ``clk``, and no clock-domain crossing. The clock pin
is at the southwest corner of the die. The top's tree runs north through the
west block to the spine and then east along it, and one branch leaves the spine
for each tile. Every branch ends at the tile's clock pin, which is at the same
place on every tile, so all 16 tile trees start from matching points.

A tile register is clocked at the tile pin arrival plus the tile's own
insertion delay. The top's registers that exchange data with tiles (the
broadcast and stall registers, the load-bus column registers, the grant
register and the column stages of the merge) are therefore balanced to arrive
later than the tile pins by the tile's insertion delay, so that both levels
see one edge. Skew is at most 100 ps over the registers of both levels, and
insertion delay from the clock pin to any register is at most 595 ps. The
project's flat timing check (section 10.2) measures both over both levels.

Clock buffers are LVT cells. An RVT tree is estimated at about 600 ps of
insertion over the die, above the limit, and an LVT tree at about 445 ps.
On the die of the 16-entry match queue the latest register was first clocked
at 627.7 ps, flat at SS after routing. The tile's clock pin moved to the
middle of its edge, its gates lost their late buffers, the broadcast
register and each load-bus copy got a clock gate of their own, and the top's
tree takes leaf clusters of up to 40 registers within 60 um. On the die of
the 32-entry queue the latest register is clocked at 556.4 ps and the skew
over both levels is 52.1 ps in release 1.0 (run 027). With the early
clocks below, release 1.1 clocks it at 555.0 ps with a skew of 83.7 ps
(run 031). On the wider die of the 16-entry queue, clusters within 60 um
had put it at 618.6 ps with the grid of section 7.1, and clusters within
80 um at 576.9 ps (run 019).

The register files are clocked through their own gates (section 2.3), and
the data registers of the hit inputs in the intake (``held_data`` of the
outer and inner intake, 488 flops) through 82 gates of five or six
registers each. Both kinds of gate are taken off the clock before the tree
is built and hung on it afterwards. The tree builder would otherwise put the
macros on a tree of their own, clocked well before the flops, and put two
levels of buffers under each intake gate, balanced against the rest, which
clocked the intake registers up to 14 ps (FF) after the mean, so that every
hit port needed hold buffers.

Once the tree is built, its arrivals at SS are read, and each register-file
gate joins the latest net, on the path from the root to the leaf nearest
it, that clocks its sinks no later than a target, counting the gate's own
delay. A write gate's target is 60 ps (SS) before the mean register
arrival, so that the file's write inputs, launched by flops at about the
mean, meet its hold time of 50 ps with few buffers. Setup into the files has
over 130 ps to give at SS. The read gates stay on their leaf. In release 1.0
every gate hung on the nearest buffer of the tree, so a file's write clock
came about 30 ps (FF) after the flops that write it (run 027).

Each gate is sized to ICGx8DC, because ICGx1 would drive the 25 fF macro
pin with about 200 ps of slew. The tree is sparse in the west block, so
where a gate lies more than 15 um from its net's driver, the gates of that
net share branch buffers at their centre, at most eight to a buffer, each
sized to bring its gates nearest their target.

The intake gates hang on a net of their own, whose root buffer sits at
their centre, and the tree builder builds a tree for that net alone. A gate
whose registers lie more than 20 um apart drives them through a buffer. The
root is tapped from the leaf of the main tree nearest it or from a net up
to 12 levels above that leaf. It takes the latest tap and the size that
clock the data registers no later than 26 ps (SS) before the mean, with
buffers in front of it where the tap is early. The valid and header
registers of the intake (``held``, ``present`` and ``capture``) stay on the
main tree, because their setup from the hit ports is tight.

Two limits bound the advance of the intake registers. They are port
registers, so they must lie within the port skew that sign-off allows, 5%
of the period (44.55 ps), and release 1.4 holds the port skew to 40.5 ps
at SS, 4 ps inside it, since release 1.3 reached 44.22 ps (run 033). The
advance also widens the skew over both levels, which must stay within 100
ps and which release 1.4 holds to 90 ps. A trial at 40 ps left 0.4 ps of
the skew in release 1.1, and one at 36 ps without the buffers for far
registers gave 62.4 ps of clock slew at TT, over the limit of 60 ps (run
029). The routed branch is about 20 ps slower than the tree stage's
estimate (run 029), so the advance that sign-off sees differs from the
plan, and the plan is chosen from sign-off's figures on trial builds of
one placement (run 034):

.. table:: Intake advance, port skew and hold buffers (run 034 trials)

   ========  ===========  ===========  ==========  =========  =========
   Advance   Late leaves  Port skew    Earliest    Hit-port   Flat skew
   (SS)      moved        at SS        intake      hold       over both
                                       register    buffers    levels
   ========  ===========  ===========  ==========  =========  =========
   30 ps     no           39.4 ps,     -26.2 ps    1,652      not run
                          late side
   36 ps     no           38.4 ps,     -34.9 ps    1,591      81.8 ps
                          late side
   40 ps     no           40.1 ps,     -40.1 ps    1,293      not run
                          intake
   36 ps     yes          33.6 ps,     -33.6 ps    1,591      83.5 ps
                          intake
   ========  ===========  ===========  ==========  =========  =========

The earliest intake register follows the advance about one to one, so an
advance of 40 ps leaves 0.4 ps of the goal, and 36 ps leaves 5.6 ps. With
the intake at 36 ps the port skew is set by the other side: the registers
along the west edge, which the tree reaches through up to twelve levels
back from the centre of the die, came 30 to 42 ps after the mean in
sign-off, where the tree stage's estimate put them 14 ps after it. The ECO
stage therefore reads the extracted wires and moves each leaf whose
registers come more than 20 ps after the mean up a level: the leaf buffer
is driven from its parent's own input net, a parent left without loads is
removed, and the changed nets are routed again before the repair (the
Malabo-ROI integration notes, section 2). That leaves the intake as the
port skew's side, at 33.6 ps. The hit ports then need 1,591 hold buffers,
503 more than in release 1.3, whose intake stood up to 44.2 ps before the
mean: that margin of the port skew is what the buffers buy. The latest
register over both levels is a gated ``inner_pack`` stage, whose leaf is
not moved, at 560.3 ps against the earliest tile register at 476.8 ps.

Release 1.5 lays both levels out against ``func30``, which moved the tree
from build to build by tens of ps, so the advance was chosen again on the
builds of run 036. At 36 ps the flat skew over both levels was 95.4 ps,
over the goal of 90 ps. At 30 ps it was 76.5 to 88.2 ps with the intake
gates' far groups driven by a BUFx4, and 91.3 ps once a BUFx12f drove them
to keep their clock slew at TT within 60 ps. At 26 ps it is 79.2 ps, with
a port skew of 36.6 ps at SS and 1,784 hold buffers behind the hit ports
(run 036). The late-leaf step stays, and moves a leaf only onto a net that
a tree buffer drives, since a leaf moved onto a clock gate's net put
``inner_pack``'s gated stages 140 ps late.

On the main line after release 1.5, the late-leaf step counts the
registers behind a clock gate on a leaf's net as the leaf's own, and above a
late leaf it first takes out every buffer of one load that a tree buffer
drives, while no register below comes earlier than 40 ps before the mean.
The tree builder puts such buffers in to balance a branch whose gated
registers it takes for early, and a gated ``inner_pack`` stage came 77 ps
after the mean behind two of them. The ECO stage clocks an intake data
register that lies far from the others of its gate through a repeater
halfway along the wire, or, beside the gate, through a small buffer and a
copy of the gate's buffer, takes off the hold buffers that were sized for
its slow clock, and delays by a small buffer an intake register clocked
more than 5 ps before the mean. A second hold round runs on the routed
wires.

In release 1.6 a leaf is late by its latest register, and moves only where
its earliest register stays within the early bound. A moved leaf loads its
new parent's net and slows the other leaves below it, so the step runs
again on the new wires, up to three times. One round had left an inner
packer register late behind a slowed parent, at a flat skew of 91.5 ps.
The moves lower the mean clock arrival (from 494.1 to 480.9 ps at SS in
the release build of run 037), so the ECO stage finds the registers that
the port budgets count from again after the moves and again on the wires
of the second hold round. With the references of before the moves the
repairs had timed the hit ports more kindly than sign-off, whose hold then
ended at +3.2 ps at SS. The release build of run 037 has a flat skew of
73.5 ps over both levels, a latest register at 543.7 ps, a port skew of
19.1 ps at SS and hold at +7.1 ps (FF).

The tile's own tree is built by the tree builder with its leaves aimed at a
slew of 45 ps at SS. The builder's own aim, 37.5 ps where the rows have
room, gave the ungated part of the tree (51 clock gates and 43 registers,
21 of them spare flip-flops) 83 balancing buffers, which took most of the
tree's 0.56 mW, and the tile missed its power goal of 1.70 mW (1.757 mW).
With the aim of 45 ps that part has 46 buffers. A faster tree would also
clock the tile's registers about 15 ps earlier than the top's tree and the
tile's budgets assume, so a buffer after the tree's root, of the size that
brings the mean register arrival nearest 208 ps at SS, holds the tile's
insertion where it was (section 9.2). The tile's sign-off power is 1.646
mW (run 037).

A hit port has a minimum input delay of 0. With the 5% derate on about
290 ps of clock path, such a port meets hold without padding only where its
intake register is clocked about 22 ps (FF) before the mean, and for the
spread of the intake registers that lies beyond both limits. The hit ports
therefore keep some hold buffers. The flow's hold repair keeps a margin of
6 ps, where release 1.0 kept 12 ps, since the flow no longer times the
ports more kindly than sign-off (the Malabo-ROI integration notes, section
3.2). The hold buffers of the routed top are listed below by class, as
``make hold-buffers`` counts them.

.. table:: Hold buffers of the routed top

   ======================  ===============  ===============
   Class                   Release 1.0      Release 1.1
                           (run 027)        (run 031)
   ======================  ===============  ===============
   Scan shift              195              221
   Hit ports               1,886            1,544
   Other input ports       2                11
   Register file inputs    1,396            27
   Merge columns           5                0
   Output ports            743              59
   Tile inputs             0                0
   Other                   242              1,047
   In all                  4,469            2,909
   ======================  ===============  ===============

The class of other buffers grew because the intake data registers now
launch earlier into ``outer_write``, ``inner_pack`` and ``configuration``.
The buffers of release 1.0 were counted in run 027, whose routed DEFs the
release build of run 028 repeats byte for byte.

2.2 Paths between the levels
----------------------------

Two nets must reach the registers of every tile on the next edge and are never
retimed, replicated or pipelined:

* The broadcast word, from the broadcast register to the input register of
  each tile.
* The stall, from the stall register (the registered OR of the 16 ``full``
  flags) to the enable of the front clock gate of each tile.

Both registers are placed at the centre of the tile array in the spine, which
makes the farthest tile pin about 210 um of wire away. Estimated at SS before
layout, the broadcast path takes about 285 ps and leaves more than 350 ps of
slack, and the stall path leaves about 250 ps of slack at the clock-gate
enable. The tile's own port budgets are derived from these paths and set in
the tile's constraints.

The merge grant forms a third path between the levels. Up to release 1.4 the
grant register drove ``roi_pop`` into a tile, whose ``roi_valid`` fell in the
same cycle when the pop took its last ROI, and took ``roi_valid`` back through
the 16-way round robin. On the plan's figures that loop needs 285 ps out over
about 210 um, about 130 ps in the tile's gate and port buffers, and 425 ps
back, 840 ps against 864 ps at 891 ps, but only 804 ps at the 831 ps of the
faster grade (section 9.1). Its cause is the round trip through the tile
within one cycle, so the loop is opened at the tile's port instead of being
sped up:

* The tile drives ``roi_valid`` straight from its FIFO head register, and a
  second flag, ``roi_next``, from a register that is set while the FIFO holds
  an ROI behind the head.
* The top forms each tile's request from these two registers and its own
  grant register: a tile requests while its head is valid and either it is
  not granted in this cycle or an ROI stands behind the head.

The request is the same function of the same state as before, so every
grant, pop and port edge stays where it was. The loop becomes two register
paths. The grant reaches the tile's FIFO control in 285 ps, and the flags
reach the grant register in about 60 ps of clock-to-output and port buffer
plus 425 ps, 485 ps against 804 ps. The budgets of both are derived in
section 9.2.

2.3 Clock gates
---------------

Every clock gate is an ICG cell of the kit behind the ``clock_gate`` wrapper,
with its test enable driven by ``test_mode``. In scan shift ``test_mode`` is 1
and every gate is open. The stall gates the top's engine and each tile's front
part (section 4). The engine's gate serves its registers in the west block,
and the broadcast register and each load-bus column copy have gates of their
own beside them with the same enable, so that the gated clock is not carried
across the spine. Further gates of the same cell, with the same test enable,
may be added where a group of registers holds its value for many cycles.

Each clock pin of the eleven register files has a gate of its own beside the
macro, inside the memory wrapper. A macro's clock pins draw their power on
every edge that reaches them, accessed or not, so each gate opens only for
an access that the function uses. The macros' own enables follow their
gates. The gates and their enables are:

.. table:: Register-file clock gates

   ================  ======  ==========================================  ==========================================
   Memory            Pin     Enable                                      Reason
   ================  ======  ==========================================  ==========================================
   Inner, each lane  wclk    The lane's write enable, from the inner     Only the lanes that a beat's hits reach
                             packer                                      are written
   Inner, each lane  rclk    Read enable of its own lane: a hit word     The word stage selects one lane
                             and ``item_lane`` equal to the lane, in     (``word_lane``, ``item_lane`` one edge
                             the broadcast sequencer                     later), so one inner hit clocks one file
                                                                         of six (release 1.4)
   Outer, each       wclk    The row's write enable and any of the       A write reaches only the macros that hold
   macro                     macro's 64 bits of the write mask           the slots it writes (release 1.4)
   Outer, each       rclk    The row's read enable and a count of the    Macro m holds bits 64m to 64m+63, whose
   macro                     row being read above the macro's first      first slot is 64m / 36: 0, 1, 3, 5 and 7
                             slot, from the registered counts and        for macros 0 to 4. A row of fewer hits
                             address in the load sequencer               leaves the later macros still
                                                                         (release 1.4)
   ================  ======  ==========================================  ==========================================

The outer read gate uses the count of the row read at that edge, which the
load sequencer registers into ``row_count`` at the same edge. A macro that
is not read keeps an older row, and every bit of it lies in slots at or past
the count, which the load row register sends as 0 (section 5). A stale row
therefore never reaches the load bus or a tile. The design cannot know
which slots of a row a tile will match, so every macro up to the count is
read.

The gates of release 1.0 opened each read clock for every read of its
memory and each outer write clock for every outer write; they took the
files from 79.2 to 40.6 mW on the workload, and those of release 1.4 take
them to 25.2 mW (section 7.3). In layout each
gate drives one 25 fF macro pin, so it is sized up after the clock tree is
built (section 2.1).

2.4 Scan
--------

Every flip-flop is a scan flip-flop. The kit's scan flop has no asynchronous
reset, so every reset of the design is synchronous. Scan is inserted in the
layout flow. The flops are swapped to scan flops after the floorplan, and the
chains are stitched by location after a first global placement. In the RTL
``scan_out`` is driven low. In the ``shift`` mode
(``scan_en`` and ``test_mode`` both 1) the clock runs at 100 MHz and every port
has 2.0 ns. The chains are listed below.

.. table:: Scan chains

   ======  =======  =====================================================
   Level   Chains   Route of chain k
   ======  =======  =====================================================
   Tile    2        ``scan_in[k]`` through 3,078 tile flops to
                    ``scan_out[k]``, stitched by location
   Top     32       ``scan_in[k]``, the head flop, the entry flop, chain
                    k mod 2 of tile k/2, the exit flop, the other top
                    flops near that tile, the tail flop, ``scan_out[k]``
   ======  =======  =====================================================

The tile of the 32-entry match queue has 6,156 flops, so each of its two
chains holds 3,078 (run 018). The top's own 8,219 flops added 4 to 384 flops
to each top chain in run 017, so a top chain holds about 3,082 to 3,462
flops. The longest chain takes about 35 us to load at 100 MHz.

The head and tail flops of chain k are the top flops nearest its
``scan_in[k]`` and ``scan_out[k]`` pins, and the entry and exit flops are
those nearest the tile's own scan pins. The scan ports keep their 355 ps
budget in ``func`` (section 9.2), while the farthest tile lies almost 600 um
from the scan pins. A chain that ran from a tile's ``scan_out`` straight to
the port took 912 ps against 509 ps (run 003). With these flops every scan
path is one short hop between flops or to a port, and the tile's scan ports
keep their own budgets.

Once the top's clock tree is built, the other top flops of each chain are
stitched again in the order of the tree, with the flops of one leaf together
and sibling leaves from the latest clocked to the earliest. Each chain keeps
its flops, its length and its inversions. A shift path between leaves that
part near the root carries the derates of both branches, which hold repair
makes up with buffers. Shift paths held 4,072 of the top's hold buffers when
stitched by location alone and hold 246 in run 022, 170 of them between the
``scan_in`` pins and the head flops.

2.5 Reset
---------

``rst_n`` is the only reset, active low and synchronous, and the design has
one clock domain, so the reset always acts on the whole design. ``rst_n``,
``xing_strobe`` and ``orbit_rst`` are registered before use. Every register
except the two ready outputs is reset from the registered copy of ``rst_n``,
including the ROI output register and the error flags at the east end. The
``rst_n`` pin is at the south edge next to the west block, about 650 um of
wire from the east end, and a path from the pin there missed setup by
102.9 ps on the routed top of run 014. The ready outputs are reset from the
pin itself and fall at the edge that samples it low, so no port accepts a
transfer while the logic behind it is in reset. The effect of ``rst_n`` and of
an orbit reset at the ports is given in the interface specification,
section 10.


3 Pipeline
==========

3.1 Crossing schedule
---------------------

The sequencer needs at most 26 cycles for a crossing when no configuration
change waits. The broadcast phase of a crossing takes one cycle for the swap
word and at most 24 cycles for the inner hits. The 16 load cycles of the next
crossing run during those 25 cycles. One further cycle is allowed for the
sequencer to change crossing, which gives 26 cycles against the 28 of the
crossing period, with 2 cycles spare.

A configuration beat applies its writes after the last inner hit of its
crossing, with no wait for the tiles' pipelines, and its writes follow that
hit through the tiles. The front part of a tile reads the front registers
(time and angle tolerance, outer enable, pairing with the neighbours) at the
compare, in broadcast order, so each inner hit meets the values of its
crossing. The back part reads the coefficients at the multiply (stage 3 into
4) and the half-widths at the window edges (stage 6 into 7), where matches of
earlier crossings may still wait. It therefore reads copies of them. The
first write after a swap starts a generation and marks the match queue's end.
The coefficients' copy takes the written values at the back part's edge where
the queue's read pointer has reached the mark, which is the edge that moves
the last earlier match from stage 3 into stage 4 and the first later one into
stage 3. Every match in stages 3 and 4 at a write, and every match that leaves
the queue before the mark, is marked as older, and the mark moves with the
match to stage 5. The half-widths' copy takes the written values at the first
edge after the coefficients' with no older match in stages 3 to 5. A match in
stage 5 or later at a write needs two more edges of the back part to pass
stage 6, and the half-widths are taken at the second such edge at the
earliest, so it needs no mark. A write that acts at the edge of a take makes
the copy take the front registers again, and a back part with nothing in
flight still moves while a copy waits. Every match is so computed with the
values in force for its crossing.

The copies hold one generation behind the front registers. A tile's ``idle``
flag is high while both copies hold the last values written. The beats due
before a swap are written in one run, and a run waits until every tile's flag
is high. A write acts in a tile five edges after the sequencer chooses it,
and the AND of the flags in the sequencer shows it two edges later. A run
also needs the next crossing loaded, which takes the 16 rows of the load
phase after the swap that follows the last write of the run before, so the
AND has seen every write when it is read. A tile asserts that no generation
starts while a copy waits. In a tile the copies are taken once the matches
queued before the write have reached the multiply, at most four crossings of
that tile's work (section 4.3), so with one beat per eight crossings the flags
are high when the next beat comes.

A beat of n writes holds the sequencer for n + 2 cycles: one to enter the
write state, n writes (one cycle for a beat without writes) and one to
leave it. A mask write adds 1 cycle before the next swap when it is the
last write before the swap, because the swap's hit vector is formed from
the top's copy of the inner-bin enables, which the swap may read only two
cycles after the write, and later writes of the beat fill those cycles. A
beat of ten writes of the tolerances therefore costs 12 cycles, and one
whose last write is a mask write 13, against the 2 to 3 spare cycles of
each of eight crossings, 16 or more. Masked inner bins and
empty lanes are skipped without a lost cycle.

The cost was measured on the RTL by ``make beat-cost`` in run 037, from the
edge at which a due beat finds the next crossing loaded to the swap. It is
listed below for the runs that carry beats at the full load.

.. table:: Measured cost of a beat (run 037)

   ===============  ==============================  ======  ===============
   Run              Load                            Writes  Cycles
   ===============  ==============================  ======  ===============
   ``config_late``  One tile's 28 ROIs from its      1       3, no wait
                    last four inner hits
   ``config_full``  96 outer hits, 24 inner hits    10      12, no wait
                    and 28 ROIs over random tiles
   ===============  ==============================  ======  ===============

With one beat every eighth crossing both runs keep every crossing. In
``config_full`` the first ROI of each crossing's bin-0 pair leaves 36 to 57
edges after the strobe that closes its crossing, with no growth over 52
crossings, and the latency mark after them gives 11 edges (run 037). So
sustained traffic allows one configuration beat of up to ten writes per
eight crossings. A run of beats waits for the tiles only when it comes less
than about four crossings of a tile's work after the run before, as the
``config`` run's beats in consecutive crossings do.

3.2 Latency
-----------

The latency budget counts edges from the edge that loads the broadcast
register. The word is selected from the inner memory's row and registered
beside the memory one edge earlier, so that the broadcast register at the
centre of the spine is fed by a register across the west half of the die. An ROI that meets no contention is in the ROI output register after
edge 11, against the specification's limit of 13 edges, so 2 cycles are spare.
The stages are listed below.

.. table:: Latency budget

   ======  ===========================================  ======================
   Edge    Stage                                        Place
   ======  ===========================================  ======================
   0       Broadcast register                           Top, centre of spine
   1       Tile input register                          Tile
   2       Compare against the active slots (Δφ         Tile
           modulo 2\ :sup:`16`, Δt, bins, masks)
   3       Match queue, selection of one match, outer   Tile
           hit from its slot bank, Δφ and Δz operands
   4, 5    Eight 13 x 14 multiplies in two stages       Tile
   6       Round half up, add to the inner hit          Tile
   7       Window edges, φ wrap, z saturation, FIFO     Tile
           write
   8       ROI FIFO head at the tile port               Tile
   9       Round-robin grant over 16 requests           Top
   10      Column stage                                 Top, under each column
   11      Final stage and ROI output register          Top, east end of spine
   ======  ===========================================  ======================

The latency measured by the testbench is given in section 11.

A match-queue entry holds one inner hit, its match vector, bin offset and
index, and the number of its crossing's slot bank. Edge 3 takes the lowest
remaining match of the head entry, reads that slot's outer hit and the BCID
from the bank and subtracts the inner hit once, so the bank adds no edge to
the latency. At most one entry is written a cycle, and no swap overwrites a
bank that a queued entry names (section 4.2).

3.3 Field widths
----------------

The widths of the window arithmetic follow from the field ranges of the
interface specification, sections 3 and 4. They are derived below.

.. table:: Field widths

   ============================  ==================  ==========================
   Quantity                      Width               Range
   ============================  ==================  ==========================
   Δφ of a pair                  13 bits, signed     \|Δφ\| ≤ angle tolerance
                                                     ≤ 4,095
   Δz                            13 bits, signed     -4,095 to 4,095
   Coefficient                   14 bits, signed     -2.0 to just below 2.0,
                                                     12 fraction bits
   Product                       27 bits, signed     Exact for any 13 x 14 bit
                                                     operands
   Rounded product R(p)          14 bits, signed     \|R\| ≤ 8,190 for the
                                                     ranges above
   z(i) + R before saturation    15 bits, signed     -10,238 to 10,237
   ROI fields in use             250 of 256 bits     4 x 56 + 12 + 4 + 2 + 3
                                                     + 5
   ============================  ==================  ==========================

The 250 bits of the ROI are the four layers' windows (224 bits), the BCID, the
bin, the bin offset, the outer slot and the inner index. The interface
specification places the flags of both hits in four of the six remaining bits,
so 254 bits are in use and 2 are spare. From release 1.2 on, bit 254 carries
``z_edge``, set when a z window reaches an end of its range, so one bit stays
spare. The top forms it from the word's own z fields in the output queue,
because the tile's RTL of release 1.1 is kept and sends the bit as 0. A 3-bit
slot field holds up to eight slots, and a 5-bit index holds the 24
inner hits of a crossing.


4 Stall
=======

4.1 What freezes
----------------

The stall register is the registered OR of the 16 ``full`` flags. While it is
set, the top's engine and the front part of every tile hold their state
through their clock gates, so all of them freeze on the same edge and no
broadcast word is lost or taken twice. The back part of a tile drains its match
queue whenever its ROI FIFO has room for all that is in flight. The behaviour
of each unit during a stall is listed below.

.. table:: Units during a stall

   ==============  =====  ================  ===================================
   Part            Level  During a stall    Contents
   ==============  =====  ================  ===================================
   Intake          Top    Runs              Holding registers, inner packer,
                                            memory writes, crossing control,
                                            error flags
   Configuration   Top    Takes beats,      Configuration queue
                          applies none
   Engine          Top    Frozen            Sequencer, memory read registers,
                                            lane select and outer row
                                            registers, load-bus column
                                            registers, broadcast register
   Merge           Top    Runs              Grant, column stages, output
                                            queue
   Front part      Tile   Frozen            Input register, shadow, active
                                            and banked slots, swap,
                                            configuration registers, compare,
                                            match-queue write
   Back part       Tile   Advances when     Match-queue read with its bank
                          the FIFO has      read, configuration copies,
                          room              multiplies, windows, ROI FIFO
                                            write
   FIFO read       Tile   Runs              ROI FIFO head and pop
   ==============  =====  ================  ===================================

A stall arises when ``roi_ready`` stays low long enough to fill a tile's ROI
FIFO and match queue, when one tile gets more matches than it turns into ROIs
at one a cycle, or when a tile's back part falls three crossings behind its
front part (section 4.3). The intake keeps filling the ring of the memories while
the engine is frozen. The ring holds eight crossings (224 cycles of traffic),
so a long stall makes every ring slot busy, and the crossings that open then
are dropped whole by the rule of the interface specification, section 5.4.

4.2 Depths and thresholds
-------------------------

The depths of the match queue and the FIFOs follow from the freeze timing
and from bursts of matches in one tile. When a tile's queue holds 30 entries
after edge e, ``full`` is set at edge e+1, the stall register at edge e+2, and
the front part is frozen from edge e+3. Entries can still be written at edges
e+1 and e+2, one a cycle. The threshold itself is set by bursts. An inner hit
that pairs with all eight slots holds the head of its queue for eight cycles,
and the front keeps writing one entry a cycle meanwhile, so a threshold of 2
stalled every tile for a single such hit and its neighbour: 31 to 32 cycles a
crossing against 28, and 32 to 45 for 28 ROIs from one bin (the review of the
eight-slot change). A threshold of 14 held 25 to 28 cycles in every pattern
of that review, but not one tile alternating, crossing after crossing, 28
ROIs from early hits of one or two matches each, or from one eight-match hit
and 20 single-match hits, with 28 from its last four hits. The queue
then held too little work to cover the unpaired hits ahead of the late
burst, and the block took 33.40 cycles a crossing. That pattern holds up to
23 entries in one tile at 28 cycles a crossing (run 018). The queue's
pointers wrap as binary counters, so its depth is a power of two, and 32
entries with a threshold of 30 hold that pattern where 16 did not. The
resulting depths are listed below and agree with the interface
specification, section 9.

.. table:: Depths and thresholds

   =====================  =====  ===============================================
   Item                   Value  Derivation
   =====================  =====  ===============================================
   ``full`` threshold     30     Set at the edge after the queue holds 30
                                 entries, and while the head entry names the
                                 bank of the next swap (section 4.3)
   Match queue            32     Threshold of 30 plus the 2 entries written
                                 before the first frozen edge, rounded to a
                                 power of two
   Queue entry bits       47     Match vector 8, inner hit's φ 16, z 12 and
                                 flags 2, bin offset 2, index 5, bank 2
   Slot banks             4      The active crossing and the three before it
                                 (section 4.3)
   ROI FIFO per tile      8      Room for the ROIs in the 4 back stages plus
                                 the grant-to-pop round trip, so one tile alone
                                 keeps the ROI port busy
   Output queue (top)     4      Grant, column and final stages in flight plus
                                 one, so ``roi_ready`` has no combinational
                                 path to a grant
   =====================  =====  ===============================================

A full crossing of 28 ROIs uses all 28 output cycles, so an output cycle that
is lost while an ROI waits is never recovered. When a stall of the ROI port
ends, the 16 FIFOs hold up to 128 ROIs, which keep the port busy while the
front parts restart and the first new ROI takes its 11 edges.

4.3 Slot banks
--------------

The window stage needs φ, z and the flags of the matched outer hit after the
next swap has replaced the active slots. The tile therefore keeps these
values of its last four crossings in four slot banks, each of eight 30-bit
slots and the crossing's BCID (252 bits). Each swap writes the shadow slots
into the bank after the active one, which then becomes the active bank. A
queue entry names the bank that was active when it was written, and each of
its matches reads the outer hit from that bank as it leaves the queue. The
compare keeps its own copy of φ and time of the active slots, so that no
bank select lies in front of it.

A swap must never overwrite a bank that a queued entry names. The next swap
writes the bank of the oldest of the four crossings, and entries leave the
queue in the order of their crossings, so only the head entry can name that
bank. The sequencer chooses a swap word only when it chose none at the two
edges before, so two swap words leave it at least three edges apart. The
word stage, the broadcast register and the tile's input register pass each
word on at the next edge and freeze on the same edges, so a tile acts on
two swaps at least three edges apart. A condition that sets ``full`` freezes
the front part from the third edge after it, and a swap can still act at
the first or second edge. The tile therefore sets ``full`` whenever the head
entry names the bank after the active one. That condition can first hold
just after a swap has acted at edge s. The next swap cannot act before edge
s+3, and from s+3 on the front part stays frozen until the head has left
that bank. A bank that is not active gains no entry, so the condition does
not return before the next swap. In the block a load phase of 16 rows also
lies between two swap words, so they reach a tile at least 18 edges apart,
and no swap word waits in a tile's input register while the condition
holds. An assertion in the tile checks at every swap that no entry names
the bank that it writes.

The bank stall costs throughput only when a tile's back part is three
crossings behind. With four banks it set ``full`` in none of the burst runs
and not in ``burst_tile``, but in the ``stalls`` and ``ring`` runs, which
hold ``roi_ready`` low, in the ``edges`` run, and in the queue runs of
``make bench-limits``, which build such backlogs on purpose (the Malabo-ROI
design review record, section 6). With three banks it set ``full`` for 63
edges in ``burst_tile`` (run 018).


5 Memories
==========

The top holds eleven two-port macros of the kit, each behind a wrapper. Both
memories form a ring of eight crossings, and ring slots are taken in order,
independent of the tag. The macros are listed below. Their sizes are those of
the kit's abstracts.

.. table:: Memories

   ======  ======================  =====  ========================  =================
   Memory  Macro                   Count  Organisation              Address
   ======  ======================  =====  ========================  =================
   Outer   ``fakeregfile_128x64``  5      Side by side, 320 bits a  {ring slot,
           (8.36 x 33.6 um)               row, eight 36-bit stored  bin}
                                          hits in bits 287:0
   Inner   ``fakeregfile_32x46``   6      One lane of six each,     {ring slot,
           (6.08 x 16.8 um)               46-bit word of a stored   row}
                                          hit, its bin and a valid
                                          bit
   ======  ======================  =====  ========================  =================

The depths follow from the ring. The outer memory holds 8 crossings x 16 bins
= 128 rows, one row per bin and crossing. The inner memory holds 8 crossings x
4 rows = 32 rows, and 4 rows of six lanes hold the 24 inner hits of a
crossing. A stored hit has no crossing tag, so eight slots take 288 bits of an
outer row. Four macros give 256 bits, so a fifth is needed, and bits 319:288
of its row are never written (their write mask is 0).

A macro keeps stale data, so the valid slot count of every outer row (4 bits,
0 to 8, for each ring slot and bin) and the written rows of every inner
crossing are kept in registers. Slot positions at and above the count are sent
as 0 on the load bus. The intake writes on the free-running clock, and the
sequencer reads a crossing only after the intake has finished writing it, so a
row is never read and written in one cycle. A ring slot is busy from the
strobe that opens its crossing until the sequencer has read its last row. Each
wrapper's read register holds its data while the engine is stalled. Both
clocks of every macro are gated by an enable of that macro's own (section
2.3): a broadcast inner hit reads one inner lane, an outer write clocks only
the macros that its mask reaches, and a row read only the macros that hold
slots below the row's count. A macro left unread holds an older row, which
lies only in slots at and above the count and is therefore sent as 0.

The macros have a typical-only Liberty view. Their timing therefore carries a
10% derate, and every figure that rests on it is an estimate.


6 Floorplan
===========

6.1 Regions
-----------

The die is a rectangle near 1.4:1. Data enters at the west and leaves at the
east. The tiles route only up to M6, so the top's wires cross tiles on M7,
which runs north to south, and the top's east-west wiring runs in the spine
and its channels. The die has three kinds of region:

* The west block spans the full height of the die. It holds the eleven macros
  in two stacks against the west edge with their pins facing east, and the
  intake, the inner packer and the sequencer east of the macros. In run 027
  the five outer macros stack down from the north edge of the core, from
  y = 315.3 to 141.7 um, and the six inner macros up from its south edge,
  from y = 1.3 to 108.8 um.
* The spine is a band of top logic across the die between tile rows 2 and 3,
  flanked by channels. Over the last 24 um of the core its rows also fill
  both channels, up to 1.08 um from the tiles in the south and 0.81 um in
  the north, so that the east end has rows over 40.23 um of height, from
  y = 138.24 to 178.47 um. The broadcast, stall and grant registers are
  placed at the spine's centre, the load-bus column register under the
  ``ld_*`` pins of each tile column, the column stage of the merge under its
  column, and the ROI output register and the error flags at the east end,
  across the full height of its rows, next to the ROI ports. The output
  queue's spare entries and the select that forms the output register's
  next word are left to the placer, which keeps them beside the output
  register. At placement in run 027 the 262 flops of the output register
  and the error flags lie within 3.3 um of the core's east edge, and the 82
  broadcast, stall and grant flops within 2.6 um of the array's centre. The
  column stages, which are left to the placer, lie between x = 98 and
  428 um, the median of each stage east of that of the one before it.
* The tiles form four columns and four rows east of the west block. Rows 3 and
  4 lie north of the spine in R0, and rows 1 and 2 lie south of it in MX, so
  the pins of every tile face the spine. Plain channels between tiles are at
  most 10 um wide.

6.2 Outline
-----------

The tile outline is sized from the tile's area after scan insertion and
placement repair at 58% utilization, in the shape that brings the die
nearest 1.4:1. The west block and the spine are sized from the top's cells
and macros at 52%. The tile of the 32-entry match queue places 3,531 um2 of
cells and taps after scan insertion and repair, so its outline is 98.496 x
65.340 um, which places at 57.8% (runs 018 and 027). The back part's
configuration copies of release 1.6 add 216 registers, about 110 um2 after
scan insertion, and with core margins of 1.08 um on all four sides the
same outline placed at 60.6%. The north margin is now one row (0.27 um) and
the south margin two rows (0.54 um), so that the M5 straps still reach
below the first rail clear of the pins, and the east and west margins stay
at 1.08 um, on which the M5 straps are centred. The tile places at 59.3%
(run 037). The tile of the
16-entry queue placed 4,452 um2 in 108.000 x 74.520 um (run 014), and around
it the spine kept 78 rows and the west block 15.120 um, so the top region
placed at 53.1% (run 017). Around the smaller tile those bands would hold
the top at about 58%. Widening the spine to 96 rows brings the top region
to 51.7% at placement, and leaves 663 tracks of global-route overflow,
against 2,215 with the west block widened to 18.144 um and 84 spine rows
(run 026). The extra rows also serve the spine's east-west wires (section
6.3). The rows in the spine channels over the last 24 um of the core
(section 6.1) add (7.02 + 7.29) x 24 = 343 um2 of rows, and the top region
places at 50.3% (run 027).

The die follows from the tile and these bands. Its width and height are
derived below in micrometres.

.. table:: Die outline

   ==========================================  =========  ==========
   Item                                        Width      Height
   ==========================================  =========  ==========
   Core margins, both sides                    4.320      2.160
   West block                                  15.120
   Channel between west block and column 0     4.320
   Four tile columns or rows                   393.984    261.360
   Channels between columns or rows            15.552     10.800
   East channel, on the placement grid         4.320
   Spine, 96 rows of 0.27 um                              25.920
   Spine channels, north and south                        16.200
   Die                                         437.616    316.440
   ==========================================  =========  ==========

The die is 437.616 x 316.440 um, 0.1385 mm2, with an aspect of 1.38 (run
027). Plain channels between tiles are 5.184 um between columns and 5.4 um
between rows, within the 10 um limit. The die of the 16-entry queue was
475.632 x 348.300 um (run 017). The register-file stacks still fit the west
block.

6.3 Spine wiring
----------------

The grant is one-hot. Each column stage registers the word of its granted tile,
or zero, and ORs it into the word that comes from the west, so one ROI word
crosses any cut of the spine. The wires at a cut between two tile columns are
counted below.

.. table:: Wires at a cut of the spine

   ================  ==========  ============================================
   Group             Wires       Signals
   ================  ==========  ============================================
   ROI word          257         ROI data and valid
   Load bus          297         288 hit bits, valid, bin and count
   Broadcast word    48          Valid, kind, data, bin and index
   Tile control      up to 48    Request, pop, ``full`` and ``idle`` of the
                                 tiles beyond the cut
   Global controls   a few       Stall, reset and scan controls
   Total             about 660
   ================  ==========  ============================================

These wires run on M2, M4 and M6 of the spine and its channels. M4 (48 nm
pitch) and M6 (64 nm pitch) alone give about 36 tracks per micrometre of band
height, so 660 wires fill a band of about 18 um completely. The spine and its
two channels are 42.12 um high, about 1,520 tracks on M4 and M6, so these
wires take somewhat less than half of them before the power straps.

The chain of column stages holds only if synthesis keeps the OR of each
column stage at its column. Synthesis once merged the four ORs into one gate
per ROI bit at the output queue's input, so that several ROI words crossed
part of the spine (run 010). Each column stage is now kept as a module with
its own OR.

The output register's select reads all three spare entries of the output
queue. While the output region held the select with the register, the 768
outputs of the spare entries and the 256 inputs of the queue crossed the
region's west edge. That edge was the tightest place of every route from
run 012 to run 017 (119 to 138% at global route), and the router took some
nets round tile column 3. The output region now holds the registers alone.
The global route of the routed top of run 027 ends with 1,336 tracks over
the adjusted capacity on 1,332 edges of its grid, none of them short. Most
of the overflow lies in the west block between y = 80 and 120 um, at the
north end of the inner register-file stack, which the inner hit wires
cross, and none lies at the east end. The router finishes with no
violation.

6.4 Tile pins
-------------

A tile has 619 signal pins, all on its spine-facing edge on M5. They are placed in
the order of the data flow (``bc_*``, ``stall``, ``ld_*``, then ``rst_n`` and
``clk``, then ``roi_*``, ``full`` and ``idle``), followed by the scan pins.
``clk`` is at the same place on every tile, near the middle of the edge, so
that the tile's tree starts close to its centre (run 017). At every second M5
track (96 nm) the pins would take about 59 um of the edge, which sets the
least tile width. On the 98.496 um edge of the tile they run from x = 1.0
to 97.5 um, about 3.3 tracks apart, with ``clk`` at 55.8 um (run 027).
Rows 1 and 4 reach the spine over rows 2 and 3 on M7. The 619 wires of one
tile take about 40 um of the crossed tile's width at the 64 nm M7 pitch,
beside the M7 straps of the power grid.

6.5 Top pins
------------

The top's pins are placed by interface, next to the logic that serves them.
Their edges are listed below.

.. table:: Top pins by edge

   ================  ========================================================
   Edge              Pins
   ================  ========================================================
   West              ``ohit_*``, ``ihit_*``
   South             ``xing_strobe``, ``orbit_rst``, ``rst_n``, ``scan_en``,
                     ``test_mode``, ``scan_in``, ``scan_out``, next to the
                     west block
   East              ``roi_*``, ``stat_err``
   Southwest corner  ``clk``
   ================  ========================================================

The hit ports cross the macros on M5 to M7 to reach the intake. The outer
hit pins run from y = 141.7 to 314.3 um beside the outer stack, and the
inner hit pins from 2.1 to 109.1 um beside the inner stack. The 70 south
pins run from x = 1.6 to 16.2 um, under the west block. The 262 east pins
are spread on M4 from y = 137.2 to 179.2 um, over the height of the spine
and its channels, 42.12 um, about 3.4 tracks apart. The rows of the output
register at the east end cover that span but for 1.08 um at the south end
and 0.81 um at the north end. These positions are those of run 027.

6.6 Layers
----------

The metal layers of each level are listed below.

.. table:: Layers

   ======  ====================  ============================================
   Level   Signal layers         Power layers
   ======  ====================  ============================================
   Tile    M1 to M6              Rails and straps up to M6
   Top     M1 to M7              M8 and M9 mesh, M7 straps down to the tiles,
                                 M5 and M7 straps of their own over the
                                 macros, M5 and M6 straps under the top's
                                 logic
   ======  ====================  ============================================

In the top, the spine's east-west wires run on M2, M4 and M6, and the wires to
rows 1 and 4 cross the tiles on M7. The macro pins are on M4 and the tile pins
on M5.

6.7 Spare cells
---------------

From release 1.3 on, both levels carry spare cells, so that a change after
the base layers are made needs new metal and via masks only. A layout stage
places them after the first placement and before scan stitching, detailed
placement and the clock tree. It lays them in groups of a fixed mix, each
with one tie cell whose net ties every spare input, and fixes each cell
where it is placed. Spare outputs stay open. The gates and tie cells are
dont_touch, so no repair sizes, buffers or removes them. Instance names
start with ``spare_cell_g`` and the group's number, and so differ from the
output queue's spare entries ``spare[0..2]``.

The mix of each level follows the cells that its netlist uses most. Both
netlists use flip-flops and inverters most, and then AND-OR gates: OA332,
AO32 and OA21 in the tile, AO221, AO32 and OR2 in the top. Each group
therefore holds inverters, NAND2 and NOR2 as the general gates, AOI21 and
OAI21, the level's most used AND-OR gates, XOR2 for compare logic, a buffer
of drive 4 that can repeat a long net, and one scan flip-flop.

.. table:: Spare cell mix

   =================  ====================================  =======  ======
   Level              Cells of each group                   Groups   Spares
   =================  ====================================  =======  ======
   Tile               3 INVx2, 2 NAND2x1, 2 NOR2x1,         21       294
                      AOI21x1, OAI21x1, XOR2x1, OA21x2,
                      AO32x1, BUFx4, SDFHx1, and TIELOx1
   Top                2 INVx2, 2 NAND2x1, NOR2x1, AOI21x1,  41       492
                      OAI21x1, XOR2x1, AO221x1, OR2x2,
                      BUFx4, SDFHx1, and TIELOx1
   =================  ====================================  =======  ======

The spares are about 1.5% of each level's placed standard cells, with fill,
decap and taps left out. The groups are spread over the logic cells and the
register files' pins, weighted by their count, and a group is added wherever
a logic cell or a pin would lie more than 25 um from every group. The
floorplan check judges the share within 1.5% +- 0.3, the spares' share of
the standard cell area at 1.5% at most, and every logic cell, register file
pin and intake, output queue and error flag cell within 30 um of a group,
centre to centre. It runs on the placed tile in CI and on the placed and
routed DEFs of both levels in ``make signoff``. The top's groups follow its
placement, so release 1.4 has 43 where release 1.3 had 44 (runs 034 and
033). In release 1.6 the reach added 10 groups to the top's 38, whose 576
spares came to 1.87% of the placed standard cells, so the top starts from
32 groups and has 41, 492 spares or 1.46% placed and 1.36% routed, with
every logic cell within 26.7 um of a group (run 037). The tile keeps 21
groups, 294 spares or 1.61% placed and 1.29% routed.

Each spare flip-flop is a scan flop like every other: its scan enable is
``scan_en``, its clock comes from the main tree, and scan stitching puts it
on a chain, so only its D is tied. A change that uses one connects only its
D and reads its output, which also feeds the next scan input. The spare
flip-flops hang on the ungated branch of ``clk``, under the register tree
of the main clock and behind no clock gate, because a change may need a
register that is clocked at every edge and a gated branch would tie it to
that gate's enable. An enable can be built from spare gates at D. They are
not dont_touch, since a dont_touch flip-flop stops the clock tree builder.

A metal-only change reconnects spare cells alone. It adds, removes, moves
or resizes no cell, fill stays in place, and only the nets whose pins
change are routed again, with every other net's wiring held. The power
layers M8 and M9 and the vias between them stay as they are. Release 1.3
made such a change on its base; release 1.4 holds it in its sources and
builds every layer of the top anew.


7 Power
=======

7.1 Grid
--------

The top has an M8 and M9 mesh over the whole die, fed at flip-chip bumps
50 um apart on each rail. The mesh connects through M7 to the M6 straps of
each tile, and through the register files' own M7 and M5 straps to their M4
power pins. The tile's own grid ends at M6. The straps of the top are listed
below, with the pitch between two straps of one net.

.. table:: Top power straps

   ======  ==============  =========  =========  ==============================
   Layer   Straps          Width      Pitch      Extent
   ======  ==============  =========  =========  ==============================
   M1, M2  Rails           0.018 um   row        West block and spine
   M5      Core            0.120 um   5.40 um    West block and spine
   M5      Second pattern  0.120 um   5.40 um    West block and its channel, a
                                                 quarter pitch off the first
   M5      Register files  0.216 um   1.62 um    Each file, onto its M4 bars
   M6      Core            0.288 um   5.40 um    West block and spine
   M7      Core            0.544 um   10.80 um   Whole die, onto the tiles' M6
   M7      Register files  0.288 um   1.62 um    Each file, from M6 to M8
   M8      Mesh            2.000 um   6.08 um    Whole die
   M9      Mesh            2.000 um   6.08 um    Whole die, under the bumps
   ======  ==============  =========  =========  ==============================

The straps are placed on the tracks of their layer, so the pitches are
rounded up to a whole number of tracks. M8 and M9 carry only power and take
the kit's widest strap, 2 um, at its wide-metal spacing of 1 um
(6.08 / 2 - 2 = 1.04 um), so two or three straps of each net lie under every
16 um bump pad. The feed points are the M9 straps that lie wholly under a
pad, written into the sign-off configuration from the placed DEF.

The register files' own M7 straps carry their current straight up to M8
instead of sideways along M6. The core's straps keep 1 um clear of each
file's north and south edges, since the core M7 strap over the stacks was
otherwise cut between the files into short pieces, and the piece beyond the
last file joined nothing.

7.2 Static IR drop
------------------

The static drop limit is 3% per rail. The drops of the two levels add, so the
limit is divided between them as listed below.

.. table:: IR-drop shares

   ======  =====  ==========================================================
   Level   Share  Path
   ======  =====  ==========================================================
   Top     2.5%   Bump pad, M9 and M8 mesh, M7 straps down to each tile
   Tile    0.5%   Tile M6 straps down to the cell rails
   ======  =====  ==========================================================

The mesh carries the current of the whole block from the bumps, while a tile's
grid carries only its own current, fed from M7 along every M6 strap over the
whole tile. Most of the drop is therefore in the mesh. The block was estimated
at about 150 mW, which is about 1.25 W/mm2 on the die of section 6.2. At the
1.5 W/mm2 assumed before the floorplan, one feed point at each bump gave an
estimate of about 2.7% in the mesh alone, above the top's share, so the feed
points are taken as the straps under the whole 16 um pad.

The register files draw the densest current of the die, in a column 6 to 8 um
wide against the west edge. With their clocks gated (section 2.3) and the
grid of section 7.1, the top draws 93.08 mW on the workload, of which the
register files take 40.6 mW and the sixteen tiles 24.2 mW, and sign-off
reads the drops listed below (run 027). The figures rest on the register
files' typical-only view and are estimates.

.. table:: Static drop of the top

   ======  ======================  ==============================================
   Rail    Drop                    Worst point
   ======  ======================  ==============================================
   VDD     1.14%, 7.97 mV          Lowest outer register file
   VSS     1.91%, 13.3 mV          Lowest inner register file
   ======  ======================  ==============================================

Both worst points are register files at the ends of the stacks, farthest
from the bumps. A second M5 pattern over the west block and its channel, a
quarter pitch off the first, keeps every rail there within about 2 um of a
strap of its net. On the die of the 16-entry queue the top placed with it
did not route, and without it read 1.55% and 2.17% (run 019); on the die of
the 32-entry queue it routes clean (run 027).

7.3 Macro power
---------------

The static drop is computed with the power of the macros below, added to
that of the cells from the workload. Sign-off also counts each register file
at its own Liberty power on the workload, which its clock pins draw on every
edge that reaches them, so the gates of section 2.3 decide most of it. The
counted power of the files is listed in the second table (run 019, against
run 017 before the gates).

.. table:: Macro power

   ========================  =====  ==============  ============
   Macro                     Count  Power each      Total
   ========================  =====  ==============  ============
   ``fakeregfile_128x64``    5      1.5 mW          7.5 mW
   ``fakeregfile_32x46``     6      0.6 mW          3.6 mW
   All macros                11                     11.1 mW
   ========================  =====  ==============  ============

.. table:: Register-file power counted by sign-off

   ========================  =====  ===========  ===========  ===========  ===========  ===========
   Macro                     Count  Ungated,     Gated by     Gated by     Gated by     Gated by
                                    all          port, each   port, all    access,      access, all
                                                                           each
   ========================  =====  ===========  ===========  ===========  ===========  ===========
   ``fakeregfile_128x64``    5      38.6 mW      5.0 mW       24.8 mW      3.5 mW       17.5 mW
   ``fakeregfile_32x46``     6      40.6 mW      2.6 mW       15.8 mW      1.3 mW       7.7 mW
   All macros                11     79.2 mW                   40.6 mW                   25.2 mW
   ========================  =====  ===========  ===========  ===========  ===========  ===========

Each figure holds the macro's fixed power above and its Liberty power on
the workload. The gates of release 1.0 opened each port for every access
of its memory (run 033), those of release 1.4 only for an access of that
macro (run 034, section 2.3). With the release 1.0 gates the files still
counted 64% (outer) and 39% (inner) of their ungated power, because the
outer files were read for each of the 16 rows that the sequencer loads in
a crossing of 28 cycles and written on each outer write, and every inner
file was read for each inner hit that is broadcast. With the gates of
release 1.4 an inner file's read clock toggles once for each inner hit of
its lane, and an outer macro's clocks only for the rows and writes that
reach its slots, so the files count 25.2 mW, of which 11.1 mW is fixed and
1.4 mW leakage (the record of run 034, section 2, gives the breakdown by class).

8 Size
======

Each level has an estimated cell count and a locked figure of twice the
estimate. The sign-off size check allows 1.5 times the locked figure. The
figures are listed below.

.. table:: Cell counts

   =======================  =========  =============  ==================
   Level                    Estimate   Locked         Size check allows
   =======================  =========  =============  ==================
   Tile                     21,000     42,000         63,000
   Top, own logic           14,000     28,000         42,000
   =======================  =========  =============  ==================

The tile estimate was made for six outer slots and is kept for eight. The
whole design is estimated at 16 x 21,000 + 14,000 = 350,000 placed cells and
eleven macros. The measured counts are given in section 11. In run 033 the
size check counts 16,172 cells of the tile's synthesis and 22,759 of the
top's, buffers and ties aside. The spare cells (294 in the tile and 492 in
the top in release 1.6, section 6.7) are added in layout and are not in these counts. At
placement both levels lie within what the size check allows, while the top
exceeds its locked figure.


9 Targets
=========

9.1 Timing
----------

Timing is signed off at SS with extracted parasitics, and hold also at FF.
Both functional modes read the same constraints, with the period and the
tile's port budgets as variables of each mode. Both levels are laid out
against ``func30`` and ``shift``, so ``func`` has 60 ps more setup margin and
the same hold. The timing targets are listed below.

.. table:: Timing targets

   ============================  ==============================================
   Item                          Target
   ============================  ==============================================
   Setup corner                  SS, 0.63 V, 100 C
   Hold corners                  SS and FF
   On-chip variation             5% derate, early and late, on cells and nets,
                                 10% on the typical-only macros
   Period, ``func``              891 ps, 28 cycles a crossing
   Period, ``func30``            831 ps, the faster grade of 30 cycles a
                                 crossing, just under 1 / (30 x 40.08 MHz) =
                                 831.7 ps (1.2034 GHz, just over 1.2024 GHz)
   Period, ``shift``             10 ns
   Uncertainty                   27 ps setup, 8 ps hold
   Clock skew                    100 ps over both levels
   Clock insertion delay         595 ps at most
   ============================  ==============================================

9.2 Port budgets
----------------

Every input is driven by BUFx4_ASAP7_75t_R, every output drives 5 fF, and
budgets count from the mean clock arrival at the registers. The link
receivers and the far router set the top's budgets, so they are the same
number of ps in ``func`` and ``func30``. They are listed below with the time
left inside the block in each mode. In ``shift`` every port has 2.0 ns.

.. table:: Port budgets of the top in func and func30

   ==================  =====  ======  ======  ======  ======  ====================
   Interface           Edge   Input   Output  Left,   Left,   Ports
                                              func    func30
   ==================  =====  ======  ======  ======  ======  ====================
   Hit streams         West   400 ps          464 ps  404 ps  ``ohit_data``,
                                                              ``ohit_valid``,
                                                              ``ihit_data``,
                                                              ``ihit_valid``
   Stream ready        West           400 ps  464 ps  404 ps  ``ohit_ready``,
                                                              ``ihit_ready``
   Crossing, reset     South  355 ps          509 ps  449 ps  ``xing_strobe``,
                                                              ``orbit_rst``,
                                                              ``rst_n``
   ROI stream          East           445 ps  419 ps  359 ps  ``roi_data``,
                                                              ``roi_valid``,
                                                              ``stat_err``
   ROI ready           East   445 ps          419 ps  359 ps  ``roi_ready``
   Scan, test mode     South  355 ps  355 ps  509 ps  449 ps  ``scan_*``,
                                                              ``test_mode``
   ==================  =====  ======  ======  ======  ======  ====================

The time left inside the block (column Left) is the period less the budget and
the setup uncertainty, before the derate. The ready outputs must be registers.
If ready were decided from the tag of the beat in the same cycle, the path
from ``*_data`` to ``*_ready`` would have 891 - 400 - 400 - 27 = 64 ps, while
the shortest gate path for the decision needs about 158 ps. An early beat is
therefore taken into a holding register, and ready falls one cycle later, as
the interface specification gives in section 5.2.

The tile's budgets share each path between a top register and a tile
register with the top. In each functional mode the path has the period less
27 ps of uncertainty, 804 ps in ``func30``. The flat timing of both levels
(section 10.2) gives, for each group of tile ports, the worst path over the
16 tiles, its slack, and the time at which it crosses the tile's edge after
the mean clock arrival at that tile's registers. That time is the top's
part of an input. An output's top part is what the path leaves after it
leaves the tile. The top's part moved by up to 96 ps between builds of the
closure, as the top's clock tree changed, so each budget is the largest top
part of those builds with some margin, and leaves the tile at least 25 ps
of its own part. In ``func`` each budget is 30 ps larger, half of the 60
ps that the longer period adds. ``bin_id`` is tied beside each tile and
keeps 100 ps, and the scan ports, which both modes hold, keep 465 and 485
ps in ``func30``. The flat timing check fails where a budget falls below
the top's part in either mode.

The top's layout times each group of tile inputs, once the tree is built,
against the tile's budget of the mode, counted from the tile's clock pin
plus the tile's insertion budget of 208 ps (section 2.1), less 15 ps. Up to
release 1.5 it timed them through the tile's view alone, which let a repair
rebuffer the broadcast tree until its top part reached 582 ps against the
budget of 520 ps in ``func30`` on a development build of release 1.6. The
budgets and the parts of run 037's release build are listed below; those of
run 036 were 460.4 ps for ``bc_*`` and 582.5 ps for ``roi_valid`` and
``roi_next``.

.. table:: Tile port budgets, in ps, and the flat paths in func30 (run 037)

   ===============================  =====  ======  ======  ======  ======  ======
   Ports                            Dir    Top     Tile    Slack   func30  func
   ===============================  =====  ======  ======  ======  ======  ======
   ``bc_*``                         in      434.3   203.8   165.9  520     550
   ``stall``                        in      273.2   353.0   177.8  450     480
   ``ld_*``                         in      338.0   239.7   226.3  505     535
   ``roi_pop``                      in      179.5   404.7   219.8  390     420
   ``rst_n``, ``scan_en``,          in      234.1   347.8   222.1  400     430
   ``test_mode``
   ``roi_data``                     out     360.0   219.8   224.2  500     530
   ``roi_valid``, ``roi_next``      out     563.9   114.4   125.7  660     690
   ``full``                         out     446.8   169.5   187.7  535     565
   ``idle``                         out     440.5   164.7   198.8  575     605
   ===============================  =====  ======  ======  ======  ======  ======

9.3 Other targets
-----------------

The physical and performance targets are listed below.

.. table:: Other targets

   ==================================  ========================================
   Item                                Target
   ==================================  ========================================
   Outline                             Rectangle near 1.4:1, fixed at RTL
                                       freeze
   Utilization                         58% in the tile, 52% in the top region
                                       (west block and spine)
   Plain channels between tiles        10 um wide at most
   Routing layers                      Tile M1 to M6, top M1 to M7, power on
                                       M8 and M9
   Static IR drop                      3% per rail, 2.5% top and 0.5% tile
   SLVT cells                          25% of the cells of each level at most
   Throughput                          28 cycles per crossing at most,
                                       measured at the ROI port
   Latency                             13 edges at most, broadcast register to
                                       ROI output register, without contention
   Power (release 1.5)                 84.2 mW at most for the top with its
                                       tiles on the sign-off workload in
                                       ``func``, 10% below release 1.3, and
                                       the same at 30 cycles a crossing; 1.70
                                       mW for the tile
   Port skew (release 1.5)             40.5 ps at most at SS in every mode,
                                       inside the limits of 44.55 ps
                                       (``func``) and 41.55 ps (``func30``)
   Clock skew over both levels         90 ps at most, inside the limit of
   (release 1.5)                       100 ps
   Hold at FF (release 1.5)            +5 ps at least at both levels
   ==================================  ========================================

The crossing rate and the work of a crossing are the same in both grades,
so the faster grade has the same power goal. Only the clock-driven share
(the clock tree and gates, the registers and the register files' clock
pins) toggles 30 times a crossing where it toggled 28.


10 Verification
===============

10.1 Reference model and testbench
----------------------------------

A bit-exact reference model in Python writes the stimulus and the expected ROIs
of every run into ``tests/cases/``. The top testbench is self-checking. It
compares the ROIs of each crossing with the model as a set, with no loss and no
duplicate, and checks ``stat_err`` against the expected flags. The tile is
tested where it stands, in the top testbench. Assertions in the RTL check that
the engine and the front parts of all 16 tiles hold on every edge after the
stall was set, and that no FIFO or queue overflows. A netlist of the top
loses the engine's assertion, and the testbench does not reach inside the
design, so the project's freeze check (section 10.2) watches the stall,
broadcast and load pins of every tile instead. The runs are listed below.

.. table:: Testbench runs

   ===================  ========================================================
   Run                  Content
   ===================  ========================================================
   ``+test=workload``   Sustained load at the full crossing rate, 96 outer
                        hits, 24 inner hits and 28 ROIs a crossing. Prints
                        ``FIGURE cycles_per_crossing`` at the ROI port and
                        ``FIGURE roi_latency``, and gives the activity for power
   ``+test=stalls``     The same load with random ``roi_ready`` stalls, one
                        tile with many matches, stalls across swap words and
                        load cycles. Prints the stalls applied and the edges
                        they cover (``FIGURE stalls``, ``stall_edges``), and
                        the crossings and ROIs compared with the model
                        (``FIGURE crossings``, ``rois``)
   ``+test=config``     Configuration changes between crossings, beats while
                        crossings are queued, a fifth waiting beat
   ``+test=errors``     Every error case of the interface specification, split
                        beats per bin, bins of nine or more outer hits whose
                        eighth still pairs
   ``+test=ring``       ``roi_ready`` low until the ring fills, whole-crossing
                        drops, and every tile in turn holding 28 entries, two
                        below the match queue's threshold, while the ring
                        fills
   ``+test=early``      The link a crossing ahead, beats in the last cycle
                        before a strobe and at the strobe edge
   ``+test=resets``     ``rst_n`` and ``orbit_rst`` in mid-traffic, an access
                        in the first cycle after each reset ends
   ``+test=edges``      Bins 0 and 15, every mask bit, every slot of every
                        tile, φ wrap, z saturation, rounding at exactly half,
                        largest tolerances and half-widths, and one tile's
                        match queue filled to its depth of 32 with its head
                        at each entry
   ``+test=random``     Random traffic, seeds 1, 2 and 3
   ``+test=burst``      Crossings at the full rate whose ROIs come mostly or
                        all from one tile, the match-queue bursts of the
                        review, and one tile giving all 28 ROIs with no idle
                        port cycle; prints their cycles per crossing
   ``+test=spaced30``   The workload with strobes 30 cycles apart, as with
                        ``clk`` at 30 × 40.08 MHz, under random ``roi_ready``
                        stalls that hold the engine. Prints
                        ``FIGURE roi_latency`` and no rate figure, since its
                        strobes set its rate. Not among sign-off's twelve
                        runs: it runs among the project's own bench runs and
                        in the freeze check (section 10.2)
   ===================  ========================================================

The resets, configuration and edges runs also hold the directed cases of the
design review record, section 4: resets at every tag of the link, a one-edge
reset under a full stall, a coefficient beat behind a sparse crossing's last
pair, and the early beat of BCID 0 after BCID 3563. The resets run ends with
a one-edge reset under a stall two crossings after alignment, where the
engine's ring pointers are away from their reset values, and the block must
align at the next edge and keep the ROIs of the crossings that follow.

10.2 Sign-off and the project's checks
--------------------------------------

Each level is signed off by the sign-off command with its own configuration,
the tile first and then the top. The design is signed off when one clean build
passes sign-off at both levels and the project's checks below pass. These
checks cover what sign-off does not measure.

.. table:: Project checks

   ==========================  ==================================================
   Check                       Content
   ==========================  ==================================================
   Scan shift simulation       A pattern through each of the 2 tile chains and
                               the 32 top chains in ``shift``
   Four-state simulation       No control output is unknown after reset
   Flat timing                 The broadcast and stall paths into all 16
                               tiles, every port path, and skew and insertion
                               over both levels, on the final netlists and
                               parasitics of both levels linked together, in
                               ``func`` and ``func30``; every tile budget
                               covers the top's part of its path (section
                               9.2)
   Floorplan and utilization   Utilization, keep-outs, pin sides, macro
                               orientation, scan chains, routing layers
   Remaining targets           SLVT share of the placed and routed cells of
                               each level, channel widths, outline ratio
   Testbench beyond sign-off   The alternation of bursts in one tile that sets
                               the match queue's depth, the five runs of the
                               slot-bank review with backlogs across
                               crossings, the z-range flag's ``zedge``, the
                               flags of each orbit's ``orbit_flags`` and
                               ``spaced30``, judged on latency only (``make
                               bench-limits``)
   Engine freeze               The stall reaches all 16 tiles on the same edge,
                               and their broadcast and load pins hold on every
                               stalled edge, in the stalls, ring, resets,
                               queue_stalls and spaced30 runs on the RTL and
                               on the top's synthesized and layout netlists
                               (``make freeze``)
   Release comparison          Every case file that release 1.4's generator
                               writes equal byte for byte, and every ROI of
                               the workload equal, at the same edge and in
                               all 256 bits, to that of release 1.4, rebuilt
                               as sources from its build commit (``make
                               release-compare``)
   ==========================  ==================================================

A check that cannot run counts as failed. What was run, and each figure with
the run that made it, is recorded with the runs.


11 Measured figures
===================

The figures measured on the RTL are listed below, each with the run that
gave it. Run 037 is the build of release 1.6. It builds both levels again
from the RTL with configuration beats applied without waiting for the
tiles to drain (section 3.1), lays them out against ``func30`` and
``shift``, and signs off ``func``, ``func30`` and ``shift`` from the same
layout. Both levels pass sign-off in the release build, a clean clone of
build commit e717105, and the project's own checks pass at both levels.
The testbench figures come from the runs in the sign-off command (section
10.1), and the others from the numbered runs of synthesis, layout and the
project's checks. A figure that run 037 did not measure again keeps the run
that gave it. The tile holds no macro, while the timing, power and drop of
the top rest on the register files' typical-only Liberty view, so the top's
figures are estimates.

.. table:: Measured figures

   ==========================================  ==============================  ===================
   Figure                                      Value                           Run
   ==========================================  ==============================  ===================
   Die width and height                        437.616 x 316.440 um, aspect    037
                                               1.38, 0.1385 mm2
   Tile width and height                       98.496 x 65.340 um              037
   West block width                            15.120 um                       027
   Spine height                                25.92 um (96 rows)              027
   Spine channels                              8.1 um, north and south, with   027
                                               rows over the last 24 um of
                                               the core
   Tile channels                               5.184 um between columns,       027
                                               5.4 um between rows
   Tile utilization, placed                    59.3%                           037
   Top region (west block and spine), placed   50.9% with the macros           037
   Outer slots per tile                        Eight                           001, 008
   Match queue                                 32 entries, threshold 30, four  018
                                               slot banks
   Tile cells, synthesized                     17,051, of them 6,373 flops     037
   Top cells, synthesized                      22,789, of them 8,217 flops,    037
                                               besides 16 tiles and 11 macros
   Cells, routed                               Tile 22,804, top 36,256         037
   Spare cells                                 Tile 294 in 21 groups, top 492  037
                                               in 41 groups, 1.29% and 1.36%
                                               of the routed cells, within
                                               17.1 and 26.8 um of every
                                               logic cell
   SLVT cells                                  Tile none of 22,804 (0.0%),     037
                                               top 51 of 36,256 (0.1%),
                                               from the repair on the
                                               extracted wires
   Tile scan chains                            2, of 3,197 flops each          037
   Top scan chains                             32, each of 4 to 386 top        037
                                               flops and one tile chain,
                                               3,201 to 3,583 flops
   Global route of the routed top              1,022 tracks over the adjusted  037
                                               capacity on 1,021 edges, none
                                               short, router clean
   Late leaves moved on the extracted wires    26 leaves up a level in three   037
                                               rounds, 6 buffers of one load
                                               taken out and 3 parents
                                               removed
   Hold buffers of the routed top              2,562, of them 1,482 behind     037
                                               the hit ports, 15 before the
                                               register files, 1 in the
                                               merge columns, none before
                                               the output ports and 223 on
                                               shift paths
   Routed slack in sign-off, setup at SS in    Tile +22.7 ps, top +1.4 ps      037
   ``func30``
   Routed slack in sign-off, setup at SS in    Tile +52.7 ps, top +61.4 ps     037
   ``func``
   Routed slack in sign-off, hold at FF        Tile +8.8 ps, top +7.1 ps,      037
                                               in every mode
   Port skew in sign-off, SS                   Tile 15.3 ps, top 19.1 ps       037
   Clock slew in sign-off, TT                  Tile 31.3 ps, top 44.8 ps       037
   Clock insertion delay and skew, flat        543.7 ps and 73.5 ps            037
   Broadcast and stall paths, flat             Setup +165.9 and +177.8 ps at   037
                                               SS in ``func30`` (+225.9 and
                                               +237.8 ps in ``func``), hold
                                               +66.4 and +119.0 ps at FF,
                                               all 16 tiles
   Both levels timed flat in ``func30``,       Setup +3.1 ps at SS, hold       037
   worst slack                                 +21.2 ps at SS and +9.5 ps at
                                               FF, and on the port paths
                                               +3.12 ps setup at SS and
                                               +11.09 ps hold at FF
   Both levels timed flat in ``func``, worst   Setup +63.1 ps at SS, port      037
   setup slack                                 paths +63.12 ps at SS
   Tile budgets against the flat paths         9 of 9 port groups above the    037
                                               top's part in ``func30`` and
                                               ``func``
   ``cycles_per_crossing``                     28 cycles at the ROI port       ``+test=workload``
                                                                               (run 037)
   Bursts in one tile                          27.19 to 28 cycles a crossing   ``+test=burst``
                                                                               (run 037)
   Alternating bursts in one tile              28 cycles a crossing            ``make bench-limits``
                                                                               (run 037)
   ``roi_latency``                             11 edges                        ``+test=workload``
                                                                               (run 037)
   Stalls run                                  198 ``roi_ready`` stalls over   ``+test=stalls``,
                                               241 edges, 27 crossings and     ``make freeze``
                                               690 ROIs compared, 3 engine     (run 037)
                                               stalls over 177 edges
   Queue stalls run                            41 engine stalls over 2,003     ``make freeze``
                                               edges, on the RTL and both      (run 037)
                                               netlists
   Spaced30 run                                32 crossings 30 edges apart,    ``make bench-limits``,
                                               736 ROIs in 1,331 edges,        ``make freeze``
                                               latency 11 edges, 9 engine      (run 037)
                                               stalls over 163 edges on the
                                               RTL and both netlists
   Orbit flags run                             8,398 edges, 610 ROIs, each     ``make bench-limits``
                                               flag's fall at two edges after  (run 037)
                                               the orbit reset's strobe edge
   Coverage                                    100% of lines and branches at   037
                                               both levels
   Mutants caught, all and control             Tile 28 of 30 and 19 of 20,     037
                                               top 26 of 30 and 19 of 20
   ROIs of the workload against release 1.5    730 of 736 equal at the same    037
                                               edge in all 256 bits, the
                                               other 6 equal 2 edges
                                               earlier, and 42 case files
                                               equal
   Power, sign-off workload                    Tile 1.646 mW, top 79.12 mW     037
                                               (release 1.5: 78.83 mW)
   Power at 30 cycles a crossing, spaced30     Tile 2.428 mW, top 78.17 mW     037
   case at 831 ps                              with each tile counted at
                                               1.646 mW, drop 0.18% VDD and
                                               0.16% VSS in the tile and
                                               1.02% VDD and 1.21% VSS in
                                               the top
   Register files' clock pins                  12.37 mW (release 1.4: 12.37    036
                                               mW)
   Static IR drop, sign-off                    Tile 0.17% VDD and 0.15% VSS,   037
                                               top 1.03% VDD and 1.24% VSS
   DRC in sign-off                             No violation in the windows     037
                                               checked, 36 of 70 in the tile
                                               and 282 of 1,408 in the top
   Sign-off verdict, release builds            SIGNOFF PASS at both levels,    028 (release 1.0),
                                               every check of the project      031 (release 1.1),
                                               passed                          032 (release 1.2),
                                                                               033 (release 1.3),
                                                                               035 (release 1.4),
                                                                               036 (release 1.5),
                                                                               037 (release 1.6)
   Hand-off views check                        86 of 86 items on each level    037
                                               in the three modes, with the
                                               reading in OpenSTA, the top's
                                               Liberty views within 1.75 ps
                                               of the routed port slack, the
                                               tile's within 0.90 ps (run
                                               035: 59 of 59 in two modes)
   ==========================================  ==============================  ===================

The routed cell counts leave out taps, fillers and decaps. The top's power
holds 26.3 mW for the 16 tiles and 25.2 mW for the register files. At 30
cycles a crossing the top's run counts each tile with its power on the
sign-off workload. The tile's own run of the spaced30 case follows
``u_tile_0``, which forms 53 of its 736 ROIs against 33 of the workload's,
so its 2.428 mW is not the mean tile's. With the tiles' clock tree and
registers scaled by 30/28 instead, the top draws an estimated 79.27 mW
(run record 037, section 7).
The utilization figures are the floorplan check's on the placed DEFs of run
037. The floorplan check gives the spare shares on the routed DEFs, and
1.61% and 1.46% on the placed ones. The SLVT shares are those of the
routed cells, taps, fillers and decaps aside.

The flat check times the whole design besides the paths that it judges, and
notes the worst slack of the whole design without judging it. Since run 032
it reads the parasitics before the constraints, counts every port budget
from the top's own registers and judges every port path. In run 031 it read
the constraints first, and its worst hold slack at FF was -1.3 ps on three
hit ports, from a false mean of 145 ps at FF. The sign-off command's lock
check found no lock to compare with in the clean clones of runs 031 to 037
and was not applicable there.


12 RTL freeze
=============

The RTL was first frozen at commit bfb557c, after the match queue of 16
entries, the registers beside the memories and the reset of the east-end
registers of run 017, with a die of 475.632 x 348.300 um holding tiles of
108.000 x 74.520 um. Two changes followed, each from a report. The
alternation of bursts in ``make bench-limits`` missed the crossing rate, so
the match queue of section 4.2, with its slot banks, replaced the queue of
16 entries at commit 164912f (run 018). The register files' clock pins
toggled on every edge and set the top's static drop, so each pin got a clock
gate of its own at commit 8db0ba0 (run 019).

The RTL is frozen again at commit 8c56c16, which holds both changes. The
outline that the utilization targets give is fixed with it: a die of
437.616 x 316.440 um (0.1385 mm2, aspect 1.38) holding tiles of 98.496 x
65.340 um, with a spine of 96 rows (run 026). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and each
such change is recorded with the runs.

Release 1.2 kept the frozen RTL as it was. Its one functional change, the
``z_edge`` flag in bit 254 of the ROI word, was a patch to the output queue,
applied to a copy of the sources and brought into the routed top of release
1.1 by an ECO (run 032).

Release 1.3 makes that flag the one RTL change of its base. The output
queue, the reference model and the case generator carry it from commit
cd2ed70, and the tile is not changed. The base of both levels is built and
signed off from that RTL (run 033). The orbit-flag change of release 1.3,
which makes the error flags show the errors of the current orbit, is a
patch set in ``eco/``. It is applied to a copy of the sources and connected
in the routed base top on its spare cells, in metal only (run 033).

Release 1.4 brings two RTL changes into its base, each from a report. The
orbit-flag change of release 1.3 is in the sources from commit 2444999,
since the locked testbench judges the flags of each orbit, with
``orbit_started`` reset like its neighbours. The register-file clock gates
of each macro's own access follow from the power breakdown of run 033, in
which the files' clock pins took 27.9 mW, and are in the sources from
commit dcc22e7. The tile is not changed. Both levels are built and signed
off from that RTL (runs 034 and 035).
