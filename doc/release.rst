Release 1.5
===========

Release 1.5 of Barograph-ETG is release 1.4's design in a new layout that meets two kit rules which sign-off's DRC does not show and which release 1.4's layout broke (runs, Antenna diodes and the ring space). The RTL, registers, ports and every behaviour are release 1.4's.

* Antenna ratios: every signal input of an SRAM or pad cell has an antenna diode of its own beside it, and so has every standard-cell input that an SRAM or pad output drives (Barograph-ETG specification, Antenna diodes). By the kit's antenna deck made strict, which counts the wire and gates inside the SRAMs and lets a diode or driver protect a gate only from the metal layer that joins them, release 1.4 had three SRAM inputs over the cumulative ratio of 200 (225 to 240); run S10's layout has no marker.
* TopMetal2 space beside wide lines (TM2.bR, recommended): the two 10 um core rings stand 5.0 um apart, where they stood 4 um apart along the south and north sides (Barograph-ETG specification, Power). The kit's deck does not flag two wide lines side by side, so an own check runs beside it (``make check-topmetal``).

It is commit f8f18db, and its release run is run S10: the stages built at commit a4186d4 from an empty build folder in a fresh clone, the closing stage run again in that folder at commits feb7330 and 4172843, each time from the same ECO database, and ``make -k -j3 signoff`` at commit 4172843. Commit f8f18db changes only the strict antenna check's script, whose relative report path KLayout could not write in that make; the check and its bad-input test then ran again in the same folder. The release is signed off: S10's whole sign-off run with the release bars ends SIGNOFF PASS for ``barograph`` with 30 checks passing, and every own check passed, the strict antenna check and its test after that fix (runs, Whole sign-off run, Run S10). An earlier sign-off make on the first closing stage's database was stopped after sign-off's electrical check failed on one SRAM address pin, which the closing stage now buffers (runs, Antenna diodes and the ring space, Run S10).

