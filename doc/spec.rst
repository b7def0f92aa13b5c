Barograph-ETG specification
===========================

Barograph-ETG drives the pin electronics of four tester pins on a channel card. Each pin plays ``SUBCH_PER_PIN`` sub-channels (4 in this build) of timed event records out of its own two 1024x32 SRAMs, merges them into at most one event per cycle, and hands the event code and a 7-bit fine residue to the card's vernier on the 10 ns grid of ``CLK``. The chip is one flat level, ``barograph``, built in IHP SG13G2 with its pad ring: top module ``barograph_chip``, which holds the pads and ``barograph_core``.

What is seen at the ports and registers is in the Barograph-ETG interface document. This page describes how the chip does it and why it is sized as it is.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Per
     - Job
   * - ``sram_wrap``
     - SRAM
     - the macro ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, the register that drives its inputs, and the read-data register at its outputs
   * - ``read_arbiter``
     - SRAM
     - grants SPI accesses (idle pin) and prefetch reads, and enables the macro only in cycles that read or write
   * - ``subch_reader``
     - sub-channel
     - walks record indices with the loop registers and issues one read per cycle while it has credit
   * - ``ts_accum``
     - sub-channel
     - adds each record's delta to the 40-bit running time, drops none records and same-cycle events, and checks the loop marker
   * - ``prefetch_fifo``
     - sub-channel
     - six entries of event time and code (42 bits), the head register with its ``due`` and ``late`` bits among them
   * - ``merge``
     - pin
     - retires every due or late head and issues the earliest due event
   * - ``out_stage``
     - pin
     - registered code and fine residue next to the pads
   * - ``pin_ctrl``
     - pin
     - pin state, cycle counter, clock-gate enables, the pin's registers and sticky flags
   * - ``pin_slice``
     - pin
     - the units above for one pin, with its two ``mbist_collar`` instances
   * - ``spi_slave``
     - chip
     - the SPI frame in the ``SCLK`` domain, with the held request word and the returned read word
   * - ``spi_bridge``
     - chip
     - carries requests to ``CLK`` and read data back, by toggles through ``sync_2ff``
   * - ``chip_regs``
     - chip
     - decodes accesses, holds ``COMMAND``, ``STATUS``, ``FLAGS`` and ``ERROR_ENABLE``, and drives ``ERROR``
   * - ``start_ctrl``
     - chip
     - the frame phase, the ``START`` capture register and the run broadcast
   * - ``mbist_ctrl``
     - chip
     - the March C- sequence, one pin's pair of SRAMs at a time
   * - ``mbist_collar``
     - SRAM
     - registers the broadcast onto the macro's BIST port, expands the pattern bit and compares read data
   * - ``test_mux``
     - chip
     - scan-out onto ``MISO``, ``ERROR``, ``P0_CODE[0]`` and ``P2_CODE[0]`` in scan mode
   * - ``cg_cell``, ``sync_2ff``, ``reset_sync``, ``clk_mux_cell``
     - wrappers
     - clock gate (``sg13g2_slgcp_1``), two-flop synchronizer, reset release register, clock mux

Data flow of a pin
------------------

Records leave an SRAM's read-data register into the ``ts_accum`` of the sub-channel that asked for them. ``ts_accum`` turns each record into an absolute event time, so the prefetch FIFO holds only events that will play. None records and records dropped in ``ts_accum`` never take a FIFO entry or a merge cycle. The merge sees one head per sub-channel and, in each cycle, retires every head that is due or late and issues at most one of them.

The pipeline of one record, with the cycle in which each step happens:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``read_arbiter`` grants the sub-channel's request, which ``subch_reader`` raised from its registered index
   * - 1
     - ``sram_wrap``'s input register holds address and enable; the macro samples them at the end of the cycle
   * - 2
     - the macro's output settles (7.5 ns at the slow corner) into the read-data register
   * - 3
     - ``ts_accum`` adds the delta and tests the cycle against the previous event; its output register loads
   * - 4
     - the FIFO writes the event (or the head register takes it directly when the FIFO is empty)
   * - 5
     - at the earliest, the head is popped by the merge and its credit returns to the reader

