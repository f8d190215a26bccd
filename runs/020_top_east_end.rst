.. ============================================================================
.. 020_top_east_end.rst    Congestion at the east end of the spine
.. ============================================================================

==================================================
Run 020: congestion at the east end of the spine
==================================================

1 Run
=====

Sign-off of the top of run 017 found one pin over the slew limit of 320 ps
at SS, on a net that the router took round the east end of the spine. That
end had been the tightest spot of every top route since run 012. This run
found why the east end was crowded and changed the floorplan there.

The top of the design at 7b7e5b1 (RTL frozen at bfb557c) was first routed
as it stood by ``make route-top gds-top`` on 8 threads. It gives the figures
of run 017 again (3,032 tracks of overflow, +0.7 ps of setup and +12.3 ps of
hold after the ECO stage, 403.5 ps at ``hold102028/A`` in sign-off), and it
is the reference of this run. The variants of section 4 were placed from the
same netlists and tile views in scratch folders on 4 threads, each through
global route, and each with the placement seeds 1, 2 and 3. Three of them
were also routed to the end. The kept top was built by ``make route-top
gds-top`` on 4 threads (the committed settings name 8). A placement of the
24 um plan of section 4 came out the same on 8 threads, and the later
stages were not run on 8.

Slew margins come from OpenROAD's timer on the sign-off command's own
database and SPEF of the slow corner, with the functional constraints. On
the reference they give the same worst pin and figure as sign-off.

2 Cause
=======

The failing net runs from a spare entry of the ROI output queue,
``roi_output.spare[1][18]``, through the buffer that the ECO stage gave its
driver, to the scan input of the next spare entry and, through a hold
buffer, to the select of the output register at x = 462 um. The router took
it down the east channel on M7, west along the channel between tile rows 1
and 2 on M6, up the channel between tile columns 2 and 3 and east again
along the spine, 392 um of wire against 62 um of bounding box. The lines
below are from the sign-off log of the reference.

::

   OPEN  electrical   7 of 13 items passed, 340 s
           fail slew/func/SS: 1 pins over; worst hold102028/A 0.4035 ns (at most 0.32)

The output region held the output register with two levels of the gates
before its D pins. Synthesis makes each bit's select one AO221, one OAI22
and one inverter that read the three spare entries directly, so those two
levels took the whole select into the region, and each of the 768 outputs
of the spare entries crossed the region's west edge at x = 460 um. The
spare entries, left to the placer, lay between x = 406 and 446 um. With the
256 inputs of the queue, which feed both the spare entries and the select,
1,390 nets of the placed top had pins on both sides of that edge, 1,045 of
them at a spare entry. The spine and its channels are 37.26 um high there,
about 1,500 horizontal tracks at the adjusted capacity, and east of
x = 361 um the only other ways east are the 5.4 um channels between tile
rows. Of the 3,032 tracks of overflow of the global route, 1,863 lay at the
east end and 1,613 of those between x = 455 and 460 um. Another 655 lay at
the west edge of the load-bus region of column 3 (x = 388 um), with half of
the column's merge registers west of that region, at x = 369 to 388 um.

3 Fix
=====

Two changes were kept, both in the floorplan.

* The output region holds only the 262 registers of the output register,
  its valid copies and the error flags. The select is left to the placer,
  which puts it beside the spare entries, so only the register's D inputs
  and enables cross into the region. The setting of the region's levels
  and the procedure that collected them are removed.
* Over the last 36 um of the core (x = 438.5 to 474.6 um) the spine's rows
  also fill both spine channels, up to 1.08 um from the tiles, so the rows
  of the east end span y = 156.6 to 191.7 um. This adds 506 um2 of rows and
  takes the top region from 53.1% to 51.2% at placement. The output region
  spans the full height of these rows, 4.6 um wide.

The ROI pins stay spread over the 37.26 um of the spine and its channels on
M4, three tracks apart. Spread over the 35.1 um of the rows alone, they gave
the same east end, with 0 or 1 track of overflow there (section 4).

