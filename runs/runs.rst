Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (mm2)
   * - synthesis, ``SUBCH_PER_PIN`` 3, 4 and 5 (synth_size.rst)
     - synthesis
     -
     -
     -
     -
     -
     - 0.612 at 4
   * - placement, ties after regions (place.rst)
     - placement
     - -0.389
     - -1.167
     - -0.548
     - 0
     -
     - 0.638
   * - placement, ties first (place.rst)
     - placement
     - -0.183
     - -0.685
     - -0.548
     - 0
     -
     - 0.638
   * - placement, pause test on two bits (place.rst)
     - placement
     - -0.129
     - -0.328
     - -0.548
     - 0
     -
     - 0.635
   * - placement with prefix adders and scan stitching (CI run of the committed flow)
     - placement
     - 0.000
     - 0.000
     - -0.566
     - 0
     -
     -
   * - first routed database, whole sign-off run without decks (route.rst)
     - routed, before ECO
     - -0.889
     - -5.604
     - -0.126 (func, slow); -2.541 (shift)
     - 0
     - 0 router violations; LVS clean
     - 0.914 (placed cells, with tree and repair)
   * - first ECO pass, sign-off without decks (eco.rst)
     - final database
     - -3.485 (capture); -1.413 (func)
     -
     - +0.000
     - 0
     - 0 router violations
     - 0.919
   * - second ECO pass, commit d422d45, whole run W1 on the filled GDS (eco.rst, signoff.rst)
     - sealed, filled GDS
     - -0.010 (capture); +0.197 (func)
     - -0.010
     - +0.012
     - 0
     - 0 router violations; LVS clean; DRC GFil.j 94,221 and M1Fil.h 1
     - 0.921
   * - trial third ECO pass, timing only (eco.rst)
     - final database
     - +0.112
     -
     - -0.141
     - 0
     - 1 antenna violation before its antenna stage
     -
   * - DRC run D2 on the final database refilled with the corrected fill (signoff.rst)
     - sealed, filled GDS
     -
     -
     -
     -
     - M1Fil.h 1
     -
   * - S1, ``make signoff`` from an empty build folder, commit bd2be2b (closure.rst, signoff.rst)
     - sealed, filled GDS
     - -1.509 (func, bist and capture)
     - -18.51
     - -0.014
     - 0
     - 0 DRC (DRC and LVS clean), 0 router violations
     - 0.924
   * - trial T4, timing repair on S1's final database (closure.rst)
     - stopped in repair
     -
     -
     -
     -
     -
     -
   * - trial T5, ECO electrical repair on S1's routed SPEF (closure.rst)
     - ECO electrical session
     -
     -
     -
     -
     -
     -
   * - trial T7, the ECO sessions of commit 71fde93 on S1's routed database (closure.rst)
     - ECO, routed
     - +0.010
     -
     - -0.141
     - 0
     - 0 router violations
     -
   * - trial T8, the hold stage on T7's database (closure.rst)
     - hold stage, routed
     - +0.010
     -
     - +0.072
     - 0
     - 0 router violations
     -
   * - trial T9, the closing stage on T8's database (closure.rst)
     - closing stage, routed
     - +0.010
     -
     - +0.072
     - 0
     - 0 router violations
     -
   * - trial T10, the clock tree stage with ``sg13g2_buf_2`` to ``_8`` on S2's placement (closure.rst)
     - clock tree
     -
     -
     -
     -
     -
     - 0.853 (S2's tree: 0.911)
   * - S2, ``make signoff`` from an empty build folder, commits 71fde93 and f8f6a48 (closure.rst, signoff.rst)
     - sealed, filled GDS, SIGNOFF PASS
     - +0.170 (func, bist and capture)
     - 0
     - +0.070
     - 0
     - 0 DRC (DRC and LVS clean), 0 router violations
     - 0.928
