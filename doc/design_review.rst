.. ============================================================================
.. design_review.rst    Findings of the plan review and their fixes
.. ============================================================================

==================================
Malabo-ROI design review record
==================================

The plan was reviewed by reading, before design work began, by reviewers who
had no part in it and were given only the Malabo-ROI requirements and the
plan, and who reported only faults that they could show with a concrete
failing case.

1 Findings
==========

Every finding led to a fix in the plan, which the Malabo-ROI specification
and the Malabo-ROI interface specification now contain. The findings are
listed below. The last column names the testbench run or the check that must
pass for each fix. Each testbench run named there is in the testbench's run
list, and a numbered run is recorded with the runs. A check that has not run
yet is marked so.

.. table:: Review findings

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-1   Many matches in one tile fill its   high      The stall freezes only the      ``+test=stalls``
          match queue. The stall freezes the            top's engine and the front
          multiplies and the FIFO write, the            part of each tile. The back
          queue's only exit, so ``full``                part advances whenever its
          never clears and the engine stops             FIFO has room.
          for good.
   DR-2   ``roi_ready`` low for about 200     high      A ring slot stays busy until    ``+test=ring``
          cycles. The intake reopens the                its last row is read, and
          ring slot of a crossing that is               slots are taken in order. A
          half broadcast, overwrites its                crossing whose slot is busy is
          inner rows, and the new hits are              dropped whole and flagged.
          broadcast under the old slots and
          BCID.
   DR-3   A beat of the next crossing is      high      Ready is a register output. An  ``+test=early``. Sign-off
          refused combinationally. From                 early beat waits in a holding   timing of the port budgets
          ``*_data`` to ``*_ready`` this                register, and ready falls one   in ``func``, run 017
          leaves 891 - 400 - 400 - 27 = 64              cycle later.                    (setup +22.5 ps at SS,
          ps against about 158 ps of logic.                                             hold +11.0 ps at FF)
   DR-4   An outer beat for bin 0 accepted    medium    The sequencer takes a crossing  ``+test=early``
          in the strobe's cycle is written              only after the intake's writes
          after an idle sequencer has read              and the packer's last flush.
          that row, so the tile gets a stale
          or empty row.
   DR-5   A second beat for a bin is          medium    Beats of one bin fill its       ``+test=errors``
          dropped, so slots beyond six can              slots in order through the
          never fill, and with four slots a             write mask. Hits beyond the
          third of the outer hits vanish                eighth of a bin are dropped
          without a flag.                               and flagged.
   DR-6   With one staging set, a             medium    A four-entry queue tagged by    ``+test=config``
          configuration beat overwrites the             crossing. Each beat applies
          previous one before its crossing              from the next crossing, after
          is processed, and that crossing's             the tiles drain. A fifth
          windows are 2 LSB too wide.                   waiting beat is dropped and
                                                        flagged.
   DR-7   A stall holds the swap word in the  medium    Slot loads and the swap belong  ``+test=stalls``
          tile input register while the                 to the frozen front part.
          slots keep running, so the swap
          repeats on each frozen edge and
          the active slots take the wrong
          crossing's hits.
   DR-8   ``rst_n`` alone in mid-traffic      medium    Both resets clear the BCID.     ``+test=resets``
          restarts the block's crossing                 After ``rst_n`` beats are
          count while the link's tags go on,            dropped and flagged until an
          and every later beat is dropped               orbit reset aligns the block
          for good.                                     and the link.
   DR-9   Three column ROI words, the load    high      One-hot grant. Each column      Routed top, run 017: global
          bus and the broadcast word make               stage ORs its word into the     route none short with 0.5%
          about 1,120 wires at the cut                  word from the west, so one ROI  of the die over 100%,
          between columns 3 and 4, against              word and, with eight slots,     detailed route without
          about 950 tracks on M4 and M6 of a            about 660 wires cross any cut.  violation. Top region
          28 um band.                                                                   utilization by the
                                                                                        floorplan check, run 010
   DR-10  A tile sized from synthesis alone   medium    Outlines are sized from the     The floorplan check at
          leaves out scan and repair, so a              area after scan insertion and   placement, runs 009 and
          tile sized at 58% places near 65%             placement repair, measured at   010. After routing, run
          and routes at 70% or more.                    the first placement.            017: both levels route
                                                                                        without violation
   DR-11  A full crossing of 28 ROIs uses     medium    Throughput is measured at the   ``+test=workload``
          every output cycle, so an output              ROI port, and the FIFO depth    (``cycles_per_crossing``)
          cycle lost while an ROI waits, for            keeps the port busy while an
          example when a stall ends, is                 ROI waits.
          never recovered.
   DR-12  At about 1.5 W/mm2, one feed point  medium    The feed points are the straps  Sign-off ``ir``, run 028:
          at each bump 50 um apart gives                under each 16 um bump pad, and  tile 0.17%, top 1.14% on
          about 2.7% of drop in the top                 the 3% is split into 2.5% for   ``VDD`` and 1.91% on
          alone, over its share.                        the top and 0.5% for the tile.  ``VSS`` (passed; open
                                                        The register files' clocks are  in run 017 at 10.06%)
                                                        gated and the grid is denser
                                                        (runs 016, 019).
   DR-13  The size table calls the locked     low       The size table gives both       Sign-off ``size`` at both
          cell figure the ceiling, while the            figures.                        levels, run 017 (passed)
          size check allows 1.5 times that
          figure.
   =====  ==================================  ========  ==============================  ===========================

The fix of DR-9 was first lost in synthesis, which merged the ORs of the
four column stages into one gate per ROI bit at the output queue's input, so
that in the placement of run 010 several ROI words crossed part of the spine.
Synthesis now keeps each column stage as a module with its own OR. The
Malabo-ROI specification, section 6.3, gives the figures.


2 Review of the eight-slot change
=================================

The change from six to eight outer slots, with its fifth outer macro, wider
load bus and larger tile, was reviewed in the same way, by a reviewer who had
no part in it and was given the requirements, the plan and a description of
the change. The findings are listed below.

.. table:: Findings on the eight-slot change

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-14  One inner hit of bin 5 pairs with   high      The match queue is 32 deep      ``+test=burst``;
          all eight slots every crossing and            with a threshold of 30 and      ``make bench-limits``
          the next also pairs. With a queue             four slot banks (run 018), so   (``burst_tile`` at 28
          of 4 and a threshold of 2 the                 the front keeps broadcasting    cycles, run 028)
          stall freezes every tile, and a               while the busy tile drains.
          crossing takes 31 to 32 cycles
          against 28 (32 to 45 for 28 ROIs
          from one bin).
   DR-15  An inner hit that pairs with all    low       The interface specification     ``+test=edges`` (slot order
          eight slots gives its last ROI 18             limits the first ROI of an      of one hit's ROIs),
          edges after its broadcast, past               inner hit, and states that      ``+test=workload``
          the 13 of the latency limit if                further pairs follow one a      (``roi_latency``)
          that limit is read for every ROI.             cycle.
   DR-16  Two full beats of one bin lose      low       None needed in the design. The  ``+test=errors``
          four hits with 116 places free,               documents state the limit of
          so 128 places for 96 hits is no               eight per bin and no longer
          guarantee for a bin.                          argue from the total.
   =====  ==================================  ========  ==============================  ===========================

The reviewer also checked the five outer macros and their write masks across
macro boundaries, the 297-wire load bus, the 4-bit slot counts, the outline
(1.402 to 1) and the macro stacks against the die height, the 618 tile pins
against the M5 edge and the M7 tracks, about 620 wires at a spine cut against
about 2,300 tracks, and the slot choice against the tile estimate, and showed
no fault in them.

The queue of 16 held the rate in every pattern of the reviewer and of the
burst run (27.12 cycles a crossing over that run's first window). One pattern
was not met: one tile alternating, crossing after crossing, 28 ROIs from
early single-match hits with 28 ROIs from its last four hits, which took
33.40 cycles a crossing. The queue then held less work than the unmatched
hits ahead of the late burst take to broadcast. A queue of 32 entries that
name one of four slot banks instead of carrying the outer values meets it at
28 cycles a crossing (run 018), and the run stays in ``make bench-limits``.


3 Review of the match-queue change
==================================

The change to a match queue of 16, with the larger tile and die, a register
stage in front of the broadcast register and one on the load path, the reset
of the ROI output and error flags from the registered reset, and the BCID
that wraps after 3563 was reviewed in the same way. The findings are listed
below.

.. table:: Findings on the match-queue change

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-17  A one-cycle reset while a           medium    None needed in the design. The  ``+test=resets``
          configuration write sits in the               valid bits of the new stage,    (one-edge reset under a
          new stage: if the broadcast                   the broadcast register and the  full stall)
          register's valid bit had no reset,            column copies have synchronous
          the write would reach a tile                  resets, and the engine's clock
          after the tile left reset.                    gate opens in reset.
   DR-18  An ROI offered before the first     medium    None in the design. The         ``+test=resets``
          reset edge transfers at the next              interface specification,
          edge, while both ready outputs                section 10, states that it can
          are already low.                              still transfer at that edge. A
                                                        pin reset into the east end
                                                        missed setup by 102.9 ps
                                                        (run 014).
   DR-19  An orbit reset at a strobe edge     medium    None in the design. An early    ``+test=edges``
          while BCID 1000 is open: the                  beat of BCID 0 is held when
          link's early beat of BCID 0                   the open BCID is 3563 or an
          arrives before it and is dropped              orbit reset is pending, as the
          and flagged. A beat held for BCID             interface specification,
          1001 must not join BCID 0.                    section 5.2, states. A held
                                                        beat whose tag no longer
                                                        matches at the strobe is
                                                        dropped and flagged.
   DR-20  If the load stage ran on the free   medium    None needed. The load stage is  ``+test=stalls``; the
          clock, a stall in the load phase              on the engine's gated clock,    ``engine_frozen``
          would lose one row and repeat                 and an assertion now checks     assertion; on netlists,
          another.                                      that it holds on every stalled  ``make freeze``
                                                        edge.
   DR-21  Each tile chain grows from about    low       The specification gives the     Scan shift simulation
          1,700 to about 3,400 flops, and               chains of 4,178 tile flops      (``make scan-shift``)
          the plan's figure no longer                   (section 2.4).
          holds.
   =====  ==================================  ========  ==============================  ===========================

The reviewer also found the queue's headroom exact (14 entries, two more
written before the first frozen edge, 16 in all), the 281-bit entry, the
loads and swaps in their old order at the tiles, the latency of 11 edges and
the outline arithmetic sound. A configuration change now costs about 16
cycles against the 16 spare cycles of eight crossings, so one beat per eight
crossings has no cycle to spare.


4 Cases from a second review of the plan
========================================

A second review of the plan, by reading, gave six cases. Each was turned
into a directed test and run on the design. The results are listed below.

.. table:: Cases of the second review

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix or finding                  Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-22  ``rst_n`` alone ends while the      high      Already handled. After a reset  ``+test=resets`` (resets
          link's tag matches the block's                the block is not aligned, and   at every tag of the link,
          BCID after reset, so hits would               every beat, configuration       on its tag and one ahead)
          be taken with wrong BCIDs and no              included, is dropped and
          flag.                                         flagged until a strobe applies
                                                        an orbit reset.
   DR-23  The merge cannot pop one tile       high      Already handled. A tile's       ``+test=burst`` (one tile
          every cycle: a registered grant               ``roi_valid`` counts the pop    gives all 28 ROIs of 12
          sees ``roi_valid`` of an ROI                  in flight, so the same tile is  crossings, no idle port
          already popped.                               granted on consecutive cycles   cycle), ``+test=stalls``
                                                        without a duplicate.
   DR-24  The early beat of BCID 0 after      medium    Fixed. The BCID wraps after     ``+test=edges`` (early beat
          BCID 3563 (tag 11) is dropped                 3563, so tag 0 is the next      of BCID 0 without, before
          unless an orbit reset came                    tag there, and an orbit reset   and at an orbit reset)
          first; an orbit reset with the                sampled at a strobe edge
          strobe has two readings.                      applies to that strobe.
   DR-25  A configuration write overtakes     medium    Already handled. The sequencer  ``+test=config`` (a
          the last inner hit of a sparse                trusts the idle flags only      coefficient beat behind a
          crossing, whose ROI then uses                 after four quiet cycles behind  sparse crossing's last pair)
          the new coefficient.                          the broadcast register, and a
                                                        tile's idle covers its input
                                                        register to its FIFO write.
   DR-26  A one-cycle ``rst_n`` during a      medium    Already handled. Every clock    ``+test=resets`` (one-edge
          stall misses the gated                        gate of the design opens while  reset under a full stall
          registers, so old state                       its registers are reset.        with every flag set, and
          survives the reset.                                                           one two crossings after
                                                                                        alignment)
   DR-27  Legal clustered crossings need      high      Fixed with DR-14: a queue of    ``+test=burst`` (two
          more match-queue entries than                 32 with four slot banks, which  eight-slot hits, twelve
          the design has, so crossings                  also meets the alternating      single and ten unpaired a
          take about 31 cycles and the                  pattern of ``burst_tile``       crossing, 28 cycles)
          ring drops whole crossings.                   (run 018).
   =====  ==================================  ========  ==============================  ===========================


5 Budgets found sound
=====================

The reviewers also recomputed the memory depths, the field widths, the
crossing schedule, the latency budget, the broadcast and stall paths, the tile
pins against the M5 tracks, the M7 capacity over tile rows 2 and 3, and the
clock insertion delay with LVT buffers, and showed no fault in them. The
derived figures are given in the Malabo-ROI specification.

These budgets were recomputed for six outer slots. The design now has eight,
which stays within the four to eight slots that the plan allowed and the
fifth outer macro that it foresaw, and was reviewed as section 2 records. The figures that it moves (the outer memory, the load bus, the wires at
a cut of the spine and the tile pins) are derived again in the Malabo-ROI
specification, sections 5 and 6.


6 Review of the slot-bank queue change
======================================

The change to a match queue of 32 entries of 47 bits, in which each entry
names one of four slot banks that keep the outer values of its crossing
until the crossing's last entry has left, was reviewed in the same way on
commits 164912f to e0d4527. Its hazards were worked through the RTL case by
case, five directed runs were written from the specifications, the tile was
synthesized, and both levels were placed. The findings are listed below.

.. table:: Findings on the slot-bank queue change

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-28  At 164912f the tile keeps the       medium    Fixed in 405d4ae. The tile is   ``make layout-check-tile``
          outline of 108.000 x 74.520 um, in            sized again at 58% to 96.336 x  (13 of 13 items pass at
          which its 6,156 flops and 16,177              66.960 um and places at 57.7%.  51c72ae)
          cells place at 46.1% (3,531 um2 of
          cells and taps) against 58% within
          2 points, so the floorplan check
          of continuous integration fails.
   DR-29  The smaller tile shrinks the die    medium    Fixed in dfade86: a spine of    ``make layout-check-top``
          that was fixed at RTL freeze from             96 rows brings the top region   (21 of 22 items pass at
          475.632 x 348.300 um to 429.0 x               to 51.7% at placement (run      51c72ae; 22 of 22 at
          318.1 um (aspect 1.35), while the             026), and the outline is fixed  50.3% in run 027)
          west block and the spine keep                 anew at 437.616 x 316.440 um.
          their cells, so the top region
          places at 58.9% against 52% within
          2 points and the top's floorplan
          check fails.
   DR-30  At 51c72ae the documents still      low       Fixed in e0d4527, which gives   ``make bench-limits``
          describe the queue of 16. The                 the queue, its banks, the       (``burst_tile`` and
          interface specification, section              flops, the tile and the die     ``queue_rate`` at 28
          9, states that one tile's                     that follows.                   cycles)
          alternation of bursts takes about
          33 cycles a crossing and fills the
          ring, which the new queue holds at
          28, and the specification gives 16
          entries with a threshold of 14,
          entries that carry the outer
          values, 8,356 tile flops and
          chains of 4,178.
   DR-31  No run of the sign-off list fills   medium    Fixed in acbd1ee. The edges     ``+test=edges`` and
          a tile's queue to its threshold of            run fills one tile's queue to   ``+test=ring`` (run 024)
          30 (23 entries at most, in                    32 behind a port stall 32
          ``resets``). A copy with the                  times, with its head at each
          threshold at the depth of 32,                 entry, and the ring run holds
          which overwrites queued entries,              every tile at 28 entries, two
          passes all twelve runs, so the                below the threshold, while the
          sign-off command's coverage and               ring fills. The copy with the
          mutants do not reach the                      threshold at 32 fails
          threshold.                                    ``edges``, and one at 28 fails
                                                        ``ring``.
   DR-32  Run 018 lists as untested a bank    low       No change to the design. A      Proof in run 024, section
          stall while the next swap word                load phase of 16 rows lies      4; no run can show it
          waits in a tile's input register,             between two swap words, so
          the only case in which the top's              they reach a tile at least 18
          mutant 109 (bank 0 written under              edges apart, and the condition
          the stall) would change an ROI.               freezes the front part three
          The specification, section 4.3,               edges after the swap that
          bounds two swap words only to                 raises it. The case cannot
          three edges apart, which leaves               arise in the block, and
          the case open.                                section 4.3 now says so.
   =====  ==================================  ========  ==============================  ===========================

The new runs hold one tile's backlog across crossings. The sign-off command
takes twelve runs at most and its list is full, so they run in
``make bench-limits``. In Verilator they take 2.0 s together, against 6.7 s
for the twelve runs of sign-off. The waits for a bank, the queue's depth
and the swap spacing given here were counted by a probe in a copy of the
RTL, which was not kept. The results of the runs on the queue of 16 and on
the slot-bank queue are listed below.

.. table:: Runs of the slot-bank review

   ================  ========================================  ================  ==================
   Run               Content                                   Queue of 16       Slot-bank queue
   ================  ========================================  ================  ==================
   ``queue_banks``   Backlogs of one tile across two to seven  pass              pass, 8 waits for
                     crossings, waits for a bank behind                          a bank
                     crossings without inner hits, an orbit
                     reset with three crossings queued
   ``queue_resets``  ``rst_n`` of one and three edges with a   pass              pass, all 5 resets
                     backlog queued, once with the back part                     in a wait for a
                     held by a full ROI FIFO, then a new                         bank
                     backlog
   ``queue_config``  Configuration beats behind a backlog,     pass              pass
                     during a wait for a bank, in a crossing
                     without inner hits and in two crossings
                     in a row
   ``queue_stalls``  ``roi_ready`` low so that the queue's     pass              pass, 32 entries
                     threshold falls at every edge around a                      in three tiles
                     swap, and port stalls during waits for a
                     bank
   ``queue_rate``    One tile alternating 28 ROIs from 24      fail, 31.80 and   pass, 28 and 28
                     entries, or from its eight-match hit and  31.55 cycles      cycles
                     20 single ones, with 28 from its last
                     four hits
   ================  ========================================  ================  ==================

Each new run was also seen to fail on a deliberately broken copy of the RTL
of 164912f, which was not kept. Without the bank term of ``full``,
``queue_banks``, ``queue_resets``, ``queue_config`` and ``queue_stalls``
form ROIs from another crossing's outer values, and so do the sign-off runs
``stalls`` and ``ring``. The same four fail when that term is raised only
once the swap stands in the tile's input register. All five fail when the
BCID is taken from the active bank. ``queue_config`` fails with an idle flag
that covers only the input register, ``queue_resets`` fails with ROIs of a
cleared backlog when the back part's clock gate stays closed in reset, and
``queue_stalls`` gives ROIs twice and out of order with the threshold at
the depth of 32. An idle flag without the queue's count could not be told
from the design by any run, because the operand's valid bit follows the
count one edge later and holds while the back part waits.

The following were worked through and showed no fault. Entries leave in
crossing order, so only the queue's head can name the bank that the next
swap writes, and that condition can rise only at a swap. The front is
frozen three edges later, while swaps reach a tile at least 18 edges apart
in every run, because a load phase of 16 rows lies between two swaps. A
swap waits two cycles after the previous swap and after the last
configuration write, but it can follow the last hit of its crossing on the
next cycle, so a stall from the queue's depth can hold it in a tile's input
register. It then acts on the first edge after the stall, and the bank
condition that the stall's release found false stays false, because the
queue's head can only move on while the front is frozen (53 stalled edges
in ``queue_stalls``).
The threshold of 30 and the two entries written before the first frozen
edge fill the 32 entries exactly, as ``queue_stalls`` shows. The banks turn
at each swap and not by BCID, so an orbit reset or a dropped crossing moves
no bank, and each ROI takes its BCID from its entry's bank. A reset clears
both pointers and the active bank, and every gate opens in reset. The idle
flag covers the whole queue, so a configuration beat waits for every older
entry.

An entry holds 8 + 16 + 12 + 2 + 2 + 5 + 2 = 47 bits, so the 32 entries
take 1,504 flops. The four banks of 8 x 30 + 12 bits take 1,008, of which
synthesis drops the 96 that hold φ bits 15 to 13, since no delta reads
them. With 176 flops of φ and time for the compare, the bank pointer and
one more bit in each queue pointer, the new parts take 2,596 flops where
the 16 entries of 281 bits and the active slots took 4,796. This gives the
6,156 flops of synthesis against 8,356, in 16,177 cells and 2,952.3 um2
against 18,945 cells and 3,692.4 um2. The synthesis estimate puts the dequeue path
from the read pointer to the Δz operand at +16.2 ps, against +1.3 ps to the
outer flags operand in the queue of 16. The ROI latency stays 11 edges, and
the twelve runs of sign-off give the figures of run 017.

Coverage, mutants and gate-level simulation in the sign-off command, the
top's layout beyond placement and the timing of both levels together were
not run on this change. The RTL did not change after 164912f.

DR-31 was closed and DR-32 added after the review, with the mutant runs of
run 024. The two new segments were seen to fail on copies of the RTL with
the threshold at 32 and at 28.


7 Review of the release 1.3 plan
================================

The plan of release 1.3, a new base of both levels with spare cells and the
z-range flag in its sources, and a metal-only change on it that clears the
error flags at each orbit reset, was reviewed by reading before any of it
was built. The review gave five faults, each fixed in the plan before work
began. The findings are listed below.

.. table:: Findings on the release 1.3 plan

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-33  Spare scan flip-flops left off the  medium    The spare stage runs before     Floorplan check (chain and
          chains: the floorplan check                   scan stitching, and each spare  scan enable counts, on the
          counts every scan flop on a chain             flip-flop is a scan flop with   tile in CI and on both
          and every scan enable from the                its scan enable on              routed levels in ``make
          port, so both counts would fail.              ``scan_en`` and its clock on    signoff``); scan shift
                                                        the tree. The stitcher puts it  simulation through every
                                                        on a chain like any other, and  chain (``make
                                                        only its D is tied.             scan-shift``)
   DR-34  A flag cannot fall at the strobe    medium    The interface specification,    ``+test=orbit_flags`` on
          edge C that applies the orbit                 section 6, states the fall at   the patched copy, whose
          reset: ``xing_strobe`` and                    C+2, two edges after C, and     testbench checks the fall
          ``orbit_rst`` are registered in               the patched testbench checks    at exactly C+2
          the west block, and the flags sit             it at that edge.
          at the east edge.
   DR-35  One clearing edge cannot place      medium    An event belongs to the orbit   ``+test=orbit_flags``
          every event at C in the right                 of the edge at which it is      (events of each class at
          orbit: a beat judged at C belongs             judged. The change clears what  C, at C+1 and C+2, and a
          to the old orbit, the crossing                was judged at C or before and   crossing dropped at C)
          dropped at C to the new one.                  keeps the crossing that C
                                                        opens in ``stat_err[1]``
                                                        (interface specification,
                                                        section 6).
   DR-36  The router moves nets beyond the    high      The metal-only stage holds      The stage's compare of the
          changed ones, neighbours and                  every other net as special      base and changed DEF
          clock trunks among them, unless               wiring, routes only the nets    (``make metal-report``);
          the others are held, and nothing              whose pins changed and splices  sign-off of the changed top
          checked it.                                   their wiring back. Its compare  with ``base_layers``, the
                                                        fails on any other net's        power layers and a goal of
                                                        changed wire and on any change  nets rerouted
                                                        of M8, V8 or M9.
   DR-37  The top's spare figures cannot be   low       The floorplan check judges the  ``make check-floorplan``
          judged in CI, where the top is                tile's placed DEF in CI, and    in CI; ``make signoff``
          not placed.                                   the routed DEF of both levels
                                                        in ``make signoff``.
   =====  ==================================  ========  ==============================  ===========================


8 Review of the release 1.4 plan
================================

The plan of release 1.4, a new base of both levels with the orbit flags of
release 1.3 in its sources and its power recovered at the same clock, was
reviewed by reading before any of it was built. The review gave four
faults, each fixed in the plan before work began, and the review of release
1.3's record gave two more. All six are listed below.

.. table:: Findings on the release 1.4 plan and on release 1.3's record

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-38  The locked testbench and stimulus   high      The lock holds release 1.3's    Sign-off's ``lock`` check;
          were those of the base before the             patched testbench and all 20    the first commit of release
          fold: the bench judged sticky                 stimulus files, ``zedge`` and   1.4 compared each locked
          flags, and the ``zedge`` and                  ``orbit_flags`` included, each  file once with the copy that
          ``orbit_flags`` stimulus was not              byte for byte as the patched    ``make eco-source`` writes
          locked, so the folded RTL would               copy of build commit 9c27e7c    from 9c27e7c: all equal
          fail the bench.                               writes them.
   DR-39  The tile's power goal lay under     medium    The goal is 1.59 mW, release    The goal on ``power_mw`` in
          release 1.3's own figure of                   1.3's figure rounded up, since  the tile's sign-off
          1.5854 mW, with no change planned             the tile's RTL does not change  configuration
          in the tile, so an unchanged tile             in this release.
          would miss it.
   DR-40  A dead-code finding was false: the  medium    The branch stays. It is the     Every bench run (each
          ``else`` branch of                            only path of a swap or          crossing ends in a swap
          ``broadcast_select`` sends the                configuration word to the       word) and ``config``
          payload of swap and configuration             tiles.                          (configuration words);
          words, and its removal would stop                                             sign-off's coverage of both
          every tile's swap and                                                         arms of the branch
          configuration.
   DR-41  A gain judged on a placed level,    medium    Each gain is measured by        ``make power-breakdown`` on
          with estimated wires and without              sign-off's power method on the  the sign-off runs of release
          the workload's activity, cannot be            routed level with the           1.3 (run 033) and 1.4 (run
          compared with sign-off's                      workload's activity, and        034), whose parts must add
          breakdown: the clock tree and                 booked against the breakdown    up to sign-off's figures
          the register files' pin toggles               of run 033 by group.            within 0.5%
          exist only after the tree and
          in the gate-level run.
   DR-42  The sign-off record held the        medium    The record holds the figures    Sign-off's ``record`` check
          changed top's figures from its                of the release build, written   in the release build of
          route on M2 to M7, whose                      by sign-off in the clean clone  release 1.4
          sign-off failed, not those of the             of the build commit.
          release build.
   DR-43  The top region's utilization        low       ``make signoff`` runs the       ``make signoff``
          target of 52% was judged by no                floorplan check on the placed
          target of ``make signoff`` or                 DEF of both levels as well as
          ``make ci``: the routed check                 on the routed ones.
          prints it without judging.
   =====  ==================================  ========  ==============================  ===========================


9 Finding on release 1.4's first build
======================================

The first clean build of release 1.4 (run 034) passed sign-off at both
levels but failed two items of the views check. The finding is listed
below, with the build that covers it.

.. table:: Finding on run 034

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-44  The top's Liberty views gave        medium    Each input pin takes the load   ``make views-check`` in run
          ``ihit_data[249]`` 5.06 and 5.07              at which the driver's delay     035: 59 of 59 on each level,
          ps more setup slack at SS than                plus the view's own setup,      the top's Liberty views
          the routed database, over the                 hold or clock-path table at     within 2.12 ps of the
          check's 5 ps: the pin's load                  the driver's slew equals the    routed slack
          matched the port driver's delay               same sum on the routed net,
          alone and gave it a slew of 35.3              each mode with its own tables
          ps where the routed net has                   (``flow/view_drive.tcl``,
          64.8 ps.                                      ``flow/view_pin_load.tcl``).
   =====  ==================================  ========  ==============================  ===========================


10 Review of the release 1.5 plan
=================================

The plan of the 831 ps grade was reviewed before any change, and four faults
were found in it. Each is listed below with its fix and the check or run
that covers it, together with the two findings on release 1.4 (DR-49 and
DR-50).

.. table:: Findings on the release 1.5 plan

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-45  A fix that adds a stage moves the   high      No stage is added. Logic depth  The locked testbench's
          idle latency or a beat's                      is restructured inside its      runs in sign-off, the
          acceptance edge, which the                    cycle or moved between          own bench runs and ``make
          locked testbench fixes at 11                  existing stages, and the grant  release-compare`` against
          edges and at each beat's edge,                loop is opened at the tile's    release 1.4 (run 036)
          so an allowance for edges that                port with the same request
          move could never pass.                        function (specification,
                                                        section 2.2).
   DR-46  A case of 30 cycles a crossing      medium    The ``spaced30`` case carries   ``make bench-limits``,
          that carries the workload's rate              the latency mark and no rate    which fails on a rate
          window reads 29.9 cycles a                    mark, and the own bench check   figure from that run
          crossing and fails the locked                 fails if it prints a rate.      (run 036)
          limit of 28.
   DR-47  The tile's budgets typed in ps in   high      Every tile budget and the       ``make flat-timing``,
          one constraints file would time               period are variables of each    which checks in ``func``
          ``func30`` at the budgets of 891              mode in the tile's sign-off     and ``func30`` that every
          ps, which leaves the grant loop               configuration, read by the      tile budget covers the
          from ``roi_pop`` to ``roi_valid``             shared constraints, and the     top's flat part of its
          84 ps where the tile's note                   budgets of ``func30`` are       path (run 036)
          needs about 130 ps, with no                   derived from the top's flat
          check to catch it.                            paths (specification, section
                                                        9.2).
   DR-48  A power target at 30 cycles         low       The target at 30 cycles a       The power runs of the
          scaled per cycle (90.2 mW) is not             crossing stays 84.2 mW, since   ``spaced30`` case at 831 ps
          the same energy a crossing, since             the crossing rate and the work  (run 036)
          the crossing rate does not                    of a crossing do not change.
          change, and could never bind.
   DR-49  Hold at FF was given away: +1.1     medium    The top's repair on the         Sign-off's ``goals`` check,
          ps on an inner register file's                extracted wires keeps 11 ps,    ``hold_slack_ns`` at least
          read address in release 1.4,                  the 6 ps by which sign-off      5 ps on each level (run
          against +5.7 ps in release 1.3.               reads hold harder plus 5 ps.    036)
   DR-50  The tree stage put the west         medium    Cause found: the estimate       Not covered. Three trial
          edge's leaves 16 to 28 ps                     ignores the clock wire model    builds with the extracted
          earlier than sign-off, and the                and prices trunks by the        values in the estimate
          late-leaf step mends the result               layers' own values, and the     (run 036, section 3) put
          after routing with a repeat of                router leads the west block's   the estimate within 6 ps
          the detailed-route call.                      north-south trunks round the    of the routed tree but
                                                        register files' M7 straps       moved the tree and the
                                                        (1.12 times the length, 1.20    intake, and missed the
                                                        times the capacitance). The     port skew, flat skew or
                                                        detailed-route call is one      tile budgets. The
                                                        procedure of three stages.      late-leaf step stays.
   =====  ==================================  ========  ==============================  ===========================

11 Findings on release 1.5
==========================

Release 1.5 was found to drop whole crossings when configuration beats come
at the rate that the interface specification allows, and its CI did not
judge coverage. The findings are listed below with their fixes and the runs
that cover them.

.. table:: Findings on release 1.5

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-51  A beat waited until every tile's    high      The writes follow the last      ``config_late`` and
          back part had drained. With one               inner hit of their crossing,    ``config_full`` in ``make
          tile's 28 ROIs from its last four             and the back part reads copies  bench-limits``, which
          hits, a one-write beat every                  of the coefficients and         release 1.5 fails (a
          eighth crossing cost 48 to 56                 half-widths that each take the  dropped crossing, ROI
          cycles and the ring dropped                   written values once no earlier  latency 29) and the
          crossings. Ten-write beats at                 match is left before their      repaired RTL passes (run
          the full random load cost about               stage (specification, section   037)
          25 cycles each, so the schedule               3.1). A beat waits only when
          slipped until a crossing was                  it starts a new generation
          dropped.                                      before every tile has taken
                                                        the last.
   DR-52  A match that enters the multiply    high      Every match in stages 3 and 4   ``config_guard`` in ``make
          at the edge of a generation's                 at a write, and every match     bench-limits``, which fails
          first write, or a generation                  that leaves the queue before    on the first form of the
          that starts before the tiles'                 the mark, is marked older, and  copies and passes on the
          idle flags show the last write,               the half-widths wait for the    repaired RTL (run 037)
          would give queued matches the                 marks to pass stage 5. A run
          newer half-widths.                            of beats waits for the AND of
                                                        the idle flags, which is
                                                        current because the run needs
                                                        the next crossing loaded, 16
                                                        rows after the swap, and the
                                                        tile asserts it.
   DR-53  CI ran the testbench and mutants    medium    The bench step of CI runs       ``make ci`` (run 037)
          but not coverage, so no landing               coverage at both levels with
          since the RTL freeze had its                  the testbench and mutants.
          coverage judged in CI.
   =====  ==================================  ========  ==============================  ===========================

The builds of release 1.6 missed three goals before the release build. The
findings are listed below.

.. table:: Findings on the builds of release 1.6

   =====  ==================================  ========  ==============================  ===========================
   ID     Failing case                        Severity  Fix                             Covered by
   =====  ==================================  ========  ==============================  ===========================
   DR-54  The tile's power on its workload    medium    The tile's tree aims its        Sign-off's ``goals`` check
          was 1.757 mW, over the goal of                leaves at a slew of 45 ps at    on the tile, 1.646 mW (run
          1.70 mW. The tree builder had                 SS, and a buffer after the      037)
          balanced the ungated part of                  root holds the mean register
          the tile's tree with 83                       arrival at 208 ps, where the
          buffers.                                      top's tree and the tile's
                                                        budgets expect it
                                                        (specification, section 2.1).
   DR-55  The top placed 576 spare cells,     low       The top starts from 32 groups   The floorplan check on the
          1.87% of its standard cells,                  and places 41, 1.46% of the     placed top in ``make
          over the target of 1.5 +- 0.3%.               standard cells                  signoff`` (run 037)
                                                        (specification, section 6.7).
   DR-56  Hold on the hit ports was +3.2 ps   medium    The ECO stage finds the         Sign-off's ``goals`` check
          at SS in sign-off, under the                  reference registers again       on the top, +7.1 ps (run
          goal of 5 ps, where the flow's                after the late-leaf step and    037)
          repair had kept 11 ps. The                    on the wires of the second
          late-leaf step had lowered the                hold round (specification,
          mean clock arrival by 13 ps                   section 2.1).
          after the port budgets'
          reference registers were
          chosen.
   =====  ==================================  ========  ==============================  ===========================
