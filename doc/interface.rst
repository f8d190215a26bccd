.. ============================================================================
.. interface.rst    Ports, formats and behaviour seen from outside
.. ============================================================================

=====================================
Malabo-ROI interface specification
=====================================

Malabo-ROI takes hits of two timing layers on two 256-bit streams, pairs them
inside the 16 coarse φ bins of one sector, and sends one region of interest
(ROI) per pair on a third 256-bit stream. Everything runs on one clock, ``clk``,
at 1.12224 GHz (891 ps period, 28 cycles per 40.08 MHz crossing). This document
states what is seen at the ports of the top level ``malabo_roi`` and of the
hardened tile ``roi_tile``, completely enough to write a testbench from.

1 Conventions
=============

An edge is a rising edge of ``clk``. A signal is sampled at an edge and a
register output changes just after it. A transfer on a valid/ready stream
happens at an edge where both valid and ready are high. Bit 0 is the least
significant bit. A value called signed is two's complement.

``rst_n`` is active low and synchronous. An edge that samples ``rst_n`` low is
a reset edge. The design registers ``rst_n`` once before use, so its registers
are reset at the edge after each reset edge. The two ready outputs are the
exception: they fall at the first reset edge itself, so that no beat is
accepted at an edge where the logic behind its port is reset. Section 10
gives the sequence.

2 Top-level ports
=================

The ports of ``malabo_roi`` are listed below. Every input is sampled by a
register before any decision is taken on it, except the stream data and valid
signals, which feed the acceptance logic directly, and ``roi_ready``. Every
output is a register output.

.. table:: Top-level ports

   ==================  =====  =====  ==========================================
   Port                Dir    Bits   Function
   ==================  =====  =====  ==========================================
   ``clk``             in     1      Core clock, 891 ps
   ``rst_n``           in     1      Synchronous reset, active low
   ``ohit_data``       in     256    Outer-layer beat
   ``ohit_valid``      in     1      Outer beat valid
   ``ohit_ready``      out    1      Outer beat ready (register)
   ``ihit_data``       in     256    Inner-layer or configuration beat
   ``ihit_valid``      in     1      Inner beat valid
   ``ihit_ready``      out    1      Inner beat ready (register)
   ``xing_strobe``     in     1      Pulse per crossing, every 28 cycles
   ``orbit_rst``       in     1      One-cycle pulse, orbit reset
   ``roi_data``        out    256    ROI word (register)
   ``roi_valid``       out    1      ROI valid (register)
   ``roi_ready``       in     1      ROI ready from the router
   ``stat_err``        out    4      Sticky error flags (register)
   ``scan_en``         in     1      Scan shift enable
   ``test_mode``       in     1      Test mode, clock gates open
   ``scan_in``         in     32     Scan chain inputs
   ``scan_out``        out    32     Scan chain outputs
   ==================  =====  =====  ==========================================

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored. ``scan_out`` carries the chains only once scan is inserted; in the
RTL it is driven low.

3 Data formats
==============

3.1 Hit
-------

A hit on the link is 40 bits. The design stores and forwards a hit as 36 bits,
without its crossing tag.

.. table:: Hit on the link (40 bits)

   =======  ============  ====================================================
   Bits     Field         Meaning
   =======  ============  ====================================================
   15:0     ``phi``       Azimuth, unsigned, modulo 2\ :sup:`16`
   27:16    ``z``         Longitudinal position, signed
   33:28    ``time``      Fine time, unsigned, 0 to 63
   37:34    ``tag``       Crossing tag of the front end (not read, see 3.2)
   39:38    ``flags``     Front-end quality flags, carried into the ROI
   =======  ============  ====================================================

The stored hit is ``{flags, time, z, phi}``: bits 15:0 φ, 27:16 z, 33:28 time
and 35:34 flags.

3.2 Beat
--------

A beat is one 256-bit word of a hit stream. Bits 255:240 are the header.

.. table:: Beat header

   =========  ==========  ===================================================
   Bits       Field       Meaning
   =========  ==========  ===================================================
   255:252    ``kind``    4'hA hit beat, 4'hC configuration beat
   251:248    ``tag``     Crossing tag (BCID[3:0] of its crossing)
   247:244    ``bin``     Coarse φ bin of every hit in the beat (hit beats)
   243:240    ``count``   Hits (0 to 6) or configuration writes (0 to 10)
   =========  ==========  ===================================================

