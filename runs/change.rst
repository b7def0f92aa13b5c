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

Run S7: release 1.3
-------------------

S7 is ``make -k -j3 signoff`` from an empty build folder at commit f8b1221, whose ``flow/base.txt`` names release 1.2.1. It builds 1.2.1 again at commit 2965c90 in ``build/base`` (its fourth build, in a fourth folder), checks the checksums, makes the change, fills the GDS, writes the views and signs off with ``--record`` and ``--release``. It started at 06:55 at low priority beside the release runs of 1.2.1 and had not finished when this record was written, so there is no verdict for release 1.3 yet. An earlier start of the same make on the base a5f8bea reproduced the base's databases through the window stage (placement 55928ac8, window stage 779a1b34) before it was stopped when a5f8bea failed sign-off.