Against release 1.4 (run S9), release 1.5 (run S10) reads, by sign-off's record run unless a figure names an own check:

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (1.4)
     - S10 (1.5)
     - Target
   * - Setup, func and bist, slow / typical / fast
     - +0.308 / +2.495 / +2.961 ns
     - +0.113 / +2.430 / +2.918 ns
     - 0 ns
   * - Setup, capture, slow / typical / fast
     - +0.308 / +2.615 / +3.546 ns
     - +0.113 / +2.570 / +3.499 ns
     - 0 ns
   * - Setup, shift, slow / typical / fast
     - +16.616 / +18.554 / +18.943 ns
     - +16.620 / +18.631 / +18.990 ns
     - 0 ns
   * - Hold, every mode, slow / typical / fast
     - +0.163 / +0.098 / +0.050 ns
     - +0.177 / +0.100 / +0.051 ns
     - 0 ns
   * - Port-register skew, func and capture, slow (sign-off ``clocks``)
     - 0.190 and 0.307 ns
     - 0.202 and 0.374 ns
     - at most 0.5 ns
   * - Event output registers against their forwarded-clock gate, slow (own)
     - -0.072 to +0.238 ns
     - -0.073 to +0.159 ns
     - within 0.5 ns
   * - Tree buffers and area (own)
     - 1,568, 24,371 um2
     - 1,568, 24,371 um2
     - at most 1,600 and 40,000 um2
   * - ``CLK`` register skew and mean insertion, slow (own; sign-off's mean arrival)
     - 0.596 and 3.228 ns (3.025)
     - 0.636 and 3.257 ns (3.052)
     - at most 0.6 and 3.0 ns
   * - Clock group and standard-cell power, full load (own)
     - 6.076 and 17.499 mW
     - 6.071 and 17.512 mW
     - at most 9.5 mW (clock)
   * - Power ratios: armed, one pin, BIST (own)
     - 7.42, 31.63, 13.70%
     - 7.42, 31.65, 13.71%
     - at most 15, 40% (armed, one pin)
   * - Static drop at full load, ``VDD`` and ``VSS`` (own); with the BIST running (own)
     - 0.26% and 0.24%; 0.089%
     - 0.26% and 0.24%; 0.089%
     - 2% at 1.25 times full load; 1.6%
   * - Registers; standard cells and their area
     - 7,679; 44,887 cells, 836,282 um2
     - 7,679; 46,512 cells, 845,543 um2
     -
   * - Antenna diodes (own ``area-breakdown``)
     - 1,176 um2
     - 1,757 cells, 9,564 um2
     -
   * - Routed wire and vias
     - 2,968,353 um, 359,042
     - 2,980,587 um, 362,831
     -
   * - Scan chains
     - 1,918 to 1,920 flops
     - 1,918 to 1,920 flops
     -

Setup at slow is 0.195 ns less, on a path from pin 0's ``state[1]`` to the enable of its gate of sub-channel 2; it still meets its limit. The ``CLK`` register skew at slow, 0.596 ns in release 1.4, reads 0.636 ns and misses its 0.6 ns again, so it is back in ``signoff/pending`` beside the mean insertion; its cause was not traced. Of the 1,757 diodes, 1,609 are the flow's own beside the pins at hard blocks and 148 come from the router's antenna repair. The kit's metal fill in the northeast keep-out is as in release 1.4.

Release 1.4
===========

Release 1.4 of Barograph-ETG keeps every SRAM's pins steady between the edges of its clock in reset too, so that ``RST_N`` may fall at any time without harm to the SRAM contents. A reset during an SPI write of an SRAM word now leaves that word with its old or its new value and every other word as it was, and a reset during a BIST keeps every macro enable low around the change of ``A_BIST_EN`` (Barograph-ETG specification, Resets; runs, SRAM pins in reset). An SRAM write reaches the macro one cycle later than before, which no port shows. The registers, ports and every other behaviour are those of release 1.3, whose BIST fail enable (bit 17 of ``ERROR_ENABLE``) is now built from the RTL, so no spare cell is in use.

It is a new layout, commit 71d4350, and its release run is run S9: the stages built at commit b93c46f from an empty build folder in a fresh clone, and ``make -k -j3 signoff`` then ran in that folder at commit 71d4350. No input of a stage changed between the two commits, which add the bench, the documents and own checks, and no stage ran again. The release is signed off: S9's whole sign-off run with the release bars ends SIGNOFF PASS for ``barograph`` with 30 checks passing, ``lock`` among them, and every own check of the make passed, with make's status 0 (runs, Whole sign-off run, Run S9). ``frozen`` does not apply, since the layout is new. The scripts of release 1.3's metal-only change are kept in ``metal_change/`` and run at commit 4e506b4.

Against release 1.3 (run S8), release 1.4 (run S9) reads, by sign-off's record run unless a figure names an own check:

.. list-table::
   :header-rows: 1

   * - Figure
     - S8 (1.3)
     - S9 (1.4)
     - Target
   * - Setup, func and bist, slow / typical / fast
     - +0.199 / +2.539 / +2.995 ns
     - +0.308 / +2.495 / +2.961 ns
     - 0 ns
   * - Setup, capture, slow / typical / fast
     - +0.199 / +2.681 / +3.565 ns
     - +0.308 / +2.615 / +3.546 ns
     - 0 ns
   * - Setup, shift, slow / typical / fast
     - +16.769 / +18.590 / +18.967 ns
     - +16.616 / +18.554 / +18.943 ns
     - 0 ns
   * - Hold, every mode, slow / typical / fast
     - +0.145 / +0.088 / +0.049 ns
     - +0.163 / +0.098 / +0.050 ns
     - 0 ns
   * - Port-register skew, func and capture, slow (sign-off ``clocks``)
     - 0.214 and 0.444 ns
     - 0.190 and 0.307 ns
     - at most 0.5 ns
   * - Event output registers against their forwarded-clock gate, slow (own)
     - -0.101 to +0.146 ns
     - -0.072 to +0.238 ns
     - within 0.5 ns
   * - Tree buffers and area (own)
     - 1,566, 24,384 um2
     - 1,568, 24,371 um2
     - at most 1,600 and 40,000 um2
   * - ``CLK`` register skew and mean insertion, slow (own; sign-off's mean arrival)
     - 0.613 and 3.245 ns (3.041)
     - 0.596 and 3.228 ns (3.025)
     - at most 0.6 and 3.0 ns
   * - Clock group and standard-cell power, full load (own)
     - 6.140 and 17.438 mW
     - 6.076 and 17.499 mW
     - at most 9.5 mW (clock)
   * - Power ratios: armed, one pin, BIST (own)
     - 8.32, 32.29, 14.30%
     - 7.42, 31.63, 13.70%
     - at most 15, 40% (armed, one pin)
   * - Static drop at full load, ``VDD`` and ``VSS`` (own); with the BIST running (own)
     - 0.26% and 0.23%
     - 0.26% and 0.24%; 0.089%
     - 2% at 1.25 times full load; 1.6%
   * - Registers; standard cells and their area
     - 7,667; 44,611 cells, 833,445 um2
     - 7,679; 44,887 cells, 836,282 um2
     -
   * - Routed wire and vias
     - 2,996,891 um, 360,146
     - 2,968,353 um, 359,042
     -
   * - Scan chains
     - 1,916 to 1,917 flops
     - 1,918 to 1,920 flops
     -

Eight of the 12 new registers are the write stages. The area by class in the final database is logic 232,570 um2, flops 487,716, clock gates 8,729, tree 24,371, balancing 2,428, hold 6,408, window 7,080, repair 50,731, ties 6,931, antenna 1,176 and spares 8,143 (``make area-breakdown``). Ties take 3,135 um2 more than in release 1.3, because every register without a reset holds its ``RESET_B`` on a tie cell, as the kit has no register without one.

The ``CLK`` register skew now meets its target by the own script, and its row in ``signoff/pending`` is gone. The mean insertion (3.228 ns by the own script, 3.025 ns by sign-off's mean ``CLK`` arrival) still misses 3.0 ns and stays there. The kit's metal fill still lands in the northeast keep-out.

Release 1.3
===========

Release 1.3 of Barograph-ETG adds bit 17 of ``ERROR_ENABLE`` (BIST fail) to release 1.2.1, made in metal on its spare cells (Barograph-ETG interface, Registers; runs, A metal-only change). It is commit 4e506b4, and its release run is run S8: one ``make -k -j3 signoff`` from an empty build folder in a fresh clone at that commit. That make built release 1.2.1 again at its commit 2965c90 in a folder of its own, checked its final database and DEF against the checksums in ``flow/base.txt`` (now ``metal_change/base.txt``), made the change (``flow/change.tcl`` at that commit, now in ``metal_change/``), filled and sealed the GDS, wrote the views and ran sign-off with ``--record`` and then with ``--release``. The release is signed off: S8's whole sign-off run with the release bars ends SIGNOFF PASS for ``barograph`` with 31 checks passing, ``frozen`` and ``lock`` among them, and every own check of the make passed, with make's status 0 (runs, Whole sign-off run, Run S8). Run S7, an earlier build of the same change at commit ca88f9e, also passed sign-off, but one of its own checks began to build the flow again and was stopped (runs, A metal-only change, Run S7).

Firmware that wants a memory fault on ``ERROR`` writes ``ERROR_ENABLE`` with bit 17 set and the flag enables that it keeps, 0x0003FFFF for all. Firmware that never writes the bit sees no change, since it resets to 0; bits 31:18 still read 0.

The change adds, removes, moves and resizes no cell. It uses 17 of the 612 spare cells, in three groups one above the other at x = 1,521 to 1,523 um: groups 30 and 38 of the shared logic, centred at y = 1,172 and 1,406 um, and group 46 of pin 3's region at y = 1,641 um (integration notes, Spare cells, whose table marks the cells in use):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - 38
     - ``spare_38_flop`` (``sg13g2_sdfrbpq_1``), ``_nand2``, ``_nor2``, ``_xor2``, ``_inv_0``, ``_a21oi``, ``_mux2``
     - bit 17, clocked from leaf ``clknet_273`` of the ``ERROR_ENABLE`` clock gate (7 loads of 8), reset by the core reset, on scan chain 3 after bit 16; its read-back into ``bus_rdata[17]``; the enable and the OR into ``ERROR``
   * - 30
     - ``spare_30_nor2``, ``_mux2``, ``_inv_0``, ``_nand2``, ``_inv_1``
     - any BIST fail bit of pins 0 and 1
   * - 46
     - ``spare_46_nor2``, ``_mux2``, ``_inv_0``, ``_nand2``, ``_inv_1``
     - any BIST fail bit of pins 2 and 3

The change routes 41 nets again on Metal1 to Metal5, and scan chain 3 grows from 1,916 to 1,917 flops. Sign-off's frozen check, started from release 1.2.1's final database, counts 0 cells added, removed, resized and moved and no change on the base layers, pins, pin order, outline or top metals. The masks that change are those of the metal and via layers that the layer difference lists (Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5); no front-end layer and no top metal changes. Metal2's own fill squares stand on one grid from this release on (runs, A layout that rebuilds, Trial T31), so that Metal2's fill differs from 1.2.1's over the whole die, where the wiring differs only around the change.

Against release 1.2.1 (run R8), release 1.3 (run S8) reads, by sign-off's record run unless a figure names an own check:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (1.2.1)
     - S8 (1.3)
     - Target
   * - Setup, func and bist, slow / typical / fast
     - +0.221 / +2.536 / +2.994 ns
     - +0.199 / +2.539 / +2.995 ns
     - 0 ns
   * - Setup, capture, slow / typical / fast
     - +0.221 / +2.679 / +3.564 ns
     - +0.199 / +2.681 / +3.565 ns
     - 0 ns
   * - Setup, shift, slow / typical / fast
     - +16.769 / +18.592 / +18.968 ns
     - +16.769 / +18.590 / +18.967 ns
     - 0 ns
   * - Hold, every mode, slow / typical / fast
     - +0.145 / +0.088 / +0.049 ns
     - +0.145 / +0.088 / +0.049 ns
     - 0 ns
   * - Port-register skew, func and capture, slow (sign-off ``clocks``)
     - 0.214 and 0.447 ns
     - 0.214 and 0.444 ns
     - at most 0.5 ns
   * - Event output registers against their forwarded-clock gate, slow (own)
     - -0.097 to +0.149 ns
     - -0.101 to +0.146 ns
     - within 0.5 ns
   * - Tree buffers and area (own)
     - 1,566, 24,384 um2
     - 1,566, 24,384 um2
     - at most 1,600 and 40,000 um2
   * - ``CLK`` register skew and mean insertion, slow (own; sign-off's arrivals)
     - 0.613 and 3.245 ns (0.580 and 3.041)
     - 0.613 and 3.245 ns (0.580 and 3.041)
     - at most 0.6 and 3.0 ns, pending
   * - Clock group and standard-cell power, full load (own)
     - 6.140 and 17.437 mW
     - 6.140 and 17.438 mW
     - at most 9.5 mW (clock)
   * - Power ratios: armed, one pin, BIST (own)
     - 8.32, 32.29, 14.06%
     - 8.32, 32.29, 14.30%
     - at most 15, 40% (armed, one pin)
   * - Static drop at full load, ``VDD`` and ``VSS`` (own)
     - 0.26% and 0.23%
     - 0.26% and 0.23%
     - 2% at 1.25 times full load
   * - Registers; standard cells and their area
     - 7,666; 44,611 cells, 833,445 um2
     - 7,667; 44,611 cells, 833,445 um2
     -
   * - Routed wire and vias
     - 2,994,009 um, 360,048
     - 2,996,891 um, 360,146
     -

The area by class is the same cell for cell, since the change adds none: logic 232,016 um2, flops 486,896, clock gates 8,729, tree 24,384, balancing 2,332, hold 7,437, window 7,325, repair 51,141, ties 3,796, antenna 1,246 and spares 8,143 (``make area-breakdown``, final database, R8 and S8 alike). The BIST ratio rises because the bench's ``bist`` run of 1.3 is longer (952.8 us where 1.2.1's took 719.6): it also starts the BIST a second time to see ``ERROR`` fall, which lowers the share of the run spent in reset. Setup at slow is 21 ps less on the same worst path, from the BIST controller's ``phase[1]`` to pin 2's gate of sub-channel 3. Its wires are unchanged, but its net behind ``rebuffer6893``, which runs 30 um from the change's new wires in the middle of the die, reads 127.6 fF where it read 122.9 (sign-off's extraction). No other figure moves by more than 5 ps.

Known limits of release 1.3 are those of release 1.2.1 (Known limits below), whose layout it keeps: the clock tree's mean insertion (3.245 ns by the own script, 3.041 ns by sign-off's arrivals) and the skew over the ``CLK`` registers (0.613 ns by the own script, 0.580 ns by sign-off's arrivals) miss the project's targets of 3.0 and 0.6 ns and stand in ``signoff/pending``, and the kit's metal fill lands in the northeast keep-out. The Metal2 fill squares of 1.2.1 that stood too close are gone in 1.3.

Release 1.2.1
=============

Release 1.2.1 of Barograph-ETG is release 1.2's design and RTL built by a flow that repeats its layout bit for bit. It is commit 2965c90, and its release run is run R8: ``make -k -j3 signoff`` from an empty build folder in a fresh clone at that commit. The release is signed off: R8's whole sign-off run with the release bars ends SIGNOFF PASS for ``barograph`` with 29 checks passing, and every own check of the make passed (runs, Whole sign-off run, Run R8). R8's make stopped once, in the seal-ring step, when another KLayout run on the machine removed the kit's temporary file under it; the same make, started again in the same folder with a temporary folder of its own, found every stage up to date and went on from there (runs, A layout that rebuilds, Runs R8 and R9). Run R9 built the same commit in another clone by one make from start to end, which ended with status 0 and SIGNOFF PASS with the release bars and 29 checks; its final database and DEF are R8's, and so is every figure below. ``lock`` was not applicable in R8, whose clone had no lock folder beside it; ``signoff run --only lock`` in a clone of 2965c90 beside the lock passed (2 of 2).

R8's final database and DEF equal those of runs R7 and S6, built at the same commit on an earlier machine, of run R9 and of the base builds of runs S7 and S8: six builds in six folders, on two machines, give one layout, and R8 and R9 give one GDS by an XOR on every layer. R7's and S6's own sign-off runs went with their machine before they ended.

It replaces release 1.2 as the layout whose base layers later fixes keep, because it rebuilds from committed files: release 1.2's layout (run S3) cannot, since the flow ordered the tree stage's gates by their memory addresses and two builds of one commit parted there (runs, A layout that rebuilds). The checksums of release 1.2.1's final database and DEF are in ``metal_change/base.txt`` (``flow/base.txt`` at commit 4e506b4):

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

Against release 1.2 (run S3), release 1.2.1 (run R8, the same layout as R7 and S6) reads, at slow and by the own scripts unless a figure names sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (1.2)
     - R8 (1.2.1)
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
   * - Setup, func and bist, slow / typical / fast (sign-off)
     - +0.359 / +2.517 / +2.981 ns
     - +0.221 / +2.536 / +2.994 ns
     - 0 ns
   * - Setup, capture, slow / typical / fast (sign-off)
     - +0.359 / +2.620 / +3.525 ns
     - +0.221 / +2.679 / +3.564 ns
     - 0 ns
   * - Setup, shift, slow (sign-off)
     - +16.562 ns
     - +16.769 ns
     - 0 ns
   * - Hold, every mode, slow / typical / fast (sign-off)
     - +0.145 / +0.082 / +0.035 ns
     - +0.145 / +0.088 / +0.049 ns
     - 0 ns
   * - Port-register skew, func and capture, slow (sign-off)
     - 0.197 and 0.452 ns
     - 0.214 and 0.447 ns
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

* The clock tree's mean insertion at slow misses the project's target of 3.0 ns, as in release 1.2 (3.245 ns by the own clock-arrival script and 3.041 ns by sign-off's arrivals in run R8, against 3.0 ns). The row in ``signoff/pending`` gives the cause.
* The skew over the ``CLK`` registers at slow is 0.613 ns by the own clock-arrival script, against the project's target of 0.6 ns (0.580 ns by sign-off's arrivals; S3 read 0.588 and 0.554). The tree is release 1.2's, and the gate rows that the tree stage now sets in name order legalize a little otherwise; the latest register, pin 1's ``g_sram[1].rdata[8]``, is clocked at 3.555 ns. No sign-off check judges it, and no attempt has been made on it, since any attempt changes the base layers; it stands in ``signoff/pending``.
* Our own Metal2 fill squares can stand 0.3 um apart where two parts of a tile's free area meet (11 markers of the kit's extra rule ``M2Fil.b`` on S5's layout in trial T29, and 11 pairs in R8's GDS). The release run does not run the kit's extra rules above 10,000 cells (runs, A layout that rebuilds, Trial T29). Release 1.3 puts the squares on one grid, and sign-off's DRC with the extra rules found nothing on that fill (trial T31).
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
