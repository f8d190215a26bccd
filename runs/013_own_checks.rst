.. ============================================================================
.. 013_own_checks.rst    The project's own checks on the routed levels
.. ============================================================================

=============================================
Run 013: the project's own checks
=============================================

1 Run
=====

The checks that sign-off does not make were run by ``make own-checks`` on the
routed tile of run 011 and the routed top of run 012, as the build held them
after commit 476503f (``build/roi_tile/layout/6_final.*`` and
``build/malabo_roi/layout/6_final.*``). The targets and scripts are listed
below.

.. table:: Checks and their targets

   ===============  ==========================  ==========================================
   Target           Scripts                     Input
   ===============  ==========================  ==========================================
   ``scan-shift``   ``scan_chains.tcl``,        Netlists of both levels, routed where they
                    ``scan_shift_driver.sv``,   exist, else placed, with the kit's cell
                    ``scan_shift_tile_tb.sv``,  models
                    ``scan_shift_top_tb.sv``
   ``four-state``   ``four_state_tb.sv``        RTL of the top, and 16 tiles alone
   ``slvt``         ``slvt_share.tcl``          DEF of each level
   ``clock-flat``   ``flat_timing.tcl``,        Final netlists and SPEF of both levels, SS
                    ``flat_judge.tcl``
   ``flat-timing``  ``flat_timing.tcl``,        The same at SS and FF
                    ``flat_judge.tcl``
   ===============  ==========================  ==========================================

The scan check traces each chain through the netlist from ``scan_in[k]`` to
``scan_out[k]``, counting flops and inverters, and through the tile's own
chain where a top chain enters a tile. The simulator then shifts a 32-bit
LFSR pattern through every chain at once, in shift mode (``scan_en`` and
``test_mode`` at 1, 100 MHz), from an unknown start and with every
functional input left open. A chain passes when its first known bit comes
out after exactly its traced length and the next 256 or more bits equal the
pattern, inverted where the chain holds an odd count of inversions. The kit
has cell models of its RVT cells only, so a copy of each netlist names the
RVT cell for every flavour.

The four-state run resets the top with every input known, then holds the
link idle for three crossings, sends an orbit reset and runs 24 crossings
with a configuration beat, six outer and three inner hit beats a crossing
and random ``roi_ready`` stalls. The 16 tiles are also simulated alone, one
for each ``bin_id``, with known and idle inputs, so that their ``full``,
``idle`` and ``roi_valid`` are seen at their ports.

Flat timing reads the final netlists of both levels, links the top, reads
the functional constraints with propagated clocks, then the top's SPEF and
the tile's SPEF once for each tile with ``-path``. The clock figures are the
latest rising arrivals at the clock pins of all flops of both levels, with
the late derate on every arrival. The register files are not counted.

2 Results
=========

Every check passed on the routed levels. The figures are listed below.

.. table:: Results

   ===============  ================================================  =======
   Check            Figure                                            Verdict
   ===============  ================================================  =======
   Scan shift       tile: 2 chains of 2,490 flops; top: 32 chains of  pass
                    2,494 to 2,858 flops through the tiles, 14 of
                    them inverting
   Four-state       52 control outputs never unknown in 983 cycles    pass
                    after reset, with 144 outer and 73 inner beats
                    taken and 582 ROIs
   SLVT share       tile 0 of 18,357 cells, top 0 of 37,460 (0.0%,    pass
                    limit 25%)
   Clock, flat      insertion 544.1 ps (limit 595), skew 90.8 ps      pass
                    (limit 100) over 87,554 flops
   Broadcast paths  worst setup at SS +149.3 ps (``u_tile_3``),       pass
                    hold at SS +137.9 ps and at FF +54.4 ps
                    (``u_tile_10``)
   Stall paths      worst setup at SS +152.0 ps (``u_tile_12``),      pass
                    hold at SS +254.1 ps and at FF +140.6 ps
                    (``u_tile_10``)
   ===============  ================================================  =======

The top's flops are clocked from 474.3 to 544.1 ps and the tiles' flops from
453.3 to 530.1 ps. The skew runs from a tile's window register to a flop of
the inner packer in the west block:

::

   pass  insertion delay 544.1 ps at inner_pack.slot_bins[0][18]$_DFFE_PP_/CLK, limit 595 ps
   pass  skew 90.8 ps from u_tile_0/back.g_layer[3].window.z_centre[2]$_DFF_P_/CLK (453.3 ps) to inner_pack.slot_bins[0][18]$_DFFE_PP_/CLK, limit 100 ps

The slack of the worst broadcast and stall path into each tile, in ps, is
listed below.

