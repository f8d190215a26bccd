.. ============================================================================
.. 035_release.rst    Release 1.4, clean build with the top's views reloaded
.. ============================================================================

==================================================================
Run 035: release 1.4, clean build with the top's views reloaded
==================================================================

Run 035 is the release build of release 1.4. It is a clean clone of build
commit 65018a1, which differs from run 034's build commit f9db86a only in
the way the top's Liberty views load their input pins. The RTL, the
constraints, every layout stage and the sign-off configurations are those
of run 034. Run 034's record (``runs/034_release.rst``) gives the power
breakdown, the power changes, the clock tree plan, the hold buffers and
the results against release 1.3. Run 035 gives the same figures, as
section 2 shows.

1 The top's Liberty views
=========================

In run 034 ``make views-check`` failed two of the top's 59 items. At SS the
top's Liberty views, ``func`` and ``shift``, gave ``ihit_data[249]`` 5.06
and 5.07 ps more setup slack than the routed database, against the check's
tolerance of 5 ps. The view gave each input pin the capacitance at which
the port driver had the routed net's delay. On ``ihit_data[249]`` that
was 8.85 fF, against the net's 16.58 fF. That load gave the driver a slew
of 35.3 ps at the pin, where the routed net gives 64.8 ps. The view's
setup and hold tables read the slew at the pin, and so placed the pin's
data earlier than the routed database did.

A lumped load cannot give the driver both the delay and the slew of a
routed net. From build commit 65018a1 on, ``flow/view_drive.tcl`` also
writes the slew that the driver gives each routed input net, and
``flow/view_pin_load.tcl`` measures the driver's slew as well as its delay
over each lumped load. Each input pin gets the load at which the driver's
delay plus the view's own table, read at the driver's slew, equals the
same sum on the routed net. The table is the pin's setup constraint for the
late side and its hold constraint, subtracted, for the early side, both at
the clock's routed slew. For the clock input it is the clock tree path,
longest late and shortest early. An input without a table keeps the load
that matches the delay alone. Each mode's view is matched with its own
tables. The tile's views keep the whole capacitance, as before.

On ``ihit_data[249]`` at SS the pin now carries 11.24 fF (rising) and
11.15 fF (falling), against 9.69 and 8.85 fF in run 034 and a whole
capacitance of 16.58 fF. Of the top's 529 timed inputs, 527 have a table in
the view. Two have none and keep their delay-matched load.

.. table:: The top's Liberty views against the routed database, largest gap of a port's slack

   ======  ==================================  ==================================
   Corner  Run 034 (delay alone)               Run 035 (delay and the view's table)
   ======  ==================================  ==================================
   SS      +5.07 ps at ``ihit_data[249]``      +1.88 ps at ``ihit_data[0]`` (hold)
   TT      +4.51 ps at ``ihit_data[249]``      +1.76 ps at ``ihit_data[249]``
   FF      +3.74 ps at ``ihit_data[249]``      +2.12 ps at ``ihit_data[249]``
   ======  ==================================  ==================================

At SS ``ihit_data[249]`` has 141.27 ps of setup slack and 35.02 ps of hold
slack in the routed database. The ``func`` view of run 035 gives 142.12 and
33.95 ps, gaps of +0.86 and -1.08 ps. The view of run 034 gave 146.33 and
30.83 ps. The ``shift`` views give the same gaps as the ``func`` views,
within 0.01 ps. The check's tolerance of 5 ps is unchanged.

2 Run
=====

A fresh clone of commit 65018a1, with an empty build folder, ran

::

   make synth-tile synth-top route-tile gds-tile views-tile route-top gds-top views-top
   make signoff
   make views
   make views-check
   make hold-buffers
   make power-breakdown POWER_BREAKDOWN_LEVEL=malabo_roi
   make power-breakdown POWER_BREAKDOWN_LEVEL=roi_tile
   signoff run signoff/roi_tile.toml --release --out build/signoff/roi_tile_release
   signoff run signoff/malabo_roi.toml --release --out build/signoff/malabo_roi_release

with the layout stages on 8 threads and the view writers on 4. The steps
took 253 s, 4,756 s, 360 s, 244 s, under a second, 4 s and 1 s. The two
release runs ran beside ``make signoff`` and took 1,275 s and 2,347 s.
Every step ended with status 0.

.. table:: Results of run 035

   ==========================================  ===================================
   Item                                        Result
   ==========================================  ===================================
   ``make signoff``: ``roi_tile``              SIGNOFF PASS, 27 checks passed
   ``make signoff``: ``malabo_roi``            SIGNOFF PASS, 29 checks passed
   ``signoff run --release``                   SIGNOFF PASS at both levels
   Floorplan check, placed and routed          19, 33, 18 and 32 items passed
   Own checks                                  every one passed
   ``make release-compare``                    736 of 736 ROIs equal at the same
                                               edge in all 256 bits
   ``make views-check``                        59 of 59 on the tile, 59 of 59 on
                                               the top
   Placed and routed DEFs of both levels       equal to run 034's, byte for byte
   Sign-off figures of both levels             equal to run 034's, except the
                                               time of the RTL simulation
   Hand-off views                              equal to run 034's, except the
                                               top's six Liberty views and the
                                               dates in the two GDS files
   ==========================================  ===================================

The sign-off figures were compared item by item between the two runs'
reports: of 110 figures at each level only ``rtl_simulation_s`` differs
(8.77 and 9.85 s in the tile, 8.34 and 8.40 s in the top). The two GDS
files were compared with their library and structure dates set to zero,
and are then equal. So the power of 78.29 mW, the port skew of 33.6 ps,
the flat skew of 83.5 ps, the setup of +32.5 ps at SS and the hold of
+1.1 ps at FF of run 034 hold for run 035 too. The sign-off record
``runs/signoff.csv`` holds those figures.

The clone stood in a folder with no copy of the locked limits beside it,
so the sign-off command's ``lock`` check had nothing to compare there
(N/A), as in run 034.

Continuous integration (``.ci/run``) ran on a clean clone of 65018a1 with
an empty HOME, beside the release build: 7 passed, 0 failed, in 955 s.

3 Misses and weaknesses
=======================

The views-check miss of run 034 is closed. The other items of run 034's
record, section 8, stand unchanged, since the layout is the same:

* The top's least hold slack at FF is +1.1 ps on an inner register file's
  read address, which rests on the file's typical-only view.
* The hit ports take 1,591 hold buffers, and the merge columns 450.
* The late-leaf step moves only leaves driven by a tree buffer.
* The tree stage's estimate of the west edge's leaves lies 25 ps under
  sign-off's, and the cause was not found.
* Gates for the merge columns' free-running flops were not tried.
* The mutants that survive are those of release 1.3.

The load of a pin is matched for one table. A pin whose ports reach both
registers and outputs would need one load for each, but the top's views
give their inputs only setup and hold tables against ``clk``, so no pin
has more than one table on a side. Where the tables are not separable in
the clock's slew and the pin's slew, the match holds only near the
clock's routed slew.

4 Not checked
=============

* The DRC deck ran on the windows that the sign-off command draws, as in
  run 034.
* The register files are black boxes in DRC and LVS, with typical-only
  timing.
