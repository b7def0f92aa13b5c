A metal-only change: the BIST fail enable
========================================

The card reads each part's ``ERROR`` line, and its firmware wants a memory fault seen there without polling ``STATUS`` over SPI. ``ERROR_ENABLE`` gains bit 17 (BIST fail), which resets to 0. While it is 1, ``ERROR`` is also 1 whenever a BIST fail bit of ``STATUS`` is set (Barograph-ETG interface, Registers). Release 1.3 makes the change in metal on release 1.2.1's spare cells, so that the base layers of 1.2.1 stay.

Logic
-----

In the RTL the change is three lines of ``chip_regs``: the register grows to 18 bits, bit 17 reads back, and the ``ERROR`` register takes ``|bist_fail & error_enable[17]`` into its OR. Synthesis puts ``ERROR_ENABLE`` behind a clock gate (``_1356_``) whose enable is the write strobe, so the new bit needs no multiplexer: a spare flop on a leaf of that gate's tree takes ``acc_wdata[17]`` directly. In the netlist:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Nets tapped
   * - bit 17, reset 0, scan-linked after bit 16
     - ``spare_38_flop``
     - leaf ``clknet_273`` of the gated clock, ``acc_wdata[17]``, the reset and scan-enable nets of bit 16, bit 16's output (scan in), and the link to the next flop (scan out)
   * - read-back into ``bus_rdata[17]``
     - ``spare_38_nand2``, ``_nor2``, ``_xor2``
     - ``access_valid``, the address decode ``_0802_`` (low at 0x0004), the old input of ``bus_rdata[17]``
   * - any fail bit of the south pins (0 and 1)
     - ``spare_30_nor2``, ``_mux2``, ``_inv_0``, ``_nand2``, ``_inv_1``
     - ``bist_fail[0]`` to ``[3]``
   * - any fail bit of the north pins (2 and 3)
     - ``spare_46_nor2``, ``_mux2``, ``_inv_0``, ``_nand2``, ``_inv_1``
     - ``bist_fail[4]`` to ``[7]``
   * - enable and OR into ``ERROR``
     - ``spare_38_inv_0``, ``_a21oi``, ``_mux2``
     - the output of the old OR gate (``_1209_``), ahead of the repeaters to the ``ERROR`` register

The read-back uses an XOR as an OR, because the old bit 17 of the read word is 0 whenever the new term is 1 (``STATUS`` and ``ERROR_ENABLE`` are different addresses). A multiplexer whose select also drives its ``A1`` input is an OR. Sign-off's equivalence check proves each against the new RTL's synthesised netlist, register by register.

The change stage
----------------

``flow/change.tcl`` reads the base's final database, finds each register and net by its name in the base, and checks that the decode gate ``_0802_`` reaches the ``ERROR_ENABLE`` clock gate. It takes each spare from the group nearest to its nets, cuts all of its inputs from their ties and wires them, routes the touched nets on Metal1 to Metal5, and follows the scan chain from the new flop to its scan-out mux, to write the chain report with that chain one flop longer. It adds, removes, moves and resizes no cell, fillers included. ``make signoff`` runs it when ``flow/base.txt`` names a base commit: the base is built at that commit in ``build/base`` by its own make, and its final database must match the recorded checksums before the stage starts.

Trial T25: the stage on S3's final database
-------------------------------------------

The stage was developed on S3's final database, whose synthesised names are those of 1.2.1. Seven variants ran (``/var/cache/barograph/c1`` to ``c7``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Spares
     - Result
   * - c1, c2: spares of the group nearest to bit 16, ``OR`` of the fail bits in a tree of NOR, NAND and multiplexers
     - 13 in 5 groups
     - no DRC, 3 antenna violations (``access_addr[9]``, which detailed routing had moved, ``bist_fail[7]`` and ``bist_fail_none_3``); jumpers after detailed routing changed nothing
   * - c3: wires of nets that only gained a load kept
     - 13
     - 3,207 DRC violations in the first iteration, then ``DRT-1231`` (a pin without access), stopped
   * - c4: jumpers at the global route, then each violator routed again with jumpers
     - 13
     - two violators cleared by routing again; ``bist_fail_none_3`` (467 um to one NAND input) stayed over in three rounds
   * - c5, c6: spares chosen near their own nets; wider margins for the jumpers
     - 13
     - ``bist_fail_none_3`` at 205 against 200 on Metal4 (stopped); the global router found no violation at any margin, so it inserted no jumper
   * - c7: the south and north fail bits combined in the groups next to the register, every new net 275 um or shorter
     - 17 in 3 groups
     - no DRC after four iterations, no antenna violation, 41 nets routed again

