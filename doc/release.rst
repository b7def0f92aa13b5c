Release 1.1
===========

Release 1.1 of Barograph-ETG is the chip that run S2 built, with the run records and documents of the commit that carries this note. S2 built synthesis to routing at commit 71fde93 and the ECO, closing, GDS and views at commit f8f6a48 in the same clean folder, and its sign-off run read commit 18081df, which differs from f8f6a48 only in an empty ``signoff/pending``. Commits after 18081df change records, documents and the classes of the area record (commit 3212786), and no stage of the flow. The release is signed off: its whole sign-off run ends SIGNOFF PASS for ``barograph``, with 28 checks passing and no pending row (runs, Whole sign-off run).

Release 1.0 was the chip of run S1 (commit bd2be2b), which was not signed off. Release 1.1 replaces it.

Contents
--------

The hand-off is built from the final database of a clean checkout by ``make views`` and is never committed. The README lists each view with its make target.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Sealed and filled GDS, LEF abstract, Liberty for the slow, typical and fast corners, the final netlist with and without supply pins, SPEF for each corner, SDC for each mode
     - ``build/flow/final/`` after ``make views``
   * - Pad order, keep-out, supplies, event-output window, ``START``, SPI and reset timing, test-mode timing
     - Barograph-ETG integration notes (figures of run S2)
   * - Power of the four workloads and static drop per rail
     - runs, Power of run S2
   * - Memory BIST on the final netlist, with an injected fault
     - runs, BIST on the final netlist (run S1); S2's ``bist-fault`` gave the same STATUS words
   * - Sign-off figures
     - runs/signoff.csv, written by the run
   * - Closure of the clock structure, the scan-out path, electrical limits, hold, Metal1 density and area
     - runs, Closure

Known limits
------------

Nothing fails in the release run. These stand, and are written down in runs, Closure:

* The clock tree uses ``sg13g2_buf_16`` at every level (0.116 mm2). Trial T10 halves that area at the tree stage with ``sg13g2_buf_8`` and smaller, and is not in this release.
* The tree's skew at slow is 1.70 ns by sign-off (no limit binds it). The shared registers hang on trunk leaves ahead of the pin registers.
* The kit's metal fill lands in the northeast keep-out (integration notes, Keep-out for the monitor).
* The closing stage's own extraction reads setup 0.2 ns worse at slow than sign-off's (-0.028 against +0.170 ns), and the stage repairs no setup. The cause was found later (runs, Clock tree to a plan, Correlations): sign-off read the flow platform's older copy of the cell views (revision 0.1.3), where the flow reads the kit's released views (0.1.4), whose cells are about 1% slower. On run R3's worst path that made 0.15 ns of setup at slow. S2's database was not timed again with the released views.
