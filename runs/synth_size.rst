First synthesis: sub-channels per pin
=====================================

The first full synthesis (``flow/synth.tcl``, slow corner Liberty, clock gating on, the flow's ABC script) was run at each accepted value of ``SUBCH_PER_PIN`` to choose the size. The counts are flat, with the 68 pads and 8 SRAMs left out. Cells without buffers are the count that the sign-off's ``size`` check calls logic cells.

.. list-table::
   :header-rows: 1

   * - ``SUBCH_PER_PIN``
     - Cells with buffers
     - Cells without buffers
     - Flops
     - Clock gates
   * - 3
     - 28,047
     - 25,807
     - 6,090
     - 219
   * - 4
     - 36,655
     - 33,677
     - 7,666
     - 279
   * - 5
     - 45,110
     - 41,121
     - 9,166
     - 343

Each sub-channel adds about 2,150 cells without buffers per pin, most of them in its six-entry FIFO of 42-bit events and its 40-bit running time. Four sub-channels come nearest the planned 31,000 logic cells (8.6% over, against 16.8% under for three), so the design keeps the planned value of 4. The flop count at 4, 7,666, is close to the 8,000 of the first estimate, while the logic around the flops came out larger than estimated.

Against the locked ``cells`` of 62,000, which is a ceiling at twice the planned size, the 33,677 logic cells sit well under the 1.5 times that the ``size`` check allows.

Not covered here: the counts move with the ABC script and with scan insertion, which adds no cells but enlarges every flop. The runs were made on the RTL of the first integration, before the bench had passed on it.

Later the synthesis script mapped adders and comparators to prefix trees (the 40-bit running-time sum took 8.4 ns as a ripple chain), which raised the count at four sub-channels to 34,052 cells without buffers and 37,198 with, as printed by synthesis in the CI run of the committed flow.
