.. ============================================================================
.. 032_release.rst    Release 1.2, the z-range flag by a functional ECO
.. ============================================================================

===============================================
Run 032: release 1.2, functional ECO of the top
===============================================

1 Run
=====

A fresh clone of commit 8fd3fcd, with an empty build folder, ran

::

   make synth-tile synth-top route-tile gds-tile views-tile route-top gds-top eco-synth eco-gds
   make signoff
   make views
   make views-check
   make eco-eq eco-paths eco-pictures
   signoff run signoff/roi_tile.toml --release --out build/signoff/roi_tile_release
   signoff run signoff/malabo_roi_eco.toml --release --out build/signoff/malabo_roi_eco_release

with the layout stages on 8 threads and the view writers on 4. The first
five steps took 301 s, 5,691 s, 460 s, 321 s and 29 s. The two release runs
ran beside ``make signoff``, in 1,066 s and 1,937 s. The routed DEFs of the tile and of the top of release 1.1
equal those of run 031 byte for byte, so ``make`` still rebuilds the
frozen release.

The clone stood in a folder with no copy of the locked limits beside it, so
the sign-off command's ``lock`` check had nothing to compare there (N/A). In
the project's own folder beside them the ``lock`` check of the tile and of
the changed top passed on the same sources.

2 The change
============

Bit 254 of the ROI word, always 0 until release 1.1, carries ``z_edge``
from release 1.2 on. It is set when, for any layer, ``z_low`` is -2048 or
``z_high`` is 2047, by saturation or exactly (the interface specification,
sections 3.4 and 4.2). The tiles still send the bit as 0, and the output
queue of the top sets it from the word's own z fields as the word enters
the output register or a spare entry, so it adds no pin and no cycle.

``eco/z_edge_rtl.patch`` changes ``output_queue.sv`` and
``eco/z_edge_model.patch`` the model and the case generator, which writes a
directed run ``zedge``. ``make eco-source`` copies ``rtl``, ``model``,
``tb`` and ``tests`` to ``build/malabo_roi_eco/src``, applies the patches,
writes the cases again with the patched generator and fails if a stimulus
file changed. Only the expected ROIs change. The frozen sources stay as
they are.

3 The ECO stage
===============

The patched RTL is synthesized with the top's script and constraints.
``flow/eco_cones.py`` simulates the routed netlist of release 1.1 and the
new one on 5,120 patterns (sources 1 with a chance of 1/2, 1/8, 7/8, 1/32
and 31/32), with the same register states, port values and macro outputs,
and compares the next state of every register, the inputs of every macro
and every output:

::

   endpoints compared: 15592, differing: 4
     changed: roi_output.roi_data[254]$_DFFE_PP_/D
     changed: roi_output.spare[0][254]$_DFFE_PP_/D
     changed: roi_output.spare[1][254]$_DFFE_PP_/D
     changed: roi_output.spare[2][254]$_DFFE_PP_/D
   cells to add: 48, routed nets reused: 106, pins to connect again: 4

It copies the cones of the four registers gate by gate until a net of the
routed top carries the same values, so the 96 z bits of the merged word
and the queue's controls are taken from the routed top. No register is
added, so no scan cell joins a chain. Synthesis mapped each 12-bit compare
as a chain of three AND or OR gates, the first of which takes the latest
bits. The script builds each such chain again as a tree of depth two, which
took the first routed round from -219 to -115 ps.

``flow/functional_eco.tcl`` then works on the routed database of release
1.1. It takes the fill out, adds the cells and nets, places each new cell
at the mean place of the cells that it connects to, and legalizes them with
every start cell locked, stopping if a start cell moves. It removes the
wires of every net whose pins changed and routes them again incrementally.
Two rounds time the result on extracted wires and size the new cells with
every start cell and net untouchable:

::

   ECO: round 1, changed registers' setup -115.1 ps, hold 39.7 ps, design setup -115.1 ps
   ECO: round 2, changed registers' setup 21.6 ps, hold 26.4 ps, design setup 21.6 ps
   ECO: 48 cells added, 156 nets routed

The top's own fill stage then places the fill again, checks the routing
(0 violations) and writes the database, DEF, netlist and parasitics. The 48
cells are 16 AND, 19 OR, 9 inverters, 2 NAND2, one AO21 and one OA332, 18 of
them LVT. They are shown below in green, with the new nets in yellow, on
the routed top.

.. image:: 032_eco_cells.png
   :width: 600
   :alt: Cells and nets added by the ECO (run 032)

