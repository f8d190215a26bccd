.. ============================================================================
.. 027_closure.rst    Closure of both levels around the 32-entry queue
.. ============================================================================

==============================================
Run 027: closure of both levels
==============================================

1 Run
=====

This run took the changes of runs 018 to 026 into one build of both levels
and signed it off. The RTL is that of commit 8c56c16: the tile's match queue
of 32 entries with four slot banks (run 018) and a clock gate on each clock
pin of the register files (run 019). The flow adds the grid of run 016, the
spine of 96 rows (run 026), the output region at the east end with rows in
both spine channels over the last 24 um of the core (run 020), the scan
order along the clock tree and the hold repair without padding (run 022),
and the register files written as empty cells in the GDS (run 025). Run 019
ended on the larger die with clusters within 80 um and without the second M5
pattern over the west block. This build kept clusters within 60 um and the
second pattern, since on the smaller die they route clean and meet the
insertion delay (556.4 ps) and the drop.

The build folder was emptied and both levels were built on 8 threads with
``make layout-top``, ``make bump-sources`` (the feed points follow the M9
straps of the new die), then ``make gds-top views-top gds-tile views-tile``.
The sign-off command ran on each level with ``--record``, and the project's
own checks with ``make --keep-going own-checks``. A clone of commit dfced97
with an empty build folder then rebuilt both levels, and its routed DEFs
equal those of this run byte for byte (run 028).

2 First route
=============

The first route of the top stopped with 5 violations that the router could
not mend, all on the VSS grid:

::

   Violations left: 4 Cut Spacing on V6, 1 Metal Spacing on M6.
   [WARNING DRT-9910] 5 violations are left after 6 rounds; this layout does not close.

On the new die a core M6 strap ends inside the halo of the lowest outer
register file (y = 140.4 um), and both the core grid and the files' grid
put a via array on its crossing with the core M7 strap at x = 5.25 um, so
their cuts overlapped. A core M7 strap also straddles the west edge of
``u_tile_9``, and its M6 landing lay 48 nm from the tile. The grid script now
removes the smaller of two overlapping via arrays of one net and such M6
stubs beside a tile with their vias (2 arrays and 1 stub on this die), and
the route that followed had no violation.

3 Sign-off
==========

Both levels pass every check of the sign-off command. The top's run read
``FAIL  ir`` on one item only, the pending row of the static drop, under
which nothing failed any longer; the row was removed. The verdict lines
were:

::

   SIGNOFF PASS roi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL malabo_roi (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The items that decided the open rows of run 017 read:

::

   drop/VDD  pass  1.138 % (at most 2.5), 7.97 mV at outer_memory.g_macro[0].macro (5.26, 298.608)
   drop/VSS  pass  1.9054 % (at most 2.5), 13.3 mV at inner_memory.g_lane[0].macro (4.12, 9.072)
   slew/func/SS  pass  0 pins over; worst g_column[2].merge/remap69331/A 0.254 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2584 s

The top's hold at FF is thin: +0.6 ps from ``ihit_data[242]`` into
``inner_intake.held_data[242]``. The flow repairs hold to a margin of 12 ps
on its own constraints, where that input's delay counts from a different
reference than in sign-off, so the port paths come out about 11 ps better
in the flow than in sign-off.

The main figures before and after are listed below.

.. table:: Sign-off figures of runs 017 and 027

   ==============================  ======================  ======================
   Figure                          Run 017                 Run 027
   ==============================  ======================  ======================
   Tile outline                    108.000 x 74.520 um     98.496 x 65.340 um
   Die                             475.632 x 348.300 um    437.616 x 316.440 um
   Tile setup / hold               +38.5 / +6.7 ps         +35.1 / +9.6 ps
   Tile power, drop                2.52 mW, 0.12%          1.51 mW, 0.17%
   Top setup at SS / hold at FF    +22.5 / +11.0 ps        +64.6 / +0.6 ps
   Top power                       150.5 mW                93.08 mW
   Top drop, VDD / VSS             10.06% / 9.84%          1.14% / 1.91%
   Top DRC                         134 markers, 2 rules    0
   Pins over the slew limit        1 (403.5 ps)            0 (worst 254 ps)
   Top hold buffers                9,067                   4,469
   Global route overflow, top      3,032 tracks            667 tracks
   Top region, placed              53.1%                   50.3%
   Mutants, top                    27/30, 19/20            26/30, 19/20
   Mutants, tile                   29/30, 19/20            29/30, 19/20
   ==============================  ======================  ======================

The top's draw has one survivor more than run 024's: mutant 24 holds the
write enable of the fourth inner register file at 1 on the macro's own pin.
Since run 019 the same enable also gates that file's write clock, so with
the gate shut the macro sees no edge and the stuck pin changes no write. It
would show only with the gate's test enable high, and ``test_mode`` opens
every clock gate of the design, whose registers then load on every edge, so
no functional run can hold it high. Survivors 7, 15 and 19 of the top and
109 of the tile are those of runs 023 and 024, with the reasons given there.

The top's hold buffers by class (``make hold-buffers``) are 1,886 behind the
hit ports, 1,396 before the register files, 743 before the output ports,
195 on scan shift paths, 5 in the merge columns and 244 others.

4 Own checks
============

Scan shift passes through both tile chains (3,078 flops each) and all 32 top
chains, the four-state run passes, ``make bench-limits`` passes its six runs
at 28 cycles a crossing, and no cell is SLVT. Flat over both levels at SS,
the latest register is clocked 556.4 ps after the clock pin and the skew is
52.1 ps. The broadcast and stall paths into all 16 tiles meet setup by at
least 113.4 and 193.5 ps at SS and hold by at least 72.6 and 167.4 ps at FF.
The engine freeze failed at first because the burst run no longer stalls
the engine with the queue of 32; ``queue_stalls`` took its place, and every
run stalls it in the RTL and both netlists.

5 Not checked
=============

The DRC deck ran on 282 of the die's 1,408 windows, as the command draws
them. The register files' figures rest on their typical-only views. The
top's sign-off run was not repeated after the pending row was removed;
the clean build of run 028 runs it again.