Credits
~~~~~~~

A reader may issue a read only while it holds a credit, and it starts with one credit per FIFO entry. A credit returns when the merge pops the entry, or when ``ts_accum`` consumes a record that takes no entry (none, dropped or rejected). From a grant to the earliest pop of the same record is five cycles (grant, input register, macro, read-data register and ``ts_accum``, FIFO write), and the pop's credit can be granted again in the cycle after it, so a sub-channel that is read every cycle needs five credits in flight and one in hand. A credit that ``ts_accum`` consumes returns at the end of cycle 3. The FIFO has six entries, one more than the loop, so that a lone sub-channel on one SRAM reads every cycle and never starves while its events are due one per cycle. This is the depth that the design review's finding R2 asks for.

Running time and wrap
~~~~~~~~~~~~~~~~~~~~~

Times are 40 bits: a 33-bit coarse cycle and a 7-bit fine residue, kept modulo 2^40. The pin's cycle counter is 33 bits and wraps. Comparisons between a time and the counter use the wrapped 33-bit difference *d* = coarse - counter: ``due`` is *d* = 0, ``late`` is bit 32 of *d* set (the head is up to 2^32 cycles behind). A reader pauses while *d* for its running time, taken at ``ts_accum``'s output, lies in [2^31, 2^32), which bounds how far ahead a stored event can be and keeps the late test true. Without this rule a stream of over 2^33 cycles (86 s) would see its next events as late and lose them.

``pin_ctrl`` holds the counter plus one in a register rather than the counter itself, because every ``due`` and ``late`` bit is compared against it. It is 0 while the counter would hold all ones. The pause test takes *d* from the same register, with both limits one lower, and is registered, so a reader stops one cycle after the lead is reached.

Merge loop
~~~~~~~~~~

The merge is the one loop of a cycle in the pin. It holds no adder and no 40-bit comparator. Each head register carries its time and code and two registered bits:

- ``due``: the head's coarse time equals the counter in this cycle;
- ``late``: the head's coarse time lies behind the counter.

Both are computed one cycle ahead, from the registered time of the head and of the FIFO entry behind it against the counter plus one, so that the entry that moves up after a pop arrives with correct bits. In each cycle of RUNNING:

#. every head with ``late`` set retires and sets the late flag;
#. among heads with ``due`` set, the lowest fine residue is issued, ties going to the lower sub-channel, and the others retire with the drop flag;
#. every retired head pops its FIFO.

The issue register feeds ``out_stage``, whose registers sit by the pads. A cycle with no issue shows code 00 and fine 0.

Same-cycle events in one sub-channel are dropped in ``ts_accum``. Rather than the coarse time of the sub-channel's previous event, it keeps the fine steps left in that event's cycle (128 less its fine residue, less every delta since), and an event whose delta is below that count falls in the same cycle. The test is then an 8-bit compare beside the 40-bit adder instead of a 33-bit equality behind it. Together with the merge this drops exactly the later event of any two in one cycle, and only between events: a none record advances the time and is never compared.

Reader and arbiter
~~~~~~~~~~~~~~~~~~

``subch_reader`` holds the record index and the jumps left. From index *i* it goes to ``LOOP_START`` if *i* is ``LOOP_END`` and jumps remain, else it ends if *i* is ``STREAM_END``, else to *i* + 1. It issues one read a cycle while it has credit, has not ended and is not paused, without waiting for read data. A sub-channel has ended once its walk is done and every credit is back. None records return their credit as ``ts_accum`` consumes them, so a stream that closes with none records ends when its last event pops, and not at the running time that those records reach. A pause still holds the end back: a stream whose none records carry its running time 2^31 cycles or more ahead pauses like any other, and ends only after the counter has caught up and its last record is read. When ``ts_accum`` finds a marker error it ends the sub-channel: the reads already in flight are discarded as they arrive, and their credits are returned.

