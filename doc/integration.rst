Integration notes
=================

Barograph-ETG sits on a tester channel card, several parts to a card, each driving the pin electronics of four tester pins. This page is for the card designer and for the chip integration team. Port timing and registers are in the Barograph-ETG interface document.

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

What the card must do
---------------------

- Run ``CLK`` at 100 MHz. It is the card's 10 ns timing grid, which the vernier spans.
- Release ``RST_N`` 1 to 6 ns after a rising ``CLK`` edge, on every part of the card from the same edge, and hold it low for at least 20 ns. The release defines the frame of even and odd cycles, so parts released on one edge agree on it. The release is timed as a synchronous input and has no synchronizer for the same reason.
- Launch ``START`` 2 to 12 ns after the edge of an even cycle and hold it for two cycles. Each part then launches an event at time 0 exactly six cycles after that edge, so the parts of a card line up.
- Arm the pins over SPI and wait for each to show ARMED in ``STATUS`` before ``START``. A pin that is still ARMING ignores ``START``.
- Sample each pin's ``CODE`` and ``FINE`` on the rising edge of its edge's forwarded clock (``FCLK_S`` for pins 0 and 1, ``FCLK_N`` for pins 2 and 3). Data is valid from 0.5 ns after one edge to 4.5 ns before the next. The forwarded clocks run whenever ``RST_N`` is high.
- Keep ``SCLK`` at or below 25 MHz and ``CS_N`` high for at least 40 ns between frames. The first frame may start 40 ns after the release of ``RST_N``.
- Hold ``TEST_MODE`` and ``SCAN_EN`` low in functional use.

Loading a pattern
-----------------

A typical sequence for one pin: write the records of each sub-channel into its SRAM region, write ``LOOP_START``, ``LOOP_END``, ``LOOP_COUNT`` and ``STREAM_END`` for each sub-channel, enable the sub-channels in ``PIN_CONFIG``, write ARM to ``COMMAND``, poll ``STATUS`` until the pin shows ARMED, then raise ``START``. A pin returns to IDLE when every enabled stream has ended, and ``FLAGS`` then tells whether any event was dropped or late.

Memory test
-----------

The memory BIST is started and read over SPI while all pins are IDLE. It takes about 412 us and leaves every SRAM word at 0, so patterns must be loaded after it.
