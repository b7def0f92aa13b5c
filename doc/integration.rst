Integration notes
=================

Barograph-ETG sits on a tester channel card, several parts to a card, each driving the pin electronics of four tester pins. This page is for the card designer and for the chip integration team. Port timing and registers are in the Barograph-ETG interface document.

The layout of release 1.4 is run S9 (release note, Release 1.4), whose main figures against release 1.3 are in the release note and in the project's README. Measured figures on this page come from run S3, the release run of release 1.2, unless a section names another run. Where they differ from S9's, S9's are the release's: for example the worst output setup slack of the event outputs is +0.916 ns at slow in S9 against +1.030 ns in S3, and the worst output hold slack +0.094 ns at fast against +0.105 ns. Run S3 is one ``make -k -j3 signoff`` from an empty build folder in a fresh clone at commit c85c760, so every stage ran at that commit. Its sign-off runs first with ``--record`` for the recorded checks and then as a whole run with ``--release``. Timing figures are slacks with extracted parasitics and 5% on-chip variation, in ``func`` mode unless a section names another, at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners. Power, drop and bench figures come from the same whole run. Figures of run W1, the whole sign-off run on the final database and filled GDS of commit d422d45's flow (runs, Whole sign-off run), are named as W1's.

S3's timing, power and drop figures come from its whole sign-off run of the final database, which ran after the flow's last step (the renaming of every net that has the name of an instance). The record run reads the same database and gives the same slacks and power.

S3's whole sign-off run with the release bars gives SIGNOFF PASS for ``barograph``, with 30 checks passing, the comparison with the locked files among them, and none failing.

Pad order
---------

The die is a rectangle of about 3:2 with 72 pad sites, 24 on the south and north edges, 14 on the west edge and 10 on the east edge. Pads are listed west to east on the south and north edges and south to north on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
   * - South
     - ``VDD``, ``IOVDD``, ``P0_CODE[1:0]``, ``P0_FINE[6:0]``, ``IOVSS``, ``FCLK_S``, ``IOVDD``, ``P1_CODE[1:0]``, ``P1_FINE[6:0]``, ``VSS``
   * - North
     - ``IOVSS``, ``P2_CODE[1:0]``, ``P2_FINE[6:0]``, ``IOVDD``, ``FCLK_N``, ``P3_CODE[1:0]``, ``P3_FINE[6:0]``, ``VDD``, ``IOVSS``, ``VSS``
   * - West
     - ``VSS``, ``IOVDD``, ``ERROR``, ``SCAN_EN``, ``TEST_MODE``, ``RST_N``, ``CLK``, ``START``, ``SCLK``, ``CS_N``, ``MOSI``, ``MISO``, ``IOVSS``, ``VDD``
   * - East
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, ``VDD``, ``VSS``, then four empty sites by the northeast corner

Bus bits are placed from the most significant bit in the order of the list. The core has five ``VDD`` and five ``VSS`` pads, with core supply pads on every edge. The northeast corner of the core is kept free of cells, SRAMs and signal routing for a process and temperature monitor on the next revision, so no signal pad lies over it.

Event outputs and forwarded clocks use the kit's 16 mA output pad, so the data and its clock track across corners. The card's load on each output is taken as 5 pF, and its drivers as a ``sg13g2_buf_4``.

Every pad is 80 um wide and 180 um deep and sits 140 um inside the die edge. Its bond pad is a 70 um square centred on it, between 70 and 140 um from the die edge, and the port's pin lies on that bond pad. The pads are spread at an even pitch along each edge: 110.8 um on the south and north edges, 105.3 um on the west edge and 147.4 um on the east edge, whose ten sites hold six pads. The four empty east sites run from y = 1204.4 um to the northeast corner cell at y = 1794.0 um and hold pad fillers only, which carry the pad ring's rails past them.

The table below lists every pad of the final database with the position of its centre along the edge, in um from the die's southwest corner (x on the south and north edges, y on the west and east edges). Corner cells and pad fillers are left out. ``make pad-order`` generates it from the final database and fails if the database differs from the list above or from the flow's own pad lists, and ``make pad-order-doc`` copies it here. This copy comes from S1's final database (commit bd2be2b), and ``make pad-order`` on S3's final database passes and writes the same table.