``read_arbiter`` serves the sub-channels of one SRAM. Each sub-channel's running time is compared in registered form (the wrapped difference of the two running times, one cycle old), and the earlier one wins, ties going to the lower index. A sub-channel whose none records carry its running time past that of a due sub-channel gives way to it. The macro's ``A_MEN`` is high only in cycles that read or write (an RTL assertion checks it at every macro). An SPI access is granted only while the pin is IDLE, when no prefetch runs, so the two never meet.

Start
~~~~~

``start_ctrl`` keeps a frame-phase bit that starts after ``RST_N`` is released and toggles every cycle. ``START`` is loaded into the capture register only on the edges of even cycles, the second edge of its two-cycle window, so the capture register sees a value that has been stable for at least 8 ns. This is what makes the two-cycle timing path true, and an assertion in ``start_ctrl`` checks that the capture register loads only on those edges. The pipeline from ``START`` to the pads:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2*k*
     - the card launches ``START`` 2 to 12 ns later
   * - 2*k* + 2
     - capture register loads ``START``
   * - 2*k* + 3
     - the run pulse register, broadcast to all pins
   * - 2*k* + 4
     - each ARMED pin enters RUNNING and its counter goes from all ones to 0; its heads are due already, because while ARMED the counter holds all ones and ``due`` is computed against the counter plus one, which is 0
   * - 2*k* + 5
     - the merge's issue register
   * - 2*k* + 6
     - ``out_stage`` drives the pads

The latency is six cycles, within the limit of eight, with no synchronizer or arbitration on the way, so it is the same on every part. ``RST_N`` release is timed as a synchronous input for the same reason: a synchronizer on it could make two parts disagree on the frame phase by a cycle.

Register and SRAM access
------------------------

An SPI frame is assembled in ``spi_slave`` on ``SCLK``. ``spi_slave`` loads the held request word (write flag, 16-bit address, 32-bit data) in two steps: the write flag and address at edge 24 of a read or write, the data at edge 56 of a write. It flips its request toggle at edge 24 of a read and at edge 56 of a write. ``spi_bridge`` synchronizes the toggle into ``CLK`` with ``sync_2ff`` and, on its change, marks one cycle (``bus_valid``) in which ``chip_regs`` takes the held word into its access registers, through the ``chip_regs`` clock gate. The held word is stable for the whole crossing, because the next frame cannot change it for at least 24 ``SCLK`` cycles. ``chip_regs`` decodes it: chip registers directly, pin registers and SRAM words through the pin's access port. An SRAM write waits one cycle in ``sram_wrap`` before it reaches the macro, so that a reset can drop it whole (see Resets). Read data returns as a held word and a toggle, synchronized into ``SCLK`` during the eight dummy clocks of a read, and is loaded into the ``MISO`` shift register at edge 32.

At 25 MHz ``SCLK`` we count the worst read, an SRAM word, in ``CLK`` edges after edge 24 flips the request toggle:

.. list-table::
   :header-rows: 1

   * - ``CLK`` edges
     - Step
   * - 1 to 3
     - ``sync_2ff`` passes the toggle (the third edge only when the first stage goes metastable)
   * - 4
     - ``chip_regs`` takes the held word
   * - 5
     - ``acc_valid`` to the pin
   * - 6 to 13
     - the pin completes, at most eight cycles later
   * - 14
     - ``chip_regs`` loads its read word and raises ``bus_done``
   * - 15
     - ``spi_bridge`` flips the return toggle

That is at most 150 ns, before edge 28 at 160 ns. The return toggle needs two ``SCLK`` edges to pass its synchronizer (28 and 29), so it is visible from edge 30, and edge 32 loads the read word. The toggle would still be in time if it reached the synchronizer just before edge 30 (240 ns), which leaves about 90 ns of margin. For a chip register the return toggle flips at edge 6, and the read is visible from edge 28.