The figures of the sign-off command's ``frozen`` check, against the routed
top of release 1.1, are listed below.

.. table:: Frozen check of the changed top

   ====================  =========  ============
   Figure                Value      Goal
   ====================  =========  ============
   ``cells_added``       48         200 at most
   ``cells_removed``     0
   ``cells_resized``     0
   ``cells_moved``       0          0
   ``nets_rerouted``     180
   ====================  =========  ============

Ports, pins, pin order, outline, placement and clock tree show 0 changes,
with no entry under ``except``. The LEF of the changed top equals that of
release 1.1 byte for byte.

4 New paths
===========

The worst slack into the changed registers on the routed top's own
extraction, in the layout tool's timer with the functional constraints
(``make eco-paths``), is listed below in ps.

.. table:: Slack into the changed registers

   ========================  ========  ========  ========  ========  ========  ========
   Register                  Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
   ========================  ========  ========  ========  ========  ========  ========
   ``roi_data[254]``         +19.6     +64.0     +176.3    +41.1     +231.0    +26.2
   ``spare[0][254]``         +56.9     +232.6    +293.5    +157.2    +427.5    +111.9
   ``spare[1][254]``         +56.4     +233.1    +293.4    +157.4    +427.4    +112.0
   ``spare[2][254]``         +56.8     +237.3    +293.9    +161.4    +426.7    +115.6
   ========================  ========  ========  ========  ========  ========  ========

The worst setup path at SS runs from a column register of the merge through
the OR of the four columns and the new compare into the output register:

::

   g_column[0].merge/column_data[88]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   582.9
   g_column[3].merge/_1740_/Y (OR2x2_ASAP7_75t_L)                       987.3
   eco_tree_24/Y (OR4x1_ASAP7_75t_R)                                   1068.5
   eco_tree_27/Y (OR3x1_ASAP7_75t_L)                                   1115.8
   eco_28/Y (NAND2x1_ASAP7_75t_L)                                      1145.1
   eco_1/Y (OR4x2_ASAP7_75t_L)                                         1188.7
   eco_0/Y (AO21x2_ASAP7_75t_L)                                        1230.9
   roi_output.roi_data[254]$_DFFE_PP_/D                                1232.2
   data required time                                                  1251.8
   slack (MET)                                                           19.6

5 Before and after
==================

The sign-off figures of the top of release 1.1 (run 031) and of the changed
top are listed below.

.. table:: Top of release 1.1 against the changed top

   ===================================  ==============  ==============
   Figure                               Run 031         Run 032
   ===================================  ==============  ==============
   Setup at SS, TT, FF                  +58.0, +158.9,  +47.0, +156.7,
                                        +218.2 ps       +215.3 ps
   Hold at SS, TT, FF                   +14.3, +10.6,   +14.3, +10.6,
                                        +7.0 ps         +7.0 ps
   Output setup at SS                   +166.8 ps       +166.8 ps
   Port skew at SS                      32.2 ps         32.2 ps
   Clock slew at TT                     45.4 ps         45.4 ps
   Power                                92.11 mW        92.13 mW
   Static drop, VDD and VSS             1.14%, 1.89%    1.14%, 1.89%
   Placed cells                         36,078          36,126
   ===================================  ==============  ==============

The least setup slack at SS moves from ``roi_data[127]`` to ``roi_data[24]``,
both from ``roi_ready``. The ECO's AO21 and OA332 read the select nets that
``roi_ready`` drives through ``_31346_`` and ``_29987_``, whose wires were
routed again with the new pins, and the 256 paths through them lost up to
11 ps. The hold slack, the clock tree and the port skew are unchanged.

6 Tests
=======

With the model patch every existing run checks bit 254, since the locked
testbench compares each ROI word in full. The twelve runs of the patched
description and the six runs of ``make bench-limits`` pass. The directed
run ``zedge`` (1,958 edges, 45 crossings, 122 ROIs) gives each layer and
each side a window that saturates at the end of the range, one that ends
there exactly and one that ends one step inside (-2047 and 2046, no flag).
Flagged and unflagged ROIs alternate through two stalls, so that flags wait
in the spare entries and at the port, and three resets come while a
flagged ROI waits at the port. The generator asserts that each of these
occurs. Without the RTL patch ``zedge``, ``workload`` and ``resets`` fail
with "ROI differs from the model". Six faults planted by hand in the new
logic (a layer left out, a constant off by one, the high compare dropped,
a field offset off by one, the held word or the spare entries losing the
flag) each failed ``zedge`` and at least five other runs.

