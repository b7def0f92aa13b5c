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
   * - trial T11, the clock tree stage with S2's tree settings with the port register fix, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.911
   * - trial T12, the clock tree stage with the stock builder with ``buf_4`` leaves, ``buf_8`` trunk and 500 um spacing, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.890
   * - trial T13, the clock tree stage with the flow's own builder, repeaters on every net, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.825
   * - trial T14, the clock tree stage with T13 with repeaters on the pad's net only, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.820
   * - trial T15, the clock tree stage with T14 with branch medians matched to the 90th percentile, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.818
   * - trial T16, the clock tree stage with T15 with a centre tap and matching from the leaves up, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.815
   * - trial T17, the clock tree stage with T16 with the SRAM clock buffers on their gate's root buffer, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.811
   * - trial T18, the clock tree stage with T17 with the register leaves of gated nets under branches of their own, on one placed database (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.809
   * - R1, ``make -k -j3 signoff`` from an empty build folder at commit e9e6134 (T15's tree), stopped in detailed routing when T17 showed the SRAM clock load (tree_plan.rst)
     - global route
     - -2.53 (event outputs, timed with both corners loaded)
     - -79.43
     -
     - 0
     -
     -
   * - R2, the same at commit fac9b65 (T17's tree), stopped after placement when T18 halved the balancing cells
     - placement
     -
     -
     -
     -
     -
     -
   * - R3, ``make -k -j3 signoff`` from an empty build folder at commit 480b090, the ECO onward at f3dd294 in the same folder (tree_plan.rst)
     - sealed, filled GDS; sign-off FAIL (setup, clocks)
     - -0.031 (func, bist and capture, released cell views)
     - -0.031
     - +0.039
     - 0
     - 0 DRC, 0 router violations, LVS 24 of 24
     - 0.833
   * - trial T19, R3's ECO with 0.1 ns of setup margin (tree_plan.rst)
     - closing stage, routed
     - -0.063 (closing stage's extraction)
     -
     - +0.103
     - 0
     -
     -
   * - trial T20, the closing stage with setup repair on T19's ECO database (tree_plan.rst)
     - closing stage, routed
     - +0.143 (sign-off, released cell views)
     - 0
     - +0.052
     - 0
     -
     -
   * - trial T21, the clock tree stage with the leaf width limit and the SPI tree matched, on R3's placement (tree_plan.rst)
     - clock tree
     - 0.000
     - 0
     - +0.050
     -
     -
     - 0.818
   * - R4, ``make -k -j3 signoff`` from an empty build folder at commit c85c760, stopped with its working session during the sign-off run; its final database, filled afterwards, served as a preview (tree_plan.rst)
     - sealed, filled GDS; preview sign-off with the release bars PASS (29 checks)
     - +0.060
     - 0
     - +0.044
     - 0
     - 0 DRC, 0 router violations, LVS 24 of 24
     - 0.834
   * - trial T22, the clock tree stage's first detailed placement alone, run again on R4's placed database with the same input (tree_plan.rst)
     - clock tree, first legalization
     - seven runs reported 2,378,694 to 2,378,696 um of wire before legalization, at 8 threads and at 1; three runs with address-space randomization off all reported 2,378,694 um, and two more with a longer environment reported S3's and R4's figures. The cause was the flow's order of the gates by handle, found in T24 (rebuild.rst)
     -
     -
     -
     -
     -
   * - S3, release 1.2: ``make -k -j3 signoff`` from an empty build folder at commit c85c760 (tree_plan.rst, signoff.rst)
     - sealed, filled GDS; SIGNOFF PASS with the release bars (30 checks)
     - +0.359
     - 0
     - +0.035
     - 0
     - 0 DRC, 0 router violations, LVS 24 of 24
     - 0.833
   * - trial T23, the clock tree stage, the window stage and global routing on S3's placed database, with ten trunk and clock-layer variants; g1 (``sg13g2_buf_16`` trunk every 750 um, clock nets on Metal4 and Metal5) went into the flow (tree_plan.rst)
     - global route
     - mean insertion 2.708 ns and skew 0.477 ns over the ``CLK`` registers at slow on the global routes (S3 3.499 and 0.676)
     -
     -
     - 0
     -
     -
   * - S4, ``make -k -j3 signoff`` from an empty build folder at commit c15bb1b, with T23's g1 tree; met the mean insertion (2.795 ns) and missed the ``CLK`` register skew (0.826 ns), so not released (tree_plan.rst)
     - sealed, filled GDS; SIGNOFF PASS with the release bars (30 checks)
     - +0.046
     - 0
     - +0.052
     - 0
     - 0 DRC, 0 router violations, LVS 24 of 24
     - 0.832
   * - trial T24, the clock tree stage alone on S3's placed database, six times with address-space randomization on and off, in two folders and with environments of different sizes, after the flow orders objects by name (rebuild.rst)
     - clock tree and repair
     - one database (md5 3d3ecbe3 after the tree, be013a77 after repair) and one log in all six; 2,378,678.7 um before the first legalization in every run
     -
     -
     -
     -
     -
   * - R5 and R6, ``make -j3 gds`` from empty build folders at commit a5f8bea in two clones, R5 with a bare environment and a 6,000-byte variable (rebuild.rst)
     - sealed, filled GDS
     - +0.221
     - 0
     - +0.049
     - 0
     - 0 router violations
     - 0.833
   * - S5, ``make -k -j3 signoff`` from an empty build folder at commit a5f8bea, beside R5 and R6, with their database (rebuild.rst)
     - sealed, filled GDS; SIGNOFF FAIL with the release bars: electrical (four SRAM data pins over the slew limit behind the closing stage's delay cells) and DRC (M2Fil.h in one window); 28 checks passed
     - +0.221
     - 0
     - +0.049
     - 0
     - 1 DRC rule, 0 router violations, LVS 24 of 24
     - 0.833
   * - trial T25, the change stage (``flow/change.tcl``) on S3's final database, seven variants c1 to c7, and c8 on R5's final database (change.rst)
     - final database
     - c7 and c8: no DRC and no antenna violation; sign-off's equiv, rtl, frozen, gatesim and antenna pass on both
     -
     -
     -
     -
     -
   * - trials T27 and T28, the closing stage with the delay cells at their pins, and then with the 10% electrical margin, on S5's ECO database (rebuild.rst)
     - final database; T27: sign-off's electrical check failed on one SRAM address pin (0.6046 ns against 0.5952); T28: five drivers buffered, that pin's among them, and sign-off's electrical (37 of 37), slack and antenna checks pass
     - +0.221
     - 0
     - +0.050
     -
     -
     -
   * - trial T29, the fill step of commit 2965c90 on S5's merged GDS, and sign-off's DRC on it (rebuild.rst)
     - filled GDS
     - Metal2 worst window 24.9% before and 29.9% after the own squares; the deck's density, front-end and back-end rules clean; the kit's extra rules, which a release run leaves out, found 11 ``M2Fil.b`` markers between the own Metal2 squares
     -
     -
     -
     - 0 in the release deck
     -
   * - R7, ``make -k -j3 signoff`` from an empty build folder at commit 3c4538c, with 2965c90 (``flow/fill.py`` alone differs) checked out before the closing stage (rebuild.rst, signoff.rst)
     - sealed, filled GDS; the whole sign-off run with the release bars did not end, since the machine was replaced during DRC, LVS and gate simulation (every check that had finished passed)
     - +0.221
     - 0
     - +0.049
     - 0
     - 0 router violations; DRC and LVS not finished
     - 0.833
   * - S6, release 1.2.1: ``make -j3 gds`` and then ``make -k -j3 signoff`` from an empty build folder at commit 2965c90, in a third clone with a bare environment (rebuild.rst)
     - sealed, filled GDS; final DEF and GDS equal to R7's; its sign-off run did not end, since the machine was replaced
     - +0.221
     - 0
     - +0.049
     - 0
     - 0 router violations
     - 0.833
   * - trial T30, the change stage on R7's final database, which is release 1.2.1's (change.rst)
     - final database
     - 17 spares, 41 nets routed again, no DRC or antenna violation; scan shift through every chain (chain 3 at 1,917 flops); sign-off's equiv, antenna and frozen pass
     -
     -
     -
     -
     -
   * - R8, release 1.2.1: ``make -k -j3 signoff`` from an empty build folder at commit 2965c90 on a new machine, started again in the same folder after the seal ring failed beside S7's (rebuild.rst, signoff.rst)
     - SIGNOFF PASS with the release bars, 29 checks, every own check passing; final database and DEF equal to R7's, S6's and S7's base
     - +0.221
     - 0
     - +0.049
     - 0
     - 0
     - 0.833
   * - trial T32, twelve seal-ring runs at once, three times, with one temporary folder and with one for each (rebuild.rst)
     - seal ring
     - 2 of 36 failed with the shared folder, none of 36 with their own
     -
     -
     -
     -
     -
   * - trial T31, the fill step with one Metal2 grid on R8's merged GDS (rebuild.rst)
     - filled GDS
     - Metal2 worst window 27.6%; no filler pair under 0.42 um (R8's GDS: 11 on Metal2); sign-off's DRC without the release bars: PASS, 863 rules with the extra ones, no marker
     -
     -
     -
     -
     -
   * - S7, ``make -k -j3 signoff`` from an empty build folder at commit ca88f9e: base 2965c90, change and sign-off (change.rst, signoff.rst)
     - SIGNOFF PASS with the release bars, 30 checks, frozen among them; the SRAM enable check on the final netlist began to build the flow again and was stopped
     - +0.199
     - 0
     - +0.049
     - 0
     - 0
     - 0.833
   * - R9, a third build of 2965c90 by one ``make -k -j3 signoff`` from an empty build folder (rebuild.rst)
     - SIGNOFF PASS with the release bars, 29 checks; make status 0; final database and DEF equal to R8's
     - +0.221
     - 0
     - +0.049
     - 0
     - 0
     - 0.833
   * - S8, release 1.3: ``make -k -j3 signoff`` from an empty build folder at commit 4e506b4 (change.rst, signoff.rst)
     - SIGNOFF PASS with the release bars, 31 checks, frozen among them; make status 0; base checksums held
     - +0.199
     - 0
     - +0.049
     - 0
     - 0
     - 0.833
   * - S9, release 1.4: the stages by ``make -k -j3 views`` from an empty build folder at commit b93c46f, then ``make -k -j3 signoff`` in that folder at commits 84efc79 and 71d4350 (sram_reset.rst, signoff.rst)
     - SIGNOFF PASS with the release bars, 30 checks; make status 0 in both sign-off makes
     - +0.308
     - 0
     - +0.050
     - 0
     - 0
     - 0.836
   * - S10, release 1.5: the stages by ``make -k -j3 views`` from an empty build folder at commit a4186d4, the closing stage again at commits feb7330 and 4172843, then ``make -k -j3 signoff`` at 4172843, its strict antenna check again at f8f18db (antenna.rst, signoff.rst)
     - SIGNOFF PASS with the release bars, 30 checks; make status 2 from the strict antenna check's report path, which passed after the fix (commit f8f18db)
     - +0.113
     - 0
     - +0.051
     - 0
     - 0
     - 0.846