A ``STOP`` write goes the same way after edge 56. ``chip_regs`` registers the stop strobe on ``CLK`` edge 5 at the latest, and on edge 6 the pin enters IDLE and ``out_stage`` is cleared. An event launched by edge 5 can therefore still reach the pads, and none launched later. Without a metastable first stage everything happens one edge earlier.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on one pin's two SRAMs at a time, pins 0 to 3 in turn, so that no more than two macros are active at once (design review finding R11). It broadcasts the BIST enable of the pin under test, the memory, write and read enables, the address, the pattern bit to write and the bit expected on a read. Each ``mbist_collar`` registers these onto its macro's ``A_BIST_*`` pins, writes the pattern bit to all 32 bits, carries the expected bit along with each read, compares the read-data register with it three cycles after the read is broadcast, and keeps a sticky fail bit. The fail bit holds a read's result four cycles after its broadcast. Every macro enable is held low in the cycle before a change of ``A_BIST_EN``, in the cycle of the change and in the cycle after it, as the macro's datasheet requires, in reset too (see Resets), and two assertions in ``mbist_ctrl`` check the broadcast for it. Each pin takes 10,243 cycles: one to switch ``bist_en``, one to settle, 10,240 March C- operations and one to drain. Two more cycles close the test: one releases the last ``bist_en``, and in the other the collars compare the last read, so ``done`` is never shown before the last fail bit has settled. A BIST start is accepted only with all four pins IDLE, and while it runs ARM and SRAM access are refused, so no stream is overwritten and no SPI word is lost.

Clocks
------

``CLK`` enters at the middle of the west edge. An ungated trunk runs east along the middle band and taps once into each pin region and once into the central region. The coarse clock gates sit at those taps:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled
   * - one per pin
     - in ARMING and RUNNING, in the cycle of an ARM, a STOP, a flag clear or the run pulse, during an access to the pin, and while its SRAMs are under BIST or its collars drain; otherwise off in IDLE and ARMED
   * - one per sub-channel
     - in the cycle of an accepted ARM or STOP, and in ARMING and RUNNING until the sub-channel has ended
   * - ``chip_regs`` writes
     - in the cycle that takes an access word from SPI
   * - BIST
     - while the BIST runs
   * - one per edge's forwarded clock
     - always from cycle 1, by the core reset

Every gate in the table except the forwarded clocks' is also open while the core reset is asserted, so that gated flops see clock edges in reset. A simulation that starts from a random state clears a flop whose reset is already low only on a clock edge, and an assertion on a gated clock would otherwise compare with values sampled before the reset.

Synthesis adds fine gates on register enables below them, so that at least 92% of ``CLK``-domain flops sit behind a gate. Each edge's output registers and its ``FCLK`` gate hang on one branch of the tree, balanced across the two pins of the edge, and registers on port paths stay within 250 ps of their mean arrival.

Clock tree
~~~~~~~~~~

The flow builds the tree itself, one clock net at a time from the ``CLK`` pad down. Every net gets a root, branches where needed and leaves, and the pad's net gets repeaters as well:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Cell
     - Drives
     - Placed
   * - root
     - ``sg13g2_buf_2``, ``_4`` or ``_8`` for up to 2, 4 or 8 children
     - the net's branches, leaves and clock gates
     - beside the pad or gate that drives the net
   * - branch
     - ``sg13g2_buf_8``
     - up to 8 leaves or clock gates
     - at the centre of its children
   * - leaf
     - ``sg13g2_buf_4``
     - up to 8 registers
     - at the centre of its cluster
   * - repeater
     - ``sg13g2_buf_8``
     - the next repeater or a child of the pad's root
     - every 500 um along the route, on the pad's net only

Eight is the kit's fanout limit. A leaf sees about 8 x 2.7 fF of clock pins and up to 30 fF of wire, which an ``sg13g2_buf_4`` drives in about 0.2 ns at the slow corner, so nothing larger is needed at the bottom, where about 1,150 of the 1,550 buffers are. Registers are split into as few clusters of at most eight as will do, of nearly equal size, by cutting along the longer side of their spread, and a cluster wider than 300 um in either direction is halved until it fits. Sign-off holds the clock-pin slew to 150 ps at typical. In run R3, whose clusters had no width limit, every leaf whose registers spread over more than 390 um broke it, and no leaf under 300 um came above 112 ps. A net has a branch level only when its leaves and gates would not fit on the root, which happens for the pin gates' nets and the pad's net.