A hit beat carries hit *k* (k = 0 to count-1) in bits 40k+39:40k. Hit fields
at and above ``count`` are ignored. The beat's header tag decides the
crossing; the per-hit tag field is not compared, because every hit of a beat
belongs to the beat's crossing.

A configuration beat is accepted only on the inner stream. It carries write
*k* (k = 0 to count-1) in bits 24k+23:24k, with the address in bits 23:16 of
the write and the data in bits 15:0. Its ``bin`` field is ignored.

A beat is malformed, and is dropped as described in section 6, when its kind
is neither 4'hA nor 4'hC, when a hit beat has a count above 6, when a
configuration beat has a count above 10, or when a configuration beat arrives
on the outer stream.

3.3 Configuration registers
---------------------------

Configuration is written only by configuration beats. The address map is
given below. A write to an address that is not listed is ignored. Data bits
above a register's width are ignored.

.. table:: Configuration address map

   ===========  ============================  =====  ==============  ========
   Address      Register                      Bits   Type            Reset
   ===========  ============================  =====  ==============  ========
   8'h00+2L     φ coefficient of layer L      14     signed          0
   8'h01+2L     z coefficient of layer L      14     signed          0
   8'h08+2L     φ half-width of layer L       12     unsigned        0
   8'h09+2L     z half-width of layer L       11     unsigned        0
   8'h10        Time tolerance                6      unsigned        0
   8'h11        Angle tolerance               12     unsigned        0
   8'h20+b      Mask of bin b                 4      bit field       4'hF
   ===========  ============================  =====  ==============  ========

L is the pixel layer, 0 to 3, and b the bin, 0 to 15. Coefficients have 12
fraction bits, so 14'h1000 is 1.0. The mask bits of bin b are the following:
bit 0 enables bin b's outer hits, bit 1 enables bin b's inner hits, bit 2
pairs bin b's outer hits with inner hits of bin b-1, and bit 3 pairs them with
inner hits of bin b+1. Bin 0 has no lower and bin 15 no upper neighbour, so
those bits have no effect there.

3.4 ROI word
------------

The ROI word is 256 bits. Layer L occupies bits 56L+55:56L.

.. table:: ROI word

   ===============  ===================  =====================================
   Bits             Field                Meaning
   ===============  ===================  =====================================
   56L+15:56L       ``phi_low[L]``       Window low edge, modulo 2\ :sup:`16`
   56L+31:56L+16    ``phi_high[L]``      Window high edge, modulo 2\ :sup:`16`
   56L+43:56L+32    ``z_low[L]``         Window low edge, signed, saturated
   56L+55:56L+44    ``z_high[L]``        Window high edge, signed, saturated
   235:224          ``bcid``             BCID of the crossing
   239:236          ``bin``              Bin of the outer hit (the tile)
   241:240          ``offset``           Inner bin minus outer bin, signed
   244:242          ``slot``             Outer slot, 0 to 7
   249:245          ``index``            Inner hit's index in its crossing
   251:250          ``outer_flags``      Flags of the outer hit
   253:252          ``inner_flags``      Flags of the inner hit
   254              ``z_edge``           A z window reaches an end of the range
   255              (spare)              Always 0
   ===============  ===================  =====================================

``offset`` is 2'b00 for the same bin, 2'b01 when the inner hit is in bin+1
and 2'b11 when it is in bin-1. ``z_edge`` is defined in section 4.2. Bit 254
is defined from release 1.2 on and is part of the base design from release 1.3
on. In releases 1.0 and 1.1 it is always 0. The tile's ROI words carry bit 254
as 0, and the top sets it as it forwards each word, with no added cycle.

4 Pairing and windows
=====================

4.1 Pairing
-----------

An outer hit *o* in slot *s* of bin *b* and an inner hit *i* of bin *c* in the
same crossing form a pair when all of the following hold, with the
configuration in force for that crossing (section 7):

* bin *b*'s mask bit 0 is set and bin *c*'s mask bit 1 is set;
* *c* = *b*, or *c* = *b*-1 with bin *b*'s mask bit 2 set and *b* > 0, or
  *c* = *b*+1 with bin *b*'s mask bit 3 set and *b* < 15;
* \|time(o) - time(i)\| ≤ time tolerance;
* \|Δφ\| ≤ angle tolerance, where Δφ = (φ(o) - φ(i)) modulo 2\ :sup:`16`
  read as a signed 16-bit number.

Because the angle tolerance has 12 bits, Δφ of a pair fits 13 bits signed.