.. include:: pad_order.rst

Supplies
--------

The core runs at 1.2 V on ``VDD`` and ``VSS``, and the pad ring at 3.3 V on ``IOVDD`` and ``IOVSS``. The chip is signed off at 1.08 V (slow) and 1.32 V (fast) for the core, with 3.0 V and 3.6 V for the pad ring. The core supply pads feed a ring on TopMetal1 and TopMetal2, which feeds the standard cells and the SRAMs through the core grid. Every edge has at least one core supply pad of each kind:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
   * - South
     - 1
     - 1
     - 2
     - 1
   * - North
     - 1
     - 1
     - 1
     - 2
   * - West
     - 1
     - 1
     - 1
     - 1
   * - East
     - 2
     - 2
     - 1
     - 1
   * - Chip
     - 5
     - 5
     - 5
     - 5

In S3 the chip takes 107.1 mW at full load (every pin at one event per cycle with its SRAMs reading) at the typical corner, of which 77.2 mW are in the pads and 12.2 mW in the SRAMs. The static drop at full load is 0.26% on ``VDD`` (3.12 mV) and 0.24% on ``VSS`` (2.84 mV), against the specification's 1.6%, and 0.083% (1.00 mV) on ``VDD`` with the memory BIST running (``make check-bist-ir`` on S3's database). Sign-off feeds each rail only at its own pads, so these figures hold with every supply pad bonded. The drop with a supply pad left open has not been measured.

The project's power table (``make power-table``), with its own window of the same workload, gives 108.6 mW at full load in S3. It also gives the project's own grid analysis, which feeds each rail at the bond pads of its supply pads through the pad cells' rails, where sign-off feeds it at the rail's pin shapes on TopMetal2. In S3 it finds 0.26% on ``VDD`` (3.08 mV) and 0.24% on ``VSS`` (2.82 mV) at full load, also within 1.6%, and 0.32% and 0.29% at 1.25 times full load.

What the card must do
---------------------

- Run ``CLK`` at 100 MHz. It is the card's 10 ns timing grid, which the vernier spans.
- Release ``RST_N`` 1 to 6 ns after a rising ``CLK`` edge, on every part of the card from the same edge, and hold it low for at least 20 ns. The release defines the frame of even and odd cycles, so parts released on one edge agree on it. The release is timed as a synchronous input and has no synchronizer for the same reason.
- Launch ``START`` 2 to 12 ns after the edge of an even cycle and hold it for two cycles. Each part then launches an event at time 0 exactly six cycles after that edge, so the parts of a card line up.
- Arm the pins over SPI and wait for each to show ARMED in ``STATUS`` before ``START``. A pin that is still ARMING ignores ``START``.
- Sample each pin's ``CODE`` and ``FINE`` on the rising edge of its edge's forwarded clock (``FCLK_S`` for pins 0 and 1, ``FCLK_N`` for pins 2 and 3). Data is valid from 0.5 ns after one edge to 4.5 ns before the next. The forwarded clocks run whenever ``RST_N`` is high.
- Keep ``SCLK`` at or below 25 MHz, high and low for at least 20 ns each, and ``CS_N`` high for at least 40 ns between frames. The first frame may start 40 ns after the release of ``RST_N``.
- Hold ``TEST_MODE`` and ``SCAN_EN`` low in functional use.
- Give the card's drivers in the card's own constraints when timing with the Liberty views. The views are written with an ideal edge on every input and no driving cell, so their clock-to-output delays start at the pad.

Event outputs
-------------

Each pin's code and fine residue leave through the same pad type as the forwarded clock of their edge and are launched by the same ``CLK`` edge, so the card sees the data change a short, tracking time after each ``FCLK`` edge and samples it on the next one. The card's budget of 4.5 ns setup and 0.5 ns hold becomes a window of 0.55 to 5.2 ns for the data less ``FCLK`` at the pads (Barograph-ETG specification, Budgets).