4 Variants
==========

The variants are listed below with the global route of the placements of
seeds 1, 2 and 3 in that order. The overflow is in tracks over the adjusted
capacity. The east end is the spine and its channels east of x = 420 um.
The slack is the worst setup slack after the global route's repair, and the
last column is the tree builder's latest register before routing.

.. table:: Variants at global route, three placements each

   ==============================  ===================  =============  ===================  ================  =============
   Output region and east rows     Overflow             Tightest (%)   East end             WNS after         Latest clock
                                                                                            repair (ps)       (ps)
   ==============================  ===================  =============  ===================  ================  =============
   Two levels of select, none      3,032 2,709 2,778    134 132 134    1,863 1,829 1,929    -35.6 0.0 0.0     566 572 571
   (reference)
   Whole queue, none               3% of the die        368            31,353               -235.6            not read
                                   above 100%
   Whole queue, 52 um              7,741 at placement   144 at         not routed           not routed        not read
                                                        placement
   One level, none                 420 1,558 372        116 115 114    394 354 265          -11.3 -32.6       574 575 612
                                                                                            -32.9
   One level, 52 um                706 1,954 771        109 111 112    136 74 132           -53.2 -51.0 0.0   600 608 589
   Registers alone, none           1,662 1,439 1,909    133 109 113    18 12 4              -52.5 0.0 0.0     611 642 608
   Registers alone, 24 um          906 2,010 931        109 110 108    0 0 0                0.0 0.0 0.0       594 592 575
   Registers alone, 36 um (kept)   1,015 1,031 1,233    109 109 110    0 0 2                -47.6 0.0 0.0     572 575 566
   Registers alone, 52 um          1,508 638 1,110      129 125 110    0 0 0                0.0 0.0 0.0       611 594 577
   Same, pins on the rows alone,   425 2,164 1,787      107 110 112    0 0 1                0.0 -8.5 -103.2   599 566 579
   24 um
   Same, 36 um                     884 459 1,257        109 108 108    0 0 0                0.0 -72.3 0.0     588 580 596
   Same, 52 um                     1,293                111            1                    -35.4             525
   ==============================  ===================  =============  ===================  ================  =============

With the whole queue in the region, the region reached under the ROI pins
of tile column 3 (x = 423 to 467 um) and kept the column's merge stage out,
so that the 1,024 wires of the column's ROI pins ran west out of it. With
one level, the AO221 of each bit stayed in the region and the outputs of
the OAI22 and the inverter crossed its edge instead, 768 wires in place of
1,024. With the registers alone, the east end held at most 18 tracks of
overflow in any placement, and at most 2 once rows filled its channels.
The tightest spots of those variants lie in the west block and at the east
edges of the load-bus regions of columns 0 to 2 (x = 60, 178 and 292 um),
whose overflow rose from 70 to 220 tracks on the reference to 400 to
1,370. The load-bus nets into those regions carry most of it. The last
column moves by up to 38 ps from one placement to the next, so it is a weak
sample of the tree that a variant gets.

Three variants of seed 1 were routed to the end, and the project's flat
check read the clock of both levels at SS. Their figures are listed below.

.. table:: Routed variants

   ==========================  ============  ============  ============  ==============
   Variant                     Top region    Insertion     Skew (ps)     After the ECO,
                                             (ps)                        setup / hold
   ==========================  ============  ============  ============  ==============
   Registers alone, 24 um      51.6%         611.3         91.8          +9.9 / +12.0
   Registers alone, 36 um      51.2%         574.7         77.3          +16.1 / +13.3
   (kept)
   Pins on the rows, 52 um     50.4%         547.3         69.8          +10.0 / +12.0
   ==========================  ============  ============  ============  ==============