4.2 Windows
-----------

For each pair and each layer L the design forms one window in φ and one in z.
Let Δz = z(o) - z(i), a 13-bit signed number, and let *k*\ :sub:`φL` and
*k*\ :sub:`zL` be the layer's coefficients. With R(p) = floor((p + 2048) /
4096), the rounding half up of a product with 12 fraction bits:

* φ centre = (φ(i) + R(*k*\ :sub:`φL` · Δφ)) modulo 2\ :sup:`16`
* φ low = (φ centre - φ half-width) modulo 2\ :sup:`16`
* φ high = (φ centre + φ half-width) modulo 2\ :sup:`16`
* z centre = S(z(i) + R(*k*\ :sub:`zL` · Δz))
* z low = S(z centre - z half-width)
* z high = S(z centre + z half-width)

S(x) saturates x to the signed 12-bit range -2048 to 2047. Each product is
13 × 14 bits signed, 27 bits exact.

From release 1.2 on, ``z_edge`` (bit 254 of the ROI word) is 1 when, for
any layer L, z low is -2048 (12'h800) or z high is 2047 (12'h7FF), whether
S(x) saturated or the edge falls there exactly.
A window that ends one step inside the range (z low of -2047, z high of
2046) does not set it.

5 Crossings
===========

5.1 BCID and alignment
----------------------

The block keeps a 12-bit BCID, which counts strobes. An edge that samples
``xing_strobe`` high is a strobe edge. At every strobe edge the open crossing
closes and the next one opens. In operation strobes are 28 cycles apart. The
block accepts them at any spacing, but crossings that come faster than it
works them fill the ring and are then dropped whole (section 5.4). The new crossing's BCID is the previous BCID
plus one, or 0 when an orbit reset is pending or the previous BCID is 3563,
the last crossing of an LHC orbit of 3,564. ``orbit_rst`` sampled high at an
edge makes an orbit reset pending; one sampled at a strobe edge takes effect
at that strobe. A reset clears the BCID to 0 and clears any pending orbit
reset. From release 1.3 on, the strobe edge that applies an orbit reset also
clears the error flags (section 6).

After a reset the block is not aligned with the link. It stays so until
the first strobe edge that applies an orbit reset. Until then no crossing is
open, and every beat that is accepted is dropped and flagged.

5.2 Acceptance of beats
-----------------------

``ohit_ready`` and ``ihit_ready`` are registers. Both are low at and after a
reset edge and rise at the first edge that samples ``rst_n`` high, so a
stream can transfer from the second edge after reset ends. A beat accepted at
edge E is judged by the crossing that is open at E (the crossing that a strobe
at E closes still counts as open at E):

.. table:: Outcome of an accepted beat

   ============================================  ==============================
   Beat                                          Outcome
   ============================================  ==============================
   Malformed (section 3.2)                       Dropped, ``stat_err[0]``
   Block not aligned                             Dropped, ``stat_err[0]``
   Tag equals the open crossing's BCID[3:0]      Taken into the open crossing
   Tag equals the next crossing's BCID[3:0]      Held, see below
   Any other tag                                 Dropped, ``stat_err[0]``
   ============================================  ==============================

The first row that applies gives the outcome.

The next crossing's tag is the low four bits of the next BCID: the open BCID
plus one, or 0 while an orbit reset is pending, when one is sampled at E, or
when the open BCID is 3563. When both tags are equal (an orbit reset pending
while BCID 0, 16 or another multiple of 16 is open), the beat joins the open
crossing. A beat accepted at the strobe edge that aligns the block is dropped
and flagged, because no crossing was open at that edge. A held beat stays in
a holding register of its stream, and that stream's ready is low from the
edge after E until the strobe that opens the beat's crossing. The held beat then joins that crossing, and ready rises at
the strobe edge, so the next transfer can happen at the edge after it. An
orbit reset sampled while a beat is held, up to that strobe edge, gives the
new crossing BCID 0. A held beat whose tag is not 0 then has no crossing,
and is dropped and flagged at the strobe edge. When
the beat arrives at a strobe edge whose new crossing it belongs to, it is
taken at once, and ready stays high.

A beat of a crossing that is being dropped whole (section 5.4) is accepted and
discarded without a further flag.

5.3 Storing hits
----------------

Each bin has eight outer slots per crossing. Outer beats of one bin in one
crossing fill that bin's slots in the order in which the beats are accepted,
and within a beat in hit order. Outer hits beyond the eighth of a bin are
dropped and set ``stat_err[2]``.