Each edge's forwarded-clock gate and its 18 event output registers hang on one clock branch, where the registers of each pin sit behind a copy of that pin's clock gate, so that data and forwarded clock leave from matched points. In S3 the project's clock check (``make check-clock-skew``) finds every event output register clocked between 0.110 ns before and 0.168 ns after its forwarded-clock gate at every corner, inside the check's bound of 0.5 ns. The spread is widest on ``FCLK_N`` at slow, where pin 2's registers are clocked 0.144 to 0.151 ns after the gate and pin 3's 0.064 to 0.110 ns before it (-0.046 to +0.168 ns on ``FCLK_S``).

The table gives, over all 18 event outputs of an edge, the latest and the earliest data less ``FCLK`` in S3, with the slack against each end of the window.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Latest (ns)
     - Setup slack (ns)
     - Earliest (ns)
     - Hold slack (ns)
   * - slow
     - ``FCLK_S``
     - 4.138
     - +1.062
     - 2.253
     - +1.703
   * - slow
     - ``FCLK_N``
     - 4.170
     - +1.030
     - 2.223
     - +1.673
   * - typical
     - ``FCLK_S``
     - 2.509
     - +2.691
     - 1.213
     - +0.663
   * - typical
     - ``FCLK_N``
     - 2.556
     - +2.644
     - 1.280
     - +0.730
   * - fast
     - ``FCLK_S``
     - 1.607
     - +3.593
     - 0.655
     - +0.105
   * - fast
     - ``FCLK_N``
     - 1.665
     - +3.535
     - 0.732
     - +0.182

For example, at the slow corner the last bit of pin 3 (``P3_FINE[0]``) settles 4.17 ns after its ``FCLK_N`` edge at the pads, which leaves the card 5.83 ns before the sampling edge against the 4.8 ns that its budget and the uncertainty need. At the fast corner the first bit to change (``P0_FINE[3]`` on ``FCLK_S``) moves 0.65 ns after the edge, 0.10 ns later than the earliest that the window allows. The ``bist`` mode gives the same figures. Board skew between a data trace and its forwarded clock comes out of the card's own 4.5 and 0.5 ns.

START
-----

The card launches ``START`` 2 to 12 ns after the ``CLK`` edge of an even cycle 2*k* and holds it for two cycles. The chip samples it only on even edges, here edge 2*k* + 2, so at the pad ``START`` has at least 8 ns of setup and 2 ns of hold around the sampling edge. This is the two-cycle rule, and the timing constraints carry it as a two-cycle path from ``START`` with the hold on the launch edge. The cycle count, and with it which cycles are even, starts at the ``RST_N`` release (see Reset below), so every part of a card must be released on the same edge. A ``START`` launched after an odd edge has only one cycle to the sampling edge, which a launch 12 ns after the edge does not fit, so parts could then start a cycle apart.

.. list-table::
   :header-rows: 1

   * - Path in S3
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``START`` setup at its capture register
     - +7.457
     - +7.593
     - +7.670
   * - hold at the capture register, worst of every source
     - +0.772
     - +0.463
     - +0.283

S3 reports hold at the capture register for its worst source, which at every corner is the capture register's own output (``u_start_ctrl.start_capture``). The hold slack of ``START`` itself was not reported by S3's run and is at least the figure above.

Start latency
~~~~~~~~~~~~~

An event at time 0 of a pin started by ``START`` after edge 2*k* is launched onto the pads by edge 2*k* + 6 and taken by the card on ``FCLK`` edge 2*k* + 7, six cycles within the specification's limit of eight. The path has no synchronizer or arbitration, so the latency is the same on every part. In S3 every bench run that starts a pin measured six cycles on the RTL (the least and the most both 6, a spread of 0), and the same runs pass on the synthesized and the final netlist.

SPI
---

``MOSI`` and ``CS_N`` change 0 to 16 ns after the falling ``SCLK`` edge and are sampled on the next rising edge. ``MISO`` is launched on a rising edge and must be valid 14 ns before the next one. Frames and registers are described in the Barograph-ETG interface (SPI, Registers).

.. list-table::
   :header-rows: 1

   * - Path in S3, ``SCLK`` at 25 MHz
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``MOSI`` setup at its first register
     - +2.454
     - +2.946
     - +3.229
   * - ``CS_N`` falling at a frame start, recovery at the frame registers
     - +1.670
     - +2.517
     - +2.981
   * - ``MISO`` output setup
     - +18.124
     - +21.117
     - +22.653
   * - ``MISO`` output hold
     - +6.321
     - +3.604
     - +2.302

