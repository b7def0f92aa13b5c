Release 1.3 (not yet built)
===========================

Release 1.3 adds bit 17 of ``ERROR_ENABLE`` (BIST fail) to release 1.2.1, made in metal on its spare cells (Barograph-ETG interface, Registers; runs, A metal-only change). Firmware that wants a memory fault on ``ERROR`` writes ``ERROR_ENABLE`` with bit 17 set, for example 0x0003FFFF to keep every flag enabled; firmware that never writes the bit sees no change, since it resets to 0. The RTL, the bench and the change stage are in main, and ``flow/base.txt`` names release 1.2.1 (commit 2965c90) with the checksums of its final database and DEF, so that ``make signoff`` builds 1.2.1 again at its commit, checks it and makes the change. Its release run (run S7, at commit f8b1221) had not finished when this note was written, so release 1.3 is not signed off and gives no figures here. The change stage ran on release 1.2.1's final database in trial T30 (no DRC or antenna violation, scan shift through every chain, and sign-off's equiv, antenna and frozen checks passing), and on the final database of the earlier base (commit a5f8bea) in trial T25, where sign-off's equiv, rtl, gatesim, antenna and frozen checks passed and the scan shift ran through the longer chain.

The change routes only wires and vias from Metal1 to Metal5, and the fill on those layers follows them. It uses 17 spare cells in groups 30, 38 and 46, which the integration notes list (Spare cells).

Release 1.2.1
=============

Release 1.2.1 of Barograph-ETG is release 1.2's design and RTL built by a flow that repeats its layout bit for bit. It is commit 2965c90. Its release run is not complete: run R7's whole sign-off run with the release bars had passed every check that had finished (electrical, slack and clocks among them) and was still running DRC, LVS and the gate-level simulation when this note was written. R7 ran ``make -k -j3 signoff`` from an empty build folder, started at commit 3c4538c, with 2965c90, which differs from it only in ``flow/fill.py``, checked out before its closing stage. Run S6 built 2965c90 alone from an empty build folder in another clone with another environment, and its final DEF and GDS equal R7's (runs, A layout that rebuilds, Runs R7 and S6); its sign-off run was also still running.

It replaces release 1.2 as the layout whose base layers later fixes keep, because it rebuilds from committed files: release 1.2's layout (run S3) cannot, since the flow ordered the tree stage's gates by their memory addresses and two builds of one commit parted there (runs, A layout that rebuilds). The checksums of release 1.2.1's final database and DEF are in ``flow/base.txt``:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``barograph_chip.odb``
     - af04f07bf04a72be49d2360abbb1151b12d484a0e4e9f2a1c436d2618ee15918
   * - ``barograph_chip.def``
     - 2fc249b08ea94c2e5fdc8d0ad45b29a4eb4832fe72dccc8f4ad7b0fc19e8245f

Against release 1.2:

* The flow orders database objects by name, never by handle (commit a5f8bea).
* The closing stage places a hold delay cell at the pin that it feeds and buffers every driver within 10% of the slew or capacitance limit, and the fill step tops up Metal2 as well as Metal1 (commits 2c59b6c, 3c4538c and 2965c90). The first build of a5f8bea (run S5) failed sign-off's electrical and DRC checks without them.
* The Liberty views are written without the board's driving cell, which had been counted into every arc that starts at a port (runs, A layout that rebuilds, Views without the board's driver).

The release commits stand on a branch of their own from a5f8bea, because main had taken release 1.3's RTL by then, and main carries the same flow.