On the pad's net, each pin's coarse gates hang on a tap buffer at the tap, and the four taps hang on one buffer at the centre of the core. The routes from the centre to the four taps are of about the same length, so the pins' gates see their clock within about 0.1 ns of one another at placement, where a trunk running east from the pad gave the far pins 0.5 ns more. The shared logic's gates and registers hang on the root beside the pad. A register behind a fine gate thus sees, from the pad: the root, repeaters, the centre buffer, more repeaters, its pin's tap buffer, its coarse gate, that net's root and a branch, the fine gate, its root and a leaf. A register straight under a coarse gate skips a gate level.

The clock nets route on Metal2 to Metal5 with the signals, and the kit's clock wire estimate is 2.49 ohm and 0.145 fF per um (0.162 fF at the slow corner). An ``sg13g2_buf_8`` (0.6 kohm of drive and 8 fF of input at the slow corner) driving 500 um of it and the next repeater takes about 0.19 ns and leaves a slew of about 0.12 ns. At 800 um the wire's own delay lifts the slew past 0.3 ns. No gated net spans more than about 1,000 um, and its root drives it without repeaters, which keeps the gated nets alike.

Registers behind one gate or two, and under small or large gated nets, still arrive a few tenths of a ns apart. After the tree, the branches are matched from the leaves up: below each node, a branch that ends more than 0.12 ns before the node's latest branch gets a chain of delay cells at its input, so that one chain serves every register under it. The shared registers are brought to the pin registers by a few chains on the root's branches. No delay cell sits above the tree's root. The SRAMs' clock pins are off the tree while it is built and matched, and join it afterwards, each behind a buffer on the output of its pin gate's root buffer, since the gate itself cannot drive the wire to the macro. They lead their pin's registers by 0.5 to 0.9 ns at the slow corner, which covers much of the macro's input hold of up to 0.94 ns (design review finding R10), and a larger lead is trimmed to 0.9 ns. Trimming them to 0.5 ns cost 116 more hold cells at the tree stage. The tree behind the SPI clock mux is matched on its own in the same way, and a chain on the mux's ``CLK`` input then brings the SPI registers to the mean arrival of the ``CLK`` registers for ``shift`` and ``capture``, set in two passes, since a placed chain gives less than its cells' nominal delay. The forwarded-clock branches are built after the matching as well, where each edge's ``FCLK`` gate hangs on the pad's net, and they and the port registers take their own delay cells for the port budget (see the integration notes).

The forwarded clocks run continuously in functional mode: the card samples the last event of a run on the edge after it, so a forwarded clock that stopped with the pins would lose that event.

The SPI logic is clocked by ``SCLK`` in ``func`` and ``bist`` and by ``CLK`` in ``shift`` and ``capture``, through ``clk_mux_cell`` selected by ``TEST_MODE``. ``MISO`` is launched on the rising edge on which the master samples the previous bit: launched on the falling edge, it would leave 6 ns for the input pad, the clock tree and a 3.4 ns output pad, against 26 ns now.

Resets
------

``RST_N`` clears every register asynchronously, except those on the SRAM pins. ``reset_sync`` is one register that releases the core's reset on the ``CLK`` edge after ``RST_N`` rises, and the reset tree has a full cycle from it. ``spi_slave`` takes ``RST_N`` straight from its pad instead, for its held words, its request toggle and its frame state. Its frame reset is asserted while ``RST_N`` is low or ``CS_N`` is high. Taken from the core reset, it would start asserted in a simulation that starts the release register at 0, and with ``CS_N`` idle high it would never fall, so the frame state would keep its random start value. ``RST_N`` itself is driven from the start, so its first falling edge clears the frame. The ``SCLK`` side needs no release register, because no frame may start within 40 ns of the release. ``CS_N`` high clears the SPI frame state asynchronously, but not while ``TEST_MODE`` is 1, when ``CS_N`` carries scan data (design review finding R4).