The top of 24 um misses the insertion limit of 595 ps. The whole top tree
came out about 25 ps later on it than on the reference, the tiles' clock
pins too, so the miss is the tree's and not the east end's. The 36 um plan
was kept over the 52 um one, whose top region lies 1.6 points under its 52%
and 0.4 points from the check's band. The 24 um top went through the
sign-off command's electrical, slack, clocks, routing, placement, grid and
macros checks, which all passed but for the pending row of the slew miss.
Its worst slew at SS was 240.5 ps, and sign-off read +25.3 ps of setup and
+11.9 ps of hold.

5 Results
=========

5.1 Slew
--------

The twenty worst slew margins at SS on the reference are listed below, with
the place of each pin's cell. Thirteen pins are above 250 ps, and twelve of
the twenty lie at the east end (x over 440 um).

.. table:: Worst slew at SS, reference

   ====  ============================================  ========  ========  ==============
   Rank  Pin                                           Slew      Margin    Place (um)
                                                       (ps)      (ps)
   ====  ============================================  ========  ========  ==============
   1     ``hold102028/A``                              403.5     -83.5     462.3, 165.0
   2     ``_31564_/A``                                 313.3     +6.7      468.2, 175.8
   3     ``hold101737/A``                              313.2     +6.8      467.9, 177.4
   4     ``_32045_/B2``                                296.8     +23.2     464.1, 174.4
   5     ``roi_output.roi_data[109]/SI``               296.3     +23.7     466.3, 174.2
   6     ``hold101976/A``                              292.0     +28.0     463.3, 182.2
   7     ``g_column[3].merge/_1494_/A2``               283.8     +36.2     454.9, 163.9
   8     ``_31469_/A2``                                282.3     +37.7     462.5, 168.2
   9     ``g_column[3].merge/_1275_/A1``               274.9     +45.1     441.3, 181.4
   10    ``_31731_/B1``                                256.9     +63.1     461.6, 167.9
   11    ``u_tile_15/roi_data[113]``                   254.9     +65.1     361.2, 272.7
   12    ``load_rows.ld_hits[600]/D``                  252.2     +67.8     279.9, 174.2
   13    ``rebuffer86495/A``                           251.9     +68.1     274.4, 173.9
   14    ``load_slew84645/A``                          249.4     +70.6     107.8, 178.5
   15    ``load_rows.ld_hits[169]/D``                  248.8     +71.2     61.0, 177.9
   16    ``_30330_/Y``                                 248.6     +71.4     73.2, 179.3
   17    ``_31426_/A``                                 244.4     +75.6     462.8, 169.8
   18    ``g_column[2].merge/remap90068/A``            243.6     +76.4     322.1, 165.2
   19    ``g_column[2].merge/remap90166/A``            237.7     +82.3     272.2, 165.0
   20    ``_31454_/B2``                                236.7     +83.3     462.6, 171.4
   ====  ============================================  ========  ========  ==============

The twenty worst slew margins at SS on the kept top are listed below. No
pin is above 250 ps, none of the twenty lies at the east end, and the worst
pin there (``g_column[3].merge/remap66964/A``, x = 439 um) has 168.5 ps.