A crossing holds up to 24 inner hits. Inner hits take indices 0 to 23 in the
order of acceptance, and within a beat in hit order. Inner hits beyond the
24th are dropped and set ``stat_err[2]``. The index is carried into the ROI.

5.4 Ring and crossing drops
---------------------------

The memories hold eight crossings in a ring. A crossing opened by a strobe
takes the next ring slot in order. A slot is busy from the strobe that opens
its crossing until the sequencer has read its last row. When the slot that the
next crossing would take is still busy at its strobe, that crossing is dropped
whole: it is never broadcast, produces no ROI and sets ``stat_err[1]``. The
ring pointer does not advance for a dropped crossing, so the next crossing
tries the same slot. A dropped crossing still consumes a BCID.

A crossing that is dropped or not is always dropped or kept whole: either
every ROI that its hits form appears, or none does.

5.5 Idle schedule
-----------------

With the engine idle, no stall and no configuration waiting, the first enabled
inner hit of a crossing is in the broadcast register 24 edges after the strobe
edge that closes the crossing, and the ROI of its first pair (if the pair is
found in slot order first in its tile, and no other ROI competes) is on
``roi_data`` with ``roi_valid`` high just after the 11th edge after that. The
ROI latency, counted in edges from the broadcast register to the ROI output
register, is therefore 11 without contention, and the specification's limit
is 13. A testbench measures it at the ports as the number of edges from the
strobe edge to the edge that makes ``roi_valid`` high, minus 24. The limit
applies to an inner hit's first ROI. Its further pairs in the same tile
follow one a cycle in slot order, so an inner hit that pairs with all eight
slots gives its last ROI 18 edges after its broadcast.

The least spacing of strobes at which the block keeps up with the full load
of section 8 is 28 cycles. Strobes may come further apart, for example every
30 cycles with ``clk`` at 30 × 40.08 MHz. Nothing in the block counts the
cycles between strobes: each crossing is written at the third edge after its
closing strobe edge, its outer rows are loaded once it is written and the
previous swap has reached the tiles, and it is swapped in and broadcast once
it is loaded and the crossing before it has been broadcast. So every crossing
follows the schedule above from its own closing strobe edge, and the
sequencers, the load bus and the broadcast register are idle for the extra
cycles. Each crossing gives the same ROIs as with strobes 28 cycles apart, no
ROI is lost, the ROI latency stays 11 edges, and with ``roi_ready`` high the
ROI port idles for the cycles that no ROI fills.

6 Errors
========

Each bit of ``stat_err`` is set within eight edges of the event that causes
it. The flags show the errors of the current orbit. A flag stays set until
the next orbit reset or reset, so run control can read the flags without
resetting the block. In releases 1.0 to 1.2 the flags are sticky and only a
reset clears them.

.. table:: Error flags

   ===========  ===========================================================
   Bit          Set when
   ===========  ===========================================================
   0            A beat is dropped: malformed, not aligned, or wrong tag
   1            A crossing is dropped because its ring slot is busy
   2            Hits are dropped: a ninth outer hit of a bin, or a 25th
                inner hit of a crossing
   3            A configuration beat is dropped because four are waiting
   ===========  ===========================================================

Let C be a strobe edge that applies an orbit reset (section 5.1). The flags
fall at edge C+2, two edges after C, because ``xing_strobe`` and
``orbit_rst`` are registered before use and the flags are formed at the far
side of the block. An event belongs to the orbit of the edge at which it is
judged, as the table below gives for each flag.

.. table:: Edge at which an event is judged

   ===========  ===========================================================
   Bit          Judged at
   ===========  ===========================================================
   0            The edge that accepts the beat, or for a held beat the
                strobe edge that ends its hold
   1            The strobe edge that would open the crossing
   2, 3         The edge at which the beat joins its crossing, which for a
                held beat is the strobe edge that opens it
   ===========  ===========================================================

An event judged at C or earlier belongs to the old orbit. Its flag may rise
before C+2, and is 0 from C+2 on unless an event of the new orbit sets it.
This includes a beat dropped at C itself, such as a beat accepted at the
strobe edge that aligns the block (section 5.2). The crossing that C opens
belongs to the new orbit, so when the ring drops it, ``stat_err[1]`` is set
and stays set after C+2. An event judged after C belongs to the new orbit.
One judged at C+1 or C+2 sets its flag within eight edges like any other
and keeps it after the fall. Orbit resets at consecutive strobe edges each
start an orbit of their own.