Every new net of c7 is under 275 um, and a NAND or NOR input at the end of 470 um of Metal4 was what broke the antenna rule before. On c7 the own checks and sign-off's read:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.sh``, c7's chain report)
     - PASS, chain 3 at 1,917 flops, 0 of 256 bits wrong in every chain
   * - sign-off ``equiv`` (new RTL's synthesised netlist)
     - PASS, 6 of 6
   * - sign-off ``rtl`` (new RTL)
     - PASS, 6 of 6
   * - sign-off ``gatesim`` (the bench with the new checks)
     - PASS, 24 of 24
   * - sign-off ``antenna``
     - PASS
   * - sign-off ``frozen`` against S3's final database (base layers, pins, pin order, outline, top metals)
     - PASS, 8 of 8
   * - setup and hold through the 17 spares, own extraction, func
     - setup +2.381 ns at slow, hold +0.547 ns at slow and +0.175 ns at fast

The first ``frozen`` run listed Metal1 to Metal5 and their vias under ``layers``, which names the layers that must not change, and failed on every one of them as it should. The configuration now keeps the top metals there. Detailed routing also moved the wires of a few nets that the stage did not touch (``net3627``, a Via4 in c7), to clear its own violations; ``frozen`` counts these among the rerouted nets.

Trial T30: the stage on release 1.2.1
-------------------------------------

The same stage ran on run R7's final database, which is release 1.2.1's (``/var/cache/barograph/c9``). It took the same 17 spares and routed 41 nets again; detailed routing went from 131 violations to none in four iterations, and no antenna rule broke::

    CHANGE antennas: 0 violations
    CHANGE 17 spare cells, 41 nets routed again, bit 17 clocked from clknet_273 (7 loads)
    CHANGE scan link: spare_38_flop after u_core.u_chip_regs.error_enable\[16\]$_DFF_PN1_, ahead of hold7220

On the result, the scan shift passed through every chain with chain 3 at 1,917 flops, and sign-off's checks read::

    PASS  equiv        6 of 6 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  frozen       8 of 8 items passed, 75 s

with ``frozen`` started from release 1.2.1's final database (base layers, pins, pin order, outline and the top metals kept). ``rtl`` and ``gatesim`` were run on T25's c7 and c8 and not again here.

Run S7: the first release run of 1.3
------------------------------------

S7 was ``make -k -j3 signoff`` from an empty build folder at commit f8b1221, whose ``flow/base.txt`` names release 1.2.1. Its first start, beside the release runs of 1.2.1, went with the machine that ran them. It was started again on the new machine at commit ca88f9e, which differs from f8b1221 only in records and ``signoff/pending``, in a fresh clone (``/var/tmp/barograph/clones/s7``, build folder ``/var/cache/barograph/s7/build``, a bare environment with a 40-byte variable). It built 1.2.1 again at commit 2965c90 in ``build/base``, and the checksums held::

    cd build/base/build/flow/final && sha256sum -c .../build/flow/base.sha256
    barograph_chip.odb: OK
    barograph_chip.def: OK

The change stage then took the 17 spares of trial T30 and routed the same 41 nets again::

    CHANGE scan chain 3: 1916 flops in the base, 1917 now, 1894 links from bit 17 to its tail
    CHANGE antennas: 0 violations
    CHANGE 17 spare cells, 41 nets routed again, bit 17 clocked from clknet_273 (7 loads)
    CHANGE scan link: spare_38_flop after u_core.u_chip_regs.error_enable\[16\]$_DFF_PN1_, ahead of hold7220

and the whole sign-off run with the release bars gave::

    PASS  equiv        6 of 6 items passed, 416 s
    PASS  frozen       8 of 8 items passed, 424 s
    PASS  gatesim      24 of 24 items passed, 750 s
    PASS  rtl          6 of 6 items passed, 1142 s
    PASS  lvs          24 of 24 items passed, 1885 s
    PASS  drc          3 of 3 items passed, 2339 s
    SIGNOFF PASS barograph: 30 passed; not applicable: lock, rebuilt, levels, faults

``frozen`` counted 0 cells added, removed, resized and moved and 52 nets routed again (the stage's 41 and 11 whose wires detailed routing moved), with no change on the base layers, pins, pin order, outline or top metals. ``lock`` reads a lock folder beside the clone, which this clone did not have.

S7 is not the release, because one own check started to build the whole flow again. The check of the SRAM enables on the final netlist calls make again with other goals, and that make did not see the change mode, which follows the goals of the make that is called: it found no stage database in the change's own build folder and began to build them all, from floorplan on. It had rebuilt floorplan to global route in 28 minutes, and was routing, when it was stopped; S7's final database was not written again (its time stayed at 09:45). The make ended with status 2 on that check alone. Make now exports the mode to every make that it calls (commit 4e506b4). With it, ``make -n`` of the same check in a clone beside S7's build folder plans no stage from floorplan to the closing stage, where without it it plans them all.

The layer difference between the base's GDS and S7's (``make layer-diff``, ``scripts/gds_layer_diff.py``)::

    GDS_DIFF 8/0 Metal1 drawing 10 shapes differ
    GDS_DIFF 10/0 Metal2 drawing 1807 shapes differ
    GDS_DIFF 10/22 Metal2 fill 8891 shapes differ
    GDS_DIFF 19/0 Via1 drawing 108 shapes differ
    GDS_DIFF 29/0 Via2 drawing 262 shapes differ
    GDS_DIFF 30/0 Metal3 drawing 639 shapes differ
    GDS_DIFF 30/22 Metal3 fill 129 shapes differ
    GDS_DIFF 49/0 Via3 drawing 61 shapes differ
    GDS_DIFF 50/0 Metal4 drawing 139 shapes differ
    GDS_DIFF 50/22 Metal4 fill 23 shapes differ
    GDS_DIFF 66/0 Via4 drawing 18 shapes differ
    GDS_DIFF 67/0 Metal5 drawing 29 shapes differ
    GDS_DIFF 67/22 Metal5 fill 3 shapes differ
    GDS_DIFF PASS 13 layers differ, all metal or via

Run S8: release 1.3
-------------------

S8 is ``make -k -j3 signoff`` from an empty build folder at commit 4e506b4, in a fresh clone beside the lock folder (``/work/s8``, build folder ``/var/cache/barograph/s8/build``). It differs from S7's commit in the make's export of the change mode, in a temporary folder of its own for each KLayout step and in one grid for Metal2's own fill (runs, A layout that rebuilds, Trials T31 and T32). The base, built at 2965c90 in ``build/base``, matched its checksums::

    barograph_chip.odb: OK
    barograph_chip.def: OK

The change stage read as in S7 and trial T30::

    CHANGE scan chain 3: 1916 flops in the base, 1917 now, 1894 links from bit 17 to its tail
    CHANGE antennas: 0 violations
    CHANGE 17 spare cells, 41 nets routed again, bit 17 clocked from clknet_273 (7 loads)
    CHANGE scan link: spare_38_flop after u_core.u_chip_regs.error_enable\[16\]$_DFF_PN1_, ahead of hold7220

Sign-off's ``frozen`` check, started from the base's final database, counted cells added 0, cells removed 0, cells resized 0, cells moved 0, nets rerouted 52, with no change on the base layers, pins, pin order, outline or top metals. The whole run with the release bars ended SIGNOFF PASS with 31 checks (runs, Whole sign-off run, Run S8), and the make ended with status 0. The layers that differ between release 1.2.1's GDS and S8's (``make layer-diff``)::

    GDS_DIFF 8/0 Metal1 drawing 10 shapes differ
    GDS_DIFF 10/0 Metal2 drawing 1785 shapes differ
    GDS_DIFF 10/22 Metal2 fill 381215 shapes differ
    GDS_DIFF 19/0 Via1 drawing 108 shapes differ
    GDS_DIFF 29/0 Via2 drawing 262 shapes differ
    GDS_DIFF 30/0 Metal3 drawing 639 shapes differ
    GDS_DIFF 30/22 Metal3 fill 129 shapes differ
    GDS_DIFF 49/0 Via3 drawing 61 shapes differ
    GDS_DIFF 50/0 Metal4 drawing 139 shapes differ
    GDS_DIFF 50/22 Metal4 fill 23 shapes differ
    GDS_DIFF 66/0 Via4 drawing 18 shapes differ
    GDS_DIFF 67/0 Metal5 drawing 29 shapes differ
    GDS_DIFF 67/22 Metal5 fill 3 shapes differ
    GDS_DIFF PASS 13 layers differ, all metal or via

Metal2's fill differs in many more shapes than in S7, since every own Metal2 square now stands on one grid. No front-end layer, no top metal and no other layer differs. S8's changed database equals S7's (sha256 dad7462a), yet KLayout's XOR counts 1,785 differing Metal2 drawing shapes here and 1,807 in S7; the count is of the XOR's polygons, and the cause of the difference was not traced.