.. table:: Worst slew at SS, kept top

   ====  ============================================  ========  ========  ==============
   Rank  Pin                                           Slew      Margin    Place (um)
                                                       (ps)      (ps)
   ====  ============================================  ========  ========  ==============
   1     ``g_column[2].merge/remap66991/A``            237.4     +82.6     297.2, 166.3
   2     ``g_column[2].merge/remap66987/A``            236.2     +83.8     296.1, 165.2
   3     ``g_column[1].merge/column_data[169]/SI``     233.3     +86.7     237.7, 164.2
   4     ``g_column[1].merge/column_data[240]/QN``     233.3     +86.7     237.9, 163.9
   5     ``hold77657/A``                               231.8     +88.2     245.2, 164.2
   6     ``g_column[1].merge/column_data[250]/QN``     231.8     +88.2     248.0, 166.6
   7     ``g_column[2].merge/remap66927/A``            226.9     +93.1     295.2, 170.1
   8     ``hold77855/A``                               224.5     +95.5     243.7, 168.2
   9     ``g_column[1].merge/column_data[248]/QN``     224.5     +95.5     247.9, 169.6
   10    ``remap64864/C``                              216.1     +103.9    350.8, 163.6
   11    ``rebuffer63422/A``                           215.3     +104.7    186.2, 168.5
   12    ``_28145_/B``                                 213.8     +106.2    147.7, 168.8
   13    ``_26247_/Y``                                 213.8     +106.2    148.1, 168.8
   14    ``load_slew61242/A``                          213.7     +106.3    209.8, 168.2
   15    ``load_slew59562/A``                          213.3     +106.7    158.3, 183.9
   16    ``load_slew59563/A``                          212.9     +107.1    156.8, 165.8
   17    ``_23647_/Y``                                 211.8     +108.2    180.1, 167.4
   18    ``load_slew62097/A``                          210.7     +109.3    158.9, 167.4
   19    ``remap67622/B``                              209.7     +110.3    38.4, 179.0
   20    ``_25985_/A``                                 209.6     +110.4    241.8, 169.8
   ====  ============================================  ========  ========  ==============

Register names drop the ``$_DFF*`` suffix of their cell. The reference had
eight nets at the east end with more than 100 um of wire beyond their
bounding box. The kept top has none, and its longest such excess there is
56 um, on a net of several pins.

5.2 Overflow
------------

The global route's overflow of the routed tops is listed below by region,
in tracks over the adjusted capacity.

.. table:: Global route overflow by region

   ====================================  ==============  ==============
   Region                                Reference       Kept top
   ====================================  ==============  ==============
   East end, x over 420 um               1,863           0
   Spine and channels, x = 340 to 420    655             2
   Spine and channels, x under 340       222             498
   West block                            292             515
   Whole die                             3,032           1,015
   Tightest spot                         134%, x = 457   109%, west
                                         um, east end    block
   Share of the die above 100%           0.5%            0.3%
   ====================================  ==============  ==============

5.3 Stages
----------

The figures of the two routed tops are listed below, each at the end of
its stage. The stages before the ECO estimate the wires from the placement
or the global route. The reference ran on 8 threads and the kept top on 4.

.. table:: Top stages

   ================================  ==========================  ==========================
   Stage                             Reference                   Kept top
   ================================  ==========================  ==========================
   Placement, top region             53.1%, estimate of 1,307    51.2%, estimate of 439
                                     tracks, 119% at the east    tracks, 109% in the west
                                     end                         block
   Placement, worst setup            0.0 ps                      -50.7 ps, lane select into
                                                                 the broadcast path, west
                                                                 block
   Clock tree, latest register       565.9 ps                    571.9 ps
   Global route, WNS before and      -108.1 and -35.6 ps         -137.7 and -47.6 ps
   after its repair
   Detailed route                    0 violations, 786 s of      0 violations, 123 s of
                                     processor time              processor time
   Routed, flow's extraction         -22.0 ps setup at SS,       0.0 ps setup at SS,
                                     +5.6 ps hold                -0.6 ps hold
   ECO                               1,507 hold buffers,         1,730 hold buffers,
                                     9 drivers for slew,         no driver for slew,
                                     3,277 nets routed again     3,725 nets routed again,
                                                                 0 violations
   After the ECO, flow's             +0.7 ps setup and           +16.1 ps setup and
   extraction                        +32.2 ps hold at SS,        +36.5 ps hold at SS,
                                     +12.3 ps hold at FF         +13.3 ps hold at FF
   Top cells (without taps and       42,501 (run 017)            44,296
   fillers)
   ================================  ==========================  ==========================

The kept top holds 2,041 more hold buffers than the reference over all its
repairs, which is most of the 1,795 cells it adds. Its worst setup paths
after the ECO run from ``roi_ready`` into the output register (+16.1 ps), as
in runs 012 and 016.