The macro samples its pins for about a nanosecond around its clock edge (its input hold alone is up to 0.94 ns at the slow corner), so a pin that a reset cleared at once could change inside that window and write a partly cleared word. The registers on the macro pins therefore change only at the edges of the pin clock, which every pin gate passes in reset. In ``sram_wrap`` and ``mbist_collar`` the enables clear on the first edge of a reset, and the address and data registers have no reset. A request taken on the edge that a reset reaches first may come from logic that the reset is already clearing, so a write waits one cycle in ``write_pending`` and goes to the macro only if no reset arrives in that cycle: the word under write then holds either its old or its new value, and no other word changes. A read of a partly cleared address changes no word, so reads keep their three cycles. ``A_BIST_EN`` clears an edge after the last BIST read or write, which keeps every enable low in the cycle before and after its change. From an unknown start the BIST enable therefore takes two edges of reset to clear, which the minimum reset of two cycles gives. A testbench monitor at every macro fails when any of its inputs changes other than at a rising edge of its clock, and the bench drops ``RST_N`` part way through a cycle in which an SPI write reaches the macro and part way through a BIST.

Floorplan
---------

The die is 3300 x 2114 um. The pad ring sits 140 um inside the die edge, which leaves room for the seal ring and the bond pads, and the kit's pads are 180 um deep. The core starts 35 um inside the pads, so it is the die less 355 um on every side: 2590 x 1402 um. The keep-out for the process and temperature monitor is a square of a fifth of the core height (280 um) in the core's northeast corner, with a hard placement blockage and routing blockages on Metal1 to Metal5.

The core is sized from the first synthesis. The standard cells take 0.728 mm2 after the scan swap and the eight SRAMs 1.122 mm2 (416.64 x 336.46 um each), so 52% utilization asks for 3.56 mm2 of core less the keep-out. The core above, less its keep-out, gives 3.55 mm2.

The core is five bands from south to north:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - south
     - 230 um
     - pins 0 (west) and 1 (east), output stages against the pads, read-data registers against the SRAM pins
   * - south SRAM row
     - 336 um
     - four SRAMs in R0, pins facing down to the south band, each pin's pair side by side with a 60 um channel for its control bus
   * - middle
     - the rest
     - SPI, ``START`` capture, reset release, ``chip_regs``, the BIST controller and the clock trunk, near the west pads
   * - north SRAM row
     - 336 um
     - four SRAMs mirrored (MX), pins facing up, wholly west of the keep-out
   * - north
     - 255 um
     - pins 2 (west) and 3 (east), west of the keep-out

Each band's height comes from its logic. One pin takes 0.176 mm2 after the scan swap, which fills 60% of a south region of 1295 x 226 um (the south pins share the core width) or of a north region of 1155 x 254 um (the north pins share the width west of the keep-out). These round to the 230 and 255 um bands. Every pin's logic is held in its own region, so that its SRAMs, registers and pads stay together, and the middle band keeps the shared units. The middle band is nearly empty (about 0.5 mm2), which is the cost of bands near 60% in a core at 52% overall, and it gives the clock trunk and the routing between the rows room.

The pad order is in the integration notes. Event outputs of pins 0 and 1 leave on the south edge with ``FCLK_S`` between them, and those of pins 2 and 3 on the north edge with ``FCLK_N``. The west edge carries the clock, reset, SPI, ``START``, the error flag and the test pins, with ``CLK`` in the middle.

Spare cells
~~~~~~~~~~~

Groups of spare cells are spread over the core, so that a later functional fix can be made in metal alone. Each group holds two inverters, a two-input NAND and NOR, an AND-OR-invert (``sg13g2_a21oi_1``), an XOR, a two-input multiplexer, a buffer and a scan flop with reset (``sg13g2_sdfrbpq_1``). Every input is tied low by ``sg13g2_tielo`` cells, at most eight pins to a tie as the kit's fanout limit allows, so the flop is held in reset, and every output is left open. A group takes 160 um2 with its three ties, and spare cells must stay under 1.5% of the standard-cell area. They serve no function of this revision and are there for a metal-only fix on a later one, so the clock-gated share of flops leaves them out.

