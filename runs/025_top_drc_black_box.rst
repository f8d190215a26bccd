.. ============================================================================
.. 025_top_drc_black_box.rst    Register files written empty in the top's GDS
.. ============================================================================

=======================================================
Run 025: register files as black boxes in the top's DRC
=======================================================

1 Cause
=======

The top's DRC of run 017 failed on 96 markers of M4.S.2 and 38 of M4.W.5,
every one inside a register file's outline. The rows were listed as a fault
of the sign-off command, with ``make macro-markers`` standing in.

The GDS merge reads the routed DEF with every placed cell's LEF geometry,
and the kit's layer properties write LEF pins at the pin datatype. A cell
that no layout replaces therefore kept the abstract's pins and obstructions
in the GDS. The sign-off command takes a kit macro without layout as a black
box and draws its pins itself, without judging spacing between them, but a
cell that already holds metal is not a black box to it. It judged the
abstract's pins as drawn layout, so the fault lay in the project's GDS and
not in the command.

2 Fix
=====

The GDS merge writes each cell named as having no layout (the two register
files) as an empty cell. The routed top of 7b7e5b1 was streamed again with
the changed merge and put through the sign-off command's ``drc`` and ``lvs``
checks alone. Its log reads:

::

   PASS  lvs          7 of 7 items passed, 472 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_32x46
   PASS  drc          3 of 3 items passed, 3544 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_32x46
           note: the deck ran on 336 of the die's 1680 windows; --seed draws others
           note: nothing fails under the pending row malabo_roi:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row malabo_roi:drc:rule/M4.W.5 in signoff 1.6d: remove the row if its fault is mended

Both pending rows and ``make macro-markers`` were removed.

.. table:: Top DRC before and after

   ======================  =====================  =====================
   Item                    Run 017                Run 025
   ======================  =====================  =====================
   M4.S.2 markers          96                     0
   M4.W.5 markers          38                     0
   drc check               fail, 2 rows pending   pass, 3 of 3 items
   lvs check               pass, 7 of 7 items     pass, 7 of 7 items
   ======================  =====================  =====================

3 Not checked
=============

The deck ran on the 336 windows that the command draws, as in run 017. The
run was on the design of 7b7e5b1, with the 16-entry match queue; the design
that follows it is checked in its own sign-off run. The ``drc`` check took
59 minutes at a load of about 30 on 15 cores.
