.. ============================================================================
.. index.rst    Documents of Malabo-ROI
.. ============================================================================

======================
Malabo-ROI documents
======================

Malabo-ROI is the timing-layer coincidence ROI generator of the pixel
track-trigger ASIC, hardened on ASAP7 at 1.122 GHz. Its documents are listed
below.

.. table:: Documents

   ==========================================  ==================================
   Title                                       Contents
   ==========================================  ==================================
   Malabo-ROI interface specification          Ports, formats, pairing, crossing
                                               rules, errors, stall and resets
                                               as seen at the ports of both
                                               levels
   Malabo-ROI specification                    Structure, clocking, scan,
                                               pipeline, memories, floorplan,
                                               power, size, targets and
                                               verification
   Malabo-ROI design review record             Findings of the plan review, with
                                               their fixes and checks
   Malabo-ROI integration notes                Outline, pins, clock, port
                                               budgets, reset, supply, scan,
                                               register files and hand-off
                                               views of the block
   ==========================================  ==================================