``make eco-compare`` runs the workload on the RTL and cases of release 1.1
and on the patched copy, with a monitor that writes each ROI transferred at
the port:

::

   workload  release  BENCH PASS TRACE 736 ROIs
   workload  patched  BENCH PASS TRACE 736 ROIs
   ROIs          736 in release 1.1, 736 after the ECO
   bit 254 set   258 of 736 after the ECO
   compare PASS

The comparison requires the same count, order and edges, bits 253 to 0
equal, bit 255 zero and bit 254 equal to the word's own z fields. It failed
on copies of a trace with one bit flipped (bit 100, 254 or 255), a line
dropped, an edge shifted and an unreadable digit.

In the sign-off command coverage reaches 687 of 687 lines and 269 of 269
branches. The mutants check catches 26 of 30 (2 proved equivalent) and 19
of 20 in control logic. The survivors are mutants 7, 15, 19, 24 and 109 of
release 1.1, none in the new logic, and no drawn mutant fell in it.

The equivalence check (``make eco-eq``) proves the changed routed top equal
to the patched RTL, with the tile a black box. Release 1.1's top is refused
against the same RTL.

7 Findings of the release 1.1 review
====================================

Flat hold at FF read -1.3 ps on three hit ports in run 031. The flat check
read its constraints before the parasitics, and counted the budgets from the
mean over the registers of both levels. Each cause was tried alone on the
netlists and parasitics of run 031, with the hold slack at FF in ps:

.. table:: Causes of the flat hold miss

   ==========================  ==================  ===================  ===================
   Check                       ``ihit_data[105]``  ``ohit_data[255]``   ``ihit_data[117]``
   ==========================  ==================  ===================  ===================
   As in run 031               -1.33               -1.23                -0.59
   Parasitics first            +10.41              +10.50               +11.14
   Top registers only          +1.69               +1.79                +2.42
   Both                        +7.89               +7.99                +8.62
   ==========================  ==================  ===================  ===================

Read without wires the top's mean at FF was 145 ps instead of 287 ps, and
the register nearest it was a tile register, so the order gave the miss.
The check now reads the parasitics first, counts every budget from the top
register nearest the mean of the top's 8,219 registers, and judges every
port path. On the changed top it passes 23 of 23 at SS and FF: least setup
+32.96 ps at ``roi_ready`` (SS), least hold +10.51 ps at ``ohit_data[255]``
(SS) and +7.49 ps at ``ihit_data[105]`` (FF). No port path misses, so the
ECO stage adds no hold cell. The judge failed on copies of its figures with
one port's hold made negative, a line or the end line deleted, a tile
register as reference, and an unreadable number.

Stock OpenSTA 3.1.0 read the delivered outputs up to 48.2 ps more kindly
than sign-off (``roi_data[198]``, setup at SS), its inputs up to 5.7 ps, and
left every gated register untimed in ``shift``. The delivered constraints
now give every budget as a number and are tightened where OpenSTA reads a
port faster than sign-off (integration notes, section 3.2). ``make
views-check`` reads them in OpenSTA too and passes 59 of 59 items at each
level. A copy with one output budget loosened by 6 ps failed it:

::

   FAIL  TT func: sta gives no port more slack than sign-off, largest excess +6.0000 ps at roi_data[234] max, ...

8 Sign-off
==========

The verdict lines of ``make signoff`` were:

::

   SIGNOFF PASS roi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS malabo_roi_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every run passed its ``record`` check against ``runs/signoff.csv``, to which
the changed top's figures were added before the build. ``signoff run
--release`` gave:

::

   SIGNOFF PASS roi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malabo_roi_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own checks on the changed top all passed: scan shift through
2 tile chains and 32 top chains, the four-state run, the six runs of ``make
bench-limits``, the engine freeze on the RTL, synthesized and layout
netlists, SLVT share 0%, the flat clock (insertion 555.0 ps, skew 83.7 ps)
and the flat timing of 23 items, the workload comparison and the LEF. The
changed top keeps the 2,909 hold buffers of release 1.1 (``make
hold-buffers`` on its database), since its new paths meet hold without one.

9 Not checked
=============

The DRC deck ran on 282 of the 1,408 windows of the changed top. The
register files' figures rest on their typical-only views. The release run
of ``signoff/malabo_roi.toml`` was not repeated, since release 1.2 delivers
the changed top.