Against release 1.2 (run S3), release 1.2.1 (run R7, the same layout as S6) reads, at slow and by the own scripts unless a figure names sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (1.2)
     - R7 (1.2.1)
     - Target
   * - Tree buffers and area
     - 1,566, 24,384 um2
     - 1,566, 24,384 um2
     - at most 1,600 and 40,000 um2
   * - Clock group power, full load
     - 6.132 mW
     - 6.140 mW
     - at most 9.5 mW
   * - Standard-cell power, full load
     - 17.449 mW
     - 17.437 mW
     -
   * - ``CLK`` register skew
     - 0.588 ns (sign-off 0.554)
     - 0.613 ns (sign-off 0.580)
     - at most 0.6 ns
   * - Mean insertion of the ``CLK`` registers
     - 3.253 ns (sign-off 3.049)
     - 3.245 ns (sign-off 3.041)
     - at most 3.0 ns, pending
   * - Hold and balancing delay cells
     - 441 and 215
     - 458 and 215
     - fewer than S2's 1,164 and 237
   * - Power ratios: armed, one pin, BIST
     - 8.27, 32.28, 13.98%
     - 8.32, 32.29, 14.06%
     - at most 15, 40% (armed, one pin)
   * - Setup, func, slow / typical / fast (sign-off)
     - +0.359 / +2.517 / +2.981 ns
     - +0.221 / +2.536 / +2.994 ns
     - 0 ns
   * - Hold, every mode, slow / typical / fast (sign-off)
     - +0.145 / +0.082 / +0.035 ns
     - +0.145 / +0.088 / +0.049 ns
     - 0 ns
   * - Port-register skew, func and capture, slow (sign-off)
     - 0.197 and 0.452 ns
     - passes (sign-off's clocks check, 26 of 26)
     - at most 0.5 ns
   * - Event output registers against their forwarded-clock gate, slow
     - -0.110 to +0.168 ns
     - -0.097 to +0.149 ns
     - within 0.5 ns
   * - Standard-cell area
     - 833,414 um2
     - 833,445 um2
     -


Known limits
------------

* The clock tree's mean insertion at slow misses the project's target of 3.0 ns, as in release 1.2 (3.245 ns by the own clock-arrival script and 3.041 ns by sign-off in run R7, against 3.0 ns). The row in ``signoff/pending`` gives the cause.
* Our own Metal2 fill squares can stand 0.3 um apart where two parts of a tile's free area meet (11 markers of the kit's extra rule ``M2Fil.b`` on S5's layout in trial T29). The release run does not run the kit's extra rules above 10,000 cells (runs, A layout that rebuilds, Trial T29).
* The kit's metal fill lands in the northeast keep-out (integration notes, Keep-out for the monitor).
* The global route database of one of three builds of a5f8bea differed from the others in 976 bytes, with equal DEF and route guides and an equal routed database after it. It was not traced.

Releases 1.1 and 1.2 stay buildable from their own commits, which this release leaves as they are.

Release 1.2
===========

Release 1.2 of Barograph-ETG is the chip that run S3 built: one ``make -k -j3 signoff`` from an empty build folder in a fresh clone at commit c85c760, where sign-off also compares the locked files. Every stage, the hand-off views and both sign-off runs ran at that commit, and nothing was stopped or resumed. The RTL is that of release 1.1, frozen at commit 8b333cf. The release is signed off: S3's whole sign-off run with the release bars ends SIGNOFF PASS for ``barograph`` with 30 checks passing (runs, Whole sign-off run), and every own check in the same make passed, with make's status 0. The records and documents that describe it are those of the commit that carries this note. Against c85c760 that commit changes no stage of the flow, and adds the one row of ``signoff/pending`` (Known limits), which names no sign-off item. Commit c15bb1b changed the clock tree for run S4, and commit ecd8c5a took the change back.

Against release 1.1:

* The clock tree is built by the flow to the plan in the specification (Clocks, Clock tree). It holds 1,566 buffers (24,384 um2) where release 1.1 had 3,014 (116,067 um2), and the clock draws 6.13 mW at full load where it drew 14.59 mW. Standard-cell power at full load fell from 26.14 to 17.45 mW. The skew over the ``CLK`` registers at slow is 0.554 ns by sign-off (1.70 ns before), and 441 hold cells and 215 balancing cells remain of 1,164 and 237.
* 51 spare-cell groups (612 cells, 8,143 um2, 0.98% of the standard-cell area) stand in both pin bands and in the shared logic, so that a later functional fix can be made in metal only. Their list is in the integration notes (Spare cells).
* The clock tree stage's port-register search takes only registers whose one clock is ``CLK``, which leaves 45 SPI port registers where release 1.1 balanced 92.
* Sign-off reads the kit's released cell views for every corner, and the own static-drop figure uses the technology LEF's resistances (runs, Clock tree to a plan, Correlations).
* The ECO repairs setup to 0.1 ns above zero, and the closing stage repairs setup by sizing on its own extraction, which in S3 read sign-off's slow setup to the picosecond (+0.359 ns).

Contents
--------

The hand-off is built from the final database of a clean checkout by ``make views`` and is never committed. The README lists each view with its make target.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Sealed and filled GDS, LEF abstract, Liberty for the slow, typical and fast corners, the final netlist with and without supply pins, SPEF for each corner, SDC for each mode
     - ``build/flow/final/`` after ``make views``
   * - Pad order, keep-out, supplies, event-output window, ``START``, SPI and reset timing, test-mode timing, spare-cell groups
     - Barograph-ETG integration notes (figures of run S3)
   * - Power of the four workloads and static drop per rail
     - runs, Power of run S3
   * - Clock tree, setup and hold, power and area against release 1.1
     - runs, Clock tree to a plan, Run S3
   * - Sign-off figures
     - runs/signoff.csv, written by S3's record run

Known limits
------------

* The clock tree's mean insertion at slow is 3.253 ns by the own clock-arrival script and 3.049 ns by sign-off, against the project's target of 3.0 ns. Three tree designs (trials T16, T18 and T21, the last two routed in runs R3 and S3) did not reach it, and the item stands in ``signoff/pending`` with its cause (runs, Clock tree to a plan, Mean insertion). No limit of the specification and no sign-off check binds it, and every timing check passes. A fourth design, with an ``sg13g2_buf_16`` trunk and the clock nets on Metal4 and Metal5, was built from empty at commit c15bb1b (run S4). It met the mean insertion (2.795 ns) but left the skew over the ``CLK`` registers at 0.826 ns against the target of 0.6 ns, because the tree was matched on wire estimates that the routed clock nets exceeded about threefold. It did not become the release, and the commit after it restores this release's flow (runs, Clock tree to a plan, Run S4).
* Both builds of commit c85c760, R4 and S3, passed sign-off with the release bars, but a rebuild does not give S3's database bit for bit. This note first put the cause in the detailed placer. It lay in the flow, which set the tree stage's gates in the order of their memory addresses just before the placer ran, and release 1.2.1 fixes it (runs, A layout that rebuilds).
* The kit's metal fill lands in the northeast keep-out (integration notes, Keep-out for the monitor).
* A spare flop that a metal-only fix puts to use joins no scan chain (integration notes, Spare cells).

Release 1.1 stays buildable from its own commits, which this release leaves as they are.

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