After a reset the block is not aligned, and every beat that it accepts
until the aligning orbit reset sets ``stat_err[0]``. That orbit reset clears
the flag at C+2 like any other, so the flags then show only errors of the
aligned block. Since a reset also clears a pending orbit reset, a strobe
after a reset with no new orbit reset neither aligns the block nor clears a
flag.

7 Configuration timing
======================

Configuration beats wait in a four-entry queue. Each entry is tagged with the
crossing that it joined. A beat takes effect from the next crossing on, so
every ROI of its own crossing and of earlier crossings is computed with the
earlier values. Before the first inner hit of a crossing is broadcast, every
queued beat of an earlier crossing is applied, in order of arrival and each
beat's writes in order. A fifth beat that arrives while four wait is dropped
and sets ``stat_err[3]``. The queue empties as beats are applied. A beat's
writes follow the last inner hit of its crossing through the tiles, and the
values that a tile's back part reads are kept for the crossing of each queued
match, so no part of the block waits for a tile to drain. Applying a beat of
n writes costs n + 2 cycles of the sequencer, 3 for a beat without writes,
and one more when its last write is a mask write: 3 cycles for one write
and 12 for ten, as measured at the full load of section 8 (Malabo-ROI
specification, section 3.1, run 037).
Sustained traffic allows one configuration beat of up to ten writes per
eight crossings at that load, with no crossing dropped and no growth of the
ROIs' delay.

8 ROI stream
============

An ROI transfers at an edge where ``roi_valid`` and ``roi_ready`` are both
high. ``roi_valid`` and ``roi_data`` hold while ``roi_ready`` is low.

A crossing's enabled inner hits are broadcast in the order of their index.
Each tile sends the ROIs of one inner hit in slot order, and the ROIs of its
inner hits in broadcast order. ROIs of different tiles are merged by a
round-robin grant, so the order between tiles is free and a checker must
compare per crossing as a set. Each tile's ROIs keep crossing order, but the
order between crossings at the port is free.

With ``roi_ready`` high, the ROI stream sustains one ROI per cycle. The
sustained rate of the block is one crossing per 28 cycles with up to 96 outer
hits, 24 inner hits and 28 ROIs.

9 Stall
=======

The stall register in the top is the OR of the 16 tiles' ``full`` registers.
While it is set, the engine (sequencer, memory read registers, load bus and
broadcast register) and the front part of every tile (input register, outer
slots and swap, compare and match-queue write) hold their state on every
edge. All of them freeze on the same edge, and no broadcast word is lost or
taken twice. The intake keeps accepting beats during a stall, and the merge
keeps sending ROIs. The back part of a tile (match-queue read, multiplies,
windows and ROI FIFO write) advances whenever its ROI FIFO has room for all
that is in flight.

A stall arises when ``roi_ready`` stays low long enough for a tile's ROI FIFO
and match queue to fill, when one tile receives more matches than it can
turn into ROIs at one per cycle, or when a tile's back part is three
crossings behind its front part.

A tile turns one match a cycle into an ROI, so a crossing whose 28 ROIs all
come from one tile needs 28 cycles of that tile's back part. The match queue
of 32 keeps the back part busy, and the rate at one crossing per 28 cycles,
when such crossings follow each other with their matched hits early, late or
spread in the broadcast order. This holds also when one tile alternates,
crossing after crossing, a crossing of 28 ROIs from early hits of one or two
matches each, or from one eight-match hit and 20 single-match hits, with one
whose ROIs all come from its last four hits, which fills its queue
to 23 entries. The queue of 16 that the block had before held too little
work there to cover the unmatched hits ahead of the late burst, and took
33.40 cycles a crossing.

A queued match reads its outer hit from one of four slot banks, which hold
the outer slots of the tile's last four crossings. A tile sets ``full``
while its oldest queued match belongs to the crossing whose bank the next
swap would overwrite, three swaps behind the active one. This happens only
while the tile's back part lags that far, for example while ``roi_ready`` is
low.