The hold slack of ``MOSI`` at its first register was not reported by S3's run, which names another source (``u_spi_slave.is_read``) as that register's worst (+1.327 ns at slow, +0.775 ns at typical, +0.475 ns at fast).

Reset
-----

``RST_N`` clears the chip asynchronously, so its effect does not need ``CLK`` to run. Its minimum length is two ``CLK`` cycles (20 ns). The sequence at power-up and at every later reset is:

#. ``RST_N`` goes low at any time. Every output goes to 0 and ``FCLK_S`` and ``FCLK_N`` stop.
#. ``RST_N`` stays low for at least 20 ns.
#. ``RST_N`` rises 1 to 6 ns after a rising ``CLK`` edge, on every part of the card from the same edge. The next rising edge is cycle 0, which starts the even and odd cycles that ``START`` relies on.
#. The forwarded clocks run from ``CLK`` edge 1.
#. The first SPI frame may start 40 ns after the release.

The release is timed as a synchronous input, because a synchronizer would let two parts disagree on cycle 0. The bench's ``resets`` run applies ``RST_N`` for exactly two cycles, alone and together with ``CS_N``, in mid-traffic and in each cycle of an SPI transfer, and passes in S3 on the RTL and on both netlists.

.. list-table::
   :header-rows: 1

   * - ``RST_N`` release in S3
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - recovery at the release register (release at most 6 ns after the edge)
     - +3.775
     - +3.742
     - +3.716
   * - removal at the release register (release at least 1 ns after the edge)
     - +0.152
     - +0.456
     - +0.635

Loading a pattern
-----------------

A typical sequence for one pin: write the records of each sub-channel into its SRAM region, write ``LOOP_START``, ``LOOP_END``, ``LOOP_COUNT`` and ``STREAM_END`` for each sub-channel, enable the sub-channels in ``PIN_CONFIG``, write ARM to ``COMMAND``, poll ``STATUS`` until the pin shows ARMED, then raise ``START``. A pin returns to IDLE when every enabled stream has ended, and ``FLAGS`` then tells whether any event was dropped or late.

Memory test
-----------

The memory BIST is started and read over SPI while all pins are IDLE. It takes about 410 us and leaves every SRAM word at 0, so patterns must be loaded after it.

Test modes
----------

The tester's timing in scan shift and capture is given in the Barograph-ETG interface, Test modes. In S3 every test-mode path meets it at every corner, and in capture at the slow corner all 38 output endpoints pass. The scan-outs ``P0_CODE[0]`` (chain 2) and ``P2_CODE[0]`` (chain 3), which missed in capture in S1, leave from chain ends in pin 0's and pin 2's regions (``g_subch[0].u_fifo.slot[21]`` of pin 0 and ``g_subch[2].u_fifo.slot[64]`` of pin 2). ``ERROR`` (chain 1), which missed by 0.010 ns in W1, meets its strobe at the next rising ``CLK`` edge with +2.142 ns at slow. Against their forwarded clocks the event outputs give the ``func`` figures above in capture, except on these two scan-outs. Their output setup slack is +1.039, +2.666 and +3.531 ns on ``P0_CODE[0]`` and +0.967, +2.620 and +3.525 ns on ``P2_CODE[0]`` at slow, typical and fast, so at every corner ``P0_CODE[0]`` sets the worst output setup slack of ``FCLK_S`` and ``P2_CODE[0]`` that of ``FCLK_N`` and of both edges. Their output hold slack is +1.918, +0.806 and +0.218 ns on ``P0_CODE[0]`` and +1.801, +0.708 and +0.149 ns on ``P2_CODE[0]``, so ``P2_CODE[0]`` sets the worst output hold slack of ``FCLK_N`` at the typical and fast corners. In shift the worst output setup slack is +16.562 ns at slow and the worst output hold slack +2.406 ns at fast.

Keep-out for the monitor
------------------------