6 Sign-off and own checks
=========================

The sign-off command ran its electrical, slack, clocks, routing, placement,
grid, macros, antenna, LVS and DRC checks on the kept top. All passed,
antenna having no rules in the kit, but for DRC, which is open on its two
pending rules alone. On the top of 24 um the electrical check had failed on
the pending row of the slew miss, under which nothing failed any more, so
that row was removed. The lines below are from the logs.

::

   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  routing      6 of 6 items passed, 227 s
   PASS  clocks       10 of 10 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 381 s
   OPEN  drc          3 of 5 items passed, 2380 s
           fail rule/M4.S.2: 120 of 'Min. horizontal spacing between M4 : 40nm' at (9.39, 218.99) in malabo_roi, ...
           fail rule/M4.W.5: 60 of 'Min. horizontal width of M4 : 44nm' at (7.14, 96.35) in malabo_roi, ...
           note: the deck ran on 336 of the die's 1680 windows; --seed draws others
   figures: die_area_um2=1.6566e+05 core_area_um2=1.6389e+05 cell_area_um2=6999.5 wire_length_um=1.2294e+06 period_ns=0.891 setup_slack_ns=0.030754 hold_slack_ns=0.012414

Setup in sign-off is +30.8 ps and hold +12.4 ps, against +22.5 and
+11.0 ps for the top of run 017. The project's scan shift (2 tile and
32 top chains), SLVT share and flat checks ran on the final netlists and
parasitics of both levels. The lines below are from their logs.

::

   32 passed, 0 failed                (scan shift through the 32 top chains)
   pass  malabo_roi       0 SLVT of  44296 cells,   0.0%, limit 25%
   pass  insertion delay 574.7 ps at load_rows.ld_hits[192]$_DFFE_PP_/CLK, limit 595 ps
   pass  skew 77.3 ps from u_tile_13/back.g_layer[3].product_z.high_carry[10]$_DFF_P_/CLK (497.4 ps) to load_rows.ld_hits[192]$_DFFE_PP_/CLK, limit 100 ps
   pass  broadcast setup at SS: worst slack 131.2 ps at u_tile_12/idle$_SDFF_PP1_/D, 0 tiles below zero
   pass  broadcast hold at FF: worst slack 58.4 ps at u_tile_6/input_index[2]$_DFF_P_/D, 0 tiles below zero
   pass  stall setup at SS: worst slack 137.9 ps at u_tile_12/config_registers.gate.gate/ENA, 0 tiles below zero
   pass  stall hold at FF: worst slack 152.4 ps at u_tile_6/front_gate.gate/ENA, 0 tiles below zero
   note  whole design, worst hold slack at FF: 8.5 ps

The project's check of the register files' markers finds all 180 of them
inside the eleven register files' outlines and none outside. The floorplan
check passes all 22 items on the kept top, among them 51.2% in the top
region and the 262 output flops within 3.8 um of the core's east edge.

7 Not checked
=============

The top's sign-off was not run whole. Its drop, power, gate simulation,
equivalence and the other checks of the command that section 6 does not
name were not run on the kept top, nor was the project's four-state run.
The README and the specification's section 11 keep the sign-off figures of
run 017 apart from the top region and the global route. The new rows add
rails in the spine channels at the east end, which the grid, routing and
LVS checks judged. The DRC ran on the 336 windows that the command drew,
and the others were not checked. The kept top's setup, hold and slew
figures rest on the register files' typical-only view and are estimates for
their paths. The latest register of the top's clock tree moved by up to
38 ps between placements of the same plan, so the 20 ps left under the
insertion limit can be lost to any later change of the top's placement.
The top's views for integration were not written again. The overflow at
the load-bus regions of columns 0 to 2 that the kept top shows beside the
west block's is not a spot that the router failed on, and its cause was not
traced further.