.. table:: Depths and thresholds

   =====================  =======  =========================================
   Item                   Value    Derivation
   =====================  =======  =========================================
   Match queue            32       Threshold 30 plus the two entries that
                                   can arrive before the first frozen edge,
                                   a power of two
   ``full`` threshold     30       ``full`` is set at the edge after the
                                   queue holds 30 entries, and while the
                                   oldest entry's bank is the next to be
                                   written
   Slot banks             4        The active crossing and the three
                                   crossings before it
   ROI FIFO per tile      8        Four back stages in flight plus the
                                   grant-to-pop round trip, so one tile alone
                                   can keep the ROI port busy
   Output queue (top)     4        Grant, column and output stages in flight
                                   plus one, so ``roi_ready`` needs no
                                   combinational path
   =====================  =======  =========================================

10 Resets
=========

The design has one clock domain and one reset.

.. table:: Effect of each reset

   ==================  =====================================================
   Event               Effect
   ==================  =====================================================
   First reset edge    Both ready outputs fall. The rest of the block still
                       runs for this edge, so an ROI offered before it can
                       still transfer at the next edge.
   Every edge after a  Every register resets. ``roi_valid`` is low,
   reset edge          ``stat_err`` is 0, the BCID is 0, the block is not
                       aligned, the configuration takes its reset values,
                       the ring, queues and FIFOs are empty. ROIs and
                       crossings in flight are lost.
   First edge that     Ready outputs rise, and the rest of the block is
   samples ``rst_n``   reset for the last time. ``xing_strobe`` and
   high                ``orbit_rst`` sampled at this edge take effect, as
                       at any later edge. A beat offered in the cycle after
                       that edge is accepted and dropped with
                       ``stat_err[0]``, unless that edge applied an orbit
                       reset at a strobe.
   ``orbit_rst``       Only makes an orbit reset pending. The crossing that
                       the next strobe opens has BCID 0 and tag 0, and the
                       block is aligned from then on. Crossings already
                       open or queued keep their BCIDs and complete. From
                       release 1.3 on, the flags of ``stat_err`` fall two
                       edges after that strobe (section 6).
   ==================  =====================================================

``roi_ready`` may be high or low during reset. From the second reset edge on
no ROI is offered. A stall cannot outlast a reset, also one that lasts a
single edge: every clock gate of the design opens while its registers are
reset.

11 Tile ports
=============

The hardened tile ``roi_tile`` owns one bin. Its ports are listed below. The
top drives ``bin_id`` with a constant, the tile's index.

.. table:: Tile ports

   ==================  =====  =====  ==========================================
   Port                Dir    Bits   Function
   ==================  =====  =====  ==========================================
   ``clk``             in     1      Core clock
   ``rst_n``           in     1      Synchronous reset, active low
   ``bin_id``          in     4      The tile's bin, tied at the top
   ``bc_valid``        in     1      Broadcast word valid
   ``bc_kind``         in     2      0 inner hit, 1 swap, 2 configuration write
   ``bc_data``         in     36     Hit, BCID (11:0) or write (23:0)
   ``bc_bin``          in     4      Inner hit's bin
   ``bc_index``        in     5      Inner hit's index in its crossing
   ``stall``           in     1      Freeze the front part
   ``ld_valid``        in     1      Load-bus row valid
   ``ld_bin``          in     4      Bin of the row
   ``ld_count``        in     4      Valid slots of the row, 0 to 8
   ``ld_hits``         in     288    Eight stored hits, slot s in 36s+35:36s
   ``roi_data``        out    256    ROI FIFO head
   ``roi_valid``       out    1      FIFO head holds an ROI (register)
   ``roi_next``        out    1      FIFO holds an ROI behind the head
                                     (register)
   ``roi_pop``         in     1      The top takes the head at the next edge
   ``full``            out    1      Match queue at its threshold (register)
   ``idle``            out    1      The back part's configuration copies
                                     hold the last values written (register)
   ``scan_en``         in     1      Scan shift enable
   ``test_mode``       in     1      Test mode
   ``scan_in``         in     2      Scan chain inputs
   ``scan_out``        out    2      Scan chain outputs
   ==================  =====  =====  ==========================================

A swap word makes the loaded (shadow) slots active and carries the crossing's
BCID. A configuration write carries an address and data as in section 3.3; the
tile keeps the coefficients, half-widths, tolerances and its own bin's mask,
and its back part reads copies of the coefficients and half-widths that
follow the writes as described in section 7.
A load-bus row is taken by the tile whose ``bin_id`` equals ``ld_bin``.

The top pops a tile only while its ``roi_valid`` is ``1``. It may grant the
same tile on consecutive cycles while ``roi_next`` is ``1``, since an ROI then
moves into the head at the pop's edge. Both flags come from registers, so
neither depends on ``roi_pop`` in the same cycle.