.. table:: Broadcast and stall paths into every tile (ps)

   =========  =========  =========  =========  ========  =======  =======
   Tile       Broadcast  Broadcast  Broadcast  Stall     Stall    Stall
              setup SS   hold SS    hold FF    setup SS  hold SS  hold FF
   =========  =========  =========  =========  ========  =======  =======
   u_tile_0   171.6      368.6      196.1      159.9     447.2    263.5
   u_tile_1   224.0      286.9      131.9      247.3     384.6    209.4
   u_tile_2   313.4      200.7      85.3       323.8     319.9    169.8
   u_tile_3   149.3      295.4      150.2      214.4     407.2    223.3
   u_tile_4   245.4      306.0      163.9      234.7     374.2    225.5
   u_tile_5   238.4      214.8      97.3       339.8     311.5    176.0
   u_tile_6   365.1      156.3      61.3       355.0     285.3    153.3
   u_tile_7   165.6      273.8      128.5      239.5     382.2    209.5
   u_tile_8   231.9      306.3      164.0      234.3     374.1    225.2
   u_tile_9   255.4      213.3      98.5       285.5     358.5    197.7
   u_tile_10  338.7      137.9      54.4       390.2     254.1    140.6
   u_tile_11  182.7      274.8      132.3      273.9     351.8    194.8
   u_tile_12  172.4      370.7      199.0      152.0     454.0    264.0
   u_tile_13  234.4      252.8      117.6      192.2     431.9    231.3
   u_tile_14  311.9      188.2      87.3       292.6     338.9    180.4
   u_tile_15  161.4      291.7      142.1      257.8     369.1    201.6
   =========  =========  =========  =========  ========  =======  =======

The whole flat design has a worst setup slack of +10.6 ps at SS and a worst
hold slack of +8.0 ps at FF. These are printed as notes and not judged.

3 Bad inputs
============

Each check was run once on an input made bad on purpose, in
``build/checks/bad/``, which is not kept. Each failed with the fault shown.

.. table:: Checks on bad inputs

   ===============  ==========================================  ==============================================
   Check            Bad input                                   Failing line
   ===============  ==========================================  ==============================================
   ``scan-shift``   routed tile with the test enable of         ``FAIL  chain  0:  2490 flops, no known bit
                    ``config_registers.gate.gate`` tied low     out in 2746 shifts, true, 257 of 257 bits
                                                                wrong`` (both tile chains and all 32 top
                                                                chains failed)
   ``four-state``   ``beat_intake.sv`` without the reset of     ``FAIL  ohit_ready unknown in 26 cycles after
                    ``held``                                    reset, first at cycle 18`` (also
                                                                ``ihit_ready`` and ``stat_err``)
   ``slvt``         routed tile DEF with its RVT AO, OA and     ``FAIL  roi_tile  4865 SLVT of 17784 cells,
                    INV cells renamed to SLVT                   27.4%, limit 25%``
   ``clock-flat``   placed top (no clock tree, no top SPEF)     ``FAIL  parasitics read at SS``, ``FAIL
                    with the routed tile                        insertion delay 13513.3 ps``, ``FAIL  skew
                                                                8661.3 ps``
   ``flat-timing``  the same                                    ``FAIL  broadcast setup at SS: worst slack
                                                                -10349.9 ps``, ``FAIL  stall hold at FF: worst
                                                                slack -586.5 ps``
   ===============  ==========================================  ==============================================

The commands were:

::

   make scan-shift CHECKS_TILE_NETLIST=build/checks/bad/roi_tile_gate.v
   make four-state CHECKS_FOUR_STATE_RTL="... build/checks/bad/beat_intake.sv ..."
   make slvt CHECKS_TILE_DEF=build/checks/bad/roi_tile_slvt.def
   FLAT_CORNER=SS FLAT_TOP_NETLIST=build/malabo_roi/layout/3_place.v FLAT_TOP_SPEF=none \
       FLAT_TILE_NETLIST=build/roi_tile/layout/6_final.v FLAT_TILE_SPEF=build/roi_tile/layout/6_final.spef \
       FLAT_SDC=constraints/malabo_roi_func.sdc FLAT_FIGURES=... FLAT_PATHS=... \
       sta -no_splash -threads 2 -exit scripts/flat_timing.tcl      (and FLAT_CORNER=FF)
   tclsh scripts/flat_judge.tcl clock SS_FIGURES
   tclsh scripts/flat_judge.tcl paths SS_FIGURES FF_FIGURES

A missing input fails each check as well. A top SPEF that does not exist
stops flat timing at its input stamp (``FAIL  flat timing inputs missing``),
and a missing netlist or DEF gives ``FAIL  no netlist ...`` and ``FAIL
malabo_roi: no DEF ...``.

4 Not checked
=============

* Scan shift is a zero-delay simulation of shift alone. Capture, hold in
  shift and the shift clock's timing are left to sign-off's shift mode, and
  no ATPG pattern was run.
* The four-state run observes the tiles inside the top only through the
  top's ports. The 16 lone tiles get idle inputs after reset, so their
  ``full`` and ``idle`` are not seen under traffic.
* Flat timing covers the functional mode at SS and FF. Shift and TT are not
  timed flat. The skew figure takes the late arrival at every flop and does
  not add the early-late spread of OCV.
* The whole-design flat slack is printed but not judged, since sign-off
  times each level on its own.