Every standard cell must lie within 200 um of the centre of a group, measured in a straight line. No point lies farther than p/√2 from the nearest point of a square grid of pitch p, so the groups stand on a grid of at most 260 um, below the 283 um that 200 um allows, which leaves room to shift a group off a macro's halo or a region boundary onto free rows. On this core that gives 10 by 6 points at 259.0 x 233.7 um. The 9 points that fall on a macro are dropped, which leaves 51 groups, and any row left out of reach would get a group of its own.

The groups are placed by the scan stage, after the flop swap, so their flops never enter the swap. Spare cells are named ``spare_<group>_<function>`` (for example ``spare_07_nand2`` and ``spare_07_tie_0``), are fixed in place and marked dont-touch, so that placement, repair and legalization leave them alone, and a group inside a pin region joins that region. The stitching skips them, so they are in no scan chain, and no clock reaches them.

Antenna diodes
~~~~~~~~~~~~~~

The router's antenna repair judges a hard block's input by the antenna figures in its LEF, which leave out the wire and gates inside it, and the kit's rule on the GDS counts them: an SRAM's own wire already takes up to 41% of the cumulative ratio of 200 at its inputs. A diode or a driver also protects a gate only from the metal layer that joins them, and an SRAM's output joins the route to its loads only at the macro's Metal2 pin. So every signal input of an SRAM or pad cell has an ``sg13g2_antennanp`` of its own beside it, in the nearest row that its pin region allows (about 14 um from an SRAM pin, past the macro halo, and about 45 um from a pad's core-side pin, across the gap between pads and core), and so does every standard-cell input that an SRAM or pad output drives. The global routing stage places them before the first route, and the closing stage gives a diode to any such pin that the ECO left without one, such as a pin behind a new delay cell. A diode is on every such pin, not only on those that a check finds over the limit, since a new route moves the excess to other nets.

Power
-----

A core ring on TopMetal1 and TopMetal2 is fed by the ten core supply pads, five ``VDD`` and five ``VSS``, with core supply pads on every edge. Each ring is 10 um wide, the inner one 4 um outside the core, and the two stand 5.0 um apart: lines wider than 5 um that run side by side for more than 50 um need that space on TopMetal2 by the kit's recommended rule TM2.bR. Metal1 follow-pins connect to TopMetal1 straps, which TopMetal2 straps cross. Over each SRAM, Metal5 straps cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and connect up to TopMetal1. Signals stay on Metal1 to Metal5.

The static drop limit is 2% at 1.25 times full-load power. Drop scales with current, so the limit at full load is 2% / 1.25 = 1.6%, and sign-off feeds each rail only at its pads. Full load is every pin at one event per cycle with its SRAMs reading (the bench's ``workload`` run). With all pins ARMED every pin gate is off and the SRAMs are disabled, so only the trunk, ``start_ctrl`` and the crossing logic switch, and standard-cell power must stay at most 15% of full load. With one pin running and the other three IDLE it must stay at most 40%.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``TEST_MODE`` = 0, ``SCAN_EN`` = 0, BIST off
     - ``CLK`` 10 ns, ``SCLK`` 40 ns, ``FCLK_S``, ``FCLK_N``
   * - ``bist``
     - ``TEST_MODE`` = 0, ``SCAN_EN`` = 0, BIST on
     - ``CLK`` 10 ns, ``SCLK`` 40 ns
   * - ``shift``
     - ``TEST_MODE`` = 1, ``SCAN_EN`` = 1
     - ``CLK`` 40 ns
   * - ``capture``
     - ``TEST_MODE`` = 1, ``SCAN_EN`` = 0
     - ``CLK`` 10 ns

Uncertainty is 0.3 ns for setup and 0.05 ns for hold on every clock, with 5% on-chip variation. ``CLK`` and ``SCLK`` are related by ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never by clock groups.

Scan
----

The design has full scan with four chains of about equal length, entered on ``MOSI``, ``CS_N``, ``SCLK`` and ``START`` and leaving through ``test_mux`` on ``MISO``, ``ERROR``, ``P0_CODE[0]`` and ``P2_CODE[0]``. Flops are swapped for scan flops before the power grid and stitched after global placement, in placement order within each chain's region, with a lockup latch where a chain changes clock edge. No chain ends on a synchronizer's first stage. The register in ``reset_sync`` stays out of the chains, because its output clears every flop and shifting through it would clear the chains. Each chain's last flop drives the net of a tie cell in ``test_mux``: ``g_out[i].u_tie`` feeds the mux ``g_out[i].u_mux``, with *i* = 0 to 3 for ``MISO``, ``ERROR``, ``P0_CODE[0]`` and ``P2_CODE[0]``, and the flow moves the tie's load onto the chain tail and removes the tie.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path at the slow corner (10 ns, 0.3 ns uncertainty, 5% OCV)
     - Budget
   * - SRAM read into the read-data register
     - 7.5 ns macro plus 5% leaves about 1.5 ns for wire and setup
   * - merge loop
     - about 4 ns of logic, no wide arithmetic
   * - ``ts_accum`` add and same-cycle test
     - 40-bit add, with the 8-bit same-cycle compare beside it, about 6 ns
   * - FIFO head ``due`` and ``late``
     - 33-bit equality and difference against the registered counter plus one, about 4 ns
   * - event data less ``FCLK`` at the pads
     - inside 0.55 to 5.2 ns once uncertainty is taken, at every corner
   * - ``START`` to its capture register
     - 8 ns, two-cycle path
   * - ``MOSI`` to its register
     - 4 ns after the pad, plus the ``SCLK`` insertion delay
   * - ``MISO`` from ``SCLK`` at its pad
     - 26 ns

The event output window follows from the card's budget: data must be valid 4.5 ns before the ``FCLK`` edge that samples it and stay 0.5 ns after. Data and ``FCLK`` leave through the same pad type on the same ``CLK`` edge, so the data's delay less ``FCLK``'s must lie between 0.5 + 0.05 = 0.55 ns and 10 - 4.5 - 0.3 = 5.2 ns. At the fast corner the 16 mA pad at 5 pF falls 0.3 ns faster than it rises, so hold repair on the data side is judged on falling data.

Internal interfaces
-------------------

``pin_slice`` connects to the shared units by the ports below. All are on ``CLK``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ungated trunk, core reset, clock-gate test enable
   * - ``acc_valid``, ``acc_write``, ``acc_sram``, ``acc_addr[10:0]``, ``acc_wdata[31:0]``
     - in
     - one-cycle access request: an SRAM word (``acc_addr`` = {SRAM, word}) or a pin register (``acc_addr[5:0]`` = offset in the pin's block)
   * - ``acc_done``, ``acc_refused``, ``acc_rdata[31:0]``
     - out
     - one-cycle completion of every request, at most eight cycles later; refused requests set the pin's command flag inside the pin
   * - ``cmd_arm``, ``cmd_stop``, ``run``
     - in
     - one-cycle strobes from ``COMMAND`` and from ``start_ctrl``
   * - ``flag_clear[3:0]``
     - in
     - one-cycle clear strobes for drop, late, image and command
   * - ``bist_busy``
     - in
     - the BIST runs: ARM and accesses are refused
   * - ``state[1:0]``, ``flags[3:0]``
     - out
     - pin state and sticky flags, registered
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[9:0]``, ``bist_data``, ``bist_expect``, ``bist_clear``
     - in
     - BIST broadcast (``bist_en`` is this pin's)
   * - ``bist_fail[1:0]``
     - out
     - sticky fail bit of each SRAM
   * - ``code[1:0]``, ``fine[6:0]``
     - out
     - the pin's event outputs from ``out_stage``

Instance names that the flow finds by query: ``u_core``; in the core ``g_pin[p].u_pin``, ``u_spi_slave``, ``u_spi_bridge``, ``u_chip_regs``, ``u_start_ctrl``, ``u_mbist_ctrl``, ``u_test_mux``, ``u_reset_sync``, ``u_spi_clk_mux``, ``u_regs_gate``, ``u_bist_gate``, ``u_fclk_s_gate``, ``u_fclk_n_gate``; in a pin ``g_sram[m].u_sram`` with the macro ``u_macro``, ``g_subch[s].u_subch_gate``, ``u_pin_gate`` and ``u_out``. Every ``cg_cell`` holds its kit gate as ``u_gate``.