The northeast corner of the core is kept for the process and temperature monitor of the next revision. In die coordinates the keep-out runs from (2664.48, 1477.98) to (2944.80, 1757.70) um, 280.32 um wide and 279.72 um high, and shares its north and east edges with the core. It carries a hard placement blockage and routing blockages on Metal1 to Metal5, and the standard-cell rows that reach its height stop at its west edge. On S3's final database ``make check-floorplan-final`` finds no cell, no SRAM and no routing shape of a signal net on Metal1 to Metal5 inside it. The three supply pads at the east end of the north edge (``VDD``, ``IOVSS`` and ``VSS``) stand above it, and no signal pad does. The core grid's TopMetal1 and TopMetal2 straps cross it.

The fill does not leave the keep-out empty. flow/fill.py runs the kit's Metal and TopMetal fill over everything inside the seal ring, which puts dummy squares on Metal1 to Metal5, TopMetal1 and TopMetal2 wherever the drawn shapes leave room, and then places our own Activ and GatPoly fill in tiles over the same area. Neither step knows the keep-out, so the empty keep-out is filled densely like any other free area. Only our own Metal1 fill, which tops up Metal1 density windows that the kit's fill leaves short, stays out of the keep-out. A count of the shapes inside the keep-out in S3's filled GDS finds fill (datatype 22) on all nine of these layers, as it did in S1's, S2's and W1's. The fill belongs to no net. It must be removed from the keep-out before the monitor is placed, for example with no-fill shapes (datatype 23) over the keep-out on each layer, which both the kit's fill and ours respect.

Spare cells
-----------

The core carries groups of spare cells for a metal-only fix. Each group holds two inverters (``sg13g2_inv_1``), a two-input NAND and NOR, an AND-OR-invert (``sg13g2_a21oi_1``), an XOR, a two-input multiplexer, a buffer and a scan flop with reset (``sg13g2_sdfrbpq_1``), and its instances are named ``spare_<group>_<function>``. Every input is tied low through the group's own ``sg13g2_tielo`` cells (``spare_<group>_tie_0`` to ``_2``, on the nets ``spare_<group>_low_0`` to ``_2``), and every output is unconnected. The groups stand on a grid of about 260 um, and no standard cell lies more than 200 um from the centre of a group.

A fix takes the group nearest to the logic that it changes. Each input that the fix needs is cut from its tie net and wired to the functional net, and the outputs are free to be routed. Every input of a cell in use comes off its tie, so that no used cell has a tied input. Inputs of cells that the fix leaves alone stay on their tie, so an unused cell draws no switching power. The spare flop is held in reset and has no clock, so a fix that uses it connects ``CLK`` to a nearby leaf of the clock tree that drives fewer than the kit's limit of eight clock pins, ``RESET_B`` to the core reset, ``SCE`` to the scan enable and ``SCD`` to the output of the flop before it in a scan chain, whose next flop then takes its output, so the chain grows by one. The tree splits each net's registers into clusters of nearly equal size, so most leaves can take one more pin (in S3, 895 of 1,161 leaves). The cells are placed, fixed and dont-touch, so the base layers do not change.

Release 1.4 is a new layout, and its BIST fail enable (bit 17 of ``ERROR_ENABLE``) is built from the RTL, so no spare cell is in use. Firmware that wants a memory fault on ``ERROR`` writes ``ERROR_ENABLE`` with bit 17 set, for example 0x0003FFFF to keep every flag enabled. Release 1.3 made the same bit in metal on 17 spare cells of release 1.2.1 (release note, Release 1.3).

``make check-spare-cells`` runs scripts/spare_cells.tcl on the final database. A spare whose inputs all come from functional nets is in use, and must have one driver on every input and a load on its output. Every other spare must have each input driven by a tie cell and its output open, stay off clock nets and out of the scan chain report, and be dont-touch. The check also fails when a spare has some inputs on its tie and others on functional nets, when a standard cell lies farther than 200 um from every group, when a group lacks one of its functions, when a spare cell is off its supply, or when spare cells take 1.5% of the standard-cell area or more. ``make spare-list`` writes the table below, with the cells in use in its last column, and ``make spare-image`` a picture of the layout with the groups highlighted and the cells in use in a second colour. The table below comes from the final database of the release named in the release note.

.. include:: spare_cells.rst
