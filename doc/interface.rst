Barograph-ETG interface
=======================

This page gives everything that can be seen at the chip's ports and registers. It is written so that a testbench can be built from it alone. The internal structure is in the specification (Barograph-ETG specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Timing
     - Function
   * - ``CLK``
     - in
     - 100 MHz (25 MHz in scan shift)
     - core clock and scan clock
   * - ``RST_N``
     - in
     - asserted at any time, released 1 to 6 ns after a rising ``CLK`` edge
     - whole-chip reset, active low
   * - ``START``
     - in
     - launched 2 to 12 ns after the edge of an even cycle, held two cycles
     - starts every ARMED pin
   * - ``SCLK``
     - in
     - up to 25 MHz, high and low for at least 20 ns each, idle low
     - SPI clock
   * - ``CS_N``
     - in
     - 0 to 16 ns after the falling ``SCLK`` edge
     - SPI chip select, active low
   * - ``MOSI``
     - in
     - 0 to 16 ns after the falling ``SCLK`` edge
     - SPI data in, sampled on the rising edge
   * - ``MISO``
     - out
     - launched on a rising ``SCLK`` edge, changes no earlier than that edge at the pad, and valid 14 ns before the next one
     - SPI data out
   * - ``ERROR``
     - out
     - registered on ``CLK``
     - OR of the enabled sticky flags, and of the BIST fail bits where ``ERROR_ENABLE`` bit 17 is 1
   * - ``SCAN_EN``
     - in
     - static outside scan shift
     - scan shift enable
   * - ``TEST_MODE``
     - in
     - static
     - selects the test modes and the scan pads
   * - ``P0_CODE[1:0]``, ``P0_FINE[6:0]`` to ``P3_...``
     - out
     - valid from 0.5 ns after a rising ``FCLK`` edge to 4.5 ns before the next one
     - event code and fine residue of each pin
   * - ``FCLK_S``, ``FCLK_N``
     - out
     - ``CLK`` forwarded
     - sampling clock for pins 0 and 1 (south) and pins 2 and 3 (north)

``FCLK_S`` and ``FCLK_N`` run continuously from ``CLK`` edge 1, the second rising edge after ``RST_N`` is released (cycles are numbered under Starting), whatever the pin states. They fall when ``RST_N`` falls, or at the end of a high phase already under way, stay low while ``RST_N`` is low and through cycle 0, so their first rising edge is ``CLK`` edge 1. The card samples a pin's event outputs on the rising edge of its edge's ``FCLK``. The data of cycle *n* is launched by ``CLK`` edge *n* together with ``FCLK`` edge *n*, and the card takes it on ``FCLK`` edge *n* + 1.

While ``RST_N`` is low, SPI frames and ``START`` are ignored and every output is 0.

Event outputs
-------------

In every cycle each pin shows one code and one fine residue.

.. list-table::
   :header-rows: 1

   * - ``Pn_CODE``
     - Meaning
   * - 00
     - no event (``Pn_FINE`` is 0)
   * - 01
     - drive low
   * - 10
     - drive high
   * - 11
     - drive off

``Pn_FINE`` is the event's position within the cycle in 1/128ths, which the card's vernier uses to place the edge. A pin that is not RUNNING shows code 00 and fine 0.

Records and streams
-------------------

Each pin plays ``SUBCH_PER_PIN`` sub-channels, numbered 0 upwards. This build has 4. A sub-channel is a list of 32-bit records in SRAM.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - loop marker
   * - 30:29
     - event code (00 none, 01 drive low, 10 drive high, 11 drive off)
   * - 28:0
     - delta time in 1/128ths of a cycle

Each sub-channel keeps a 40-bit running time, which is 0 when the pin is armed. Each record first adds its delta to the running time. A record with code 00 then does nothing more. Any other record is an event at the new running time: its coarse part (bits 39:7) is the cycle in which it plays, counted from 0 at the start, and its fine part (bits 6:0) goes out on ``Pn_FINE``. For example, records with deltas 128, 64 and 192 put events at 1.0, 1.5 and 3.0 cycles, so they play in cycles 1, 1 and 3 with fine residues 0, 64 and 0. The second event falls in the cycle of the first, so it is dropped (see below).

A sub-channel walks its records from index 0. After the record at ``LOOP_END`` it jumps back to ``LOOP_START`` as long as jumps remain, with ``LOOP_COUNT`` jumps in all, so the loop body plays ``LOOP_COUNT`` + 1 times. After the record at ``STREAM_END`` the stream has ended. The walk checks the jump first, so with ``LOOP_END`` = ``STREAM_END`` the loop still repeats. Indices wrap within the sub-channel's region.

The record at ``LOOP_END`` must carry the loop marker, and no other record may. A record that breaks this rule is not played, the pin's image flag is set, and the sub-channel ends there. Records after it are not played.

Dropped and late events
~~~~~~~~~~~~~~~~~~~~~~~

A pin plays at most one event per cycle.

- Two events of one sub-channel in the same cycle: the later record is dropped and the pin's drop flag is set.
- Events of different sub-channels in the same cycle: the one with the lowest fine residue plays, ties going to the lower sub-channel, and every other one is dropped with the drop flag.
- An event whose cycle has already passed when it reaches the head of its sub-channel is dropped with the late flag. This happens only when a pin's streams need more records than its SRAMs can read (more than one record per cycle for one SRAM, counted at the running time that each reaches) or when the streams start with too little time to prefetch. The stream goes on with its next event.

Cycle numbers are kept modulo 2^33 and compared as wrapped differences, so a stream may run for any length of time. An event is late when it lies up to 2^32 cycles behind the cycle counter. A sub-channel stops reading while its running time leads the cycle counter by 2^31 cycles or more, and resumes when the counter has caught up, so no stored event is ever more than 2^31 cycles ahead.

Memory map of the records
~~~~~~~~~~~~~~~~~~~~~~~~~

Each pin has two SRAMs of 1024 words. Sub-channel *s* lives in SRAM *s* mod 2, in region *s* div 2. With 3 or 4 sub-channels a region is 512 words, and with 5 it is 256 words.

.. list-table::
   :header-rows: 1

   * - Record *i* of sub-channel *s*
     - Value (4 sub-channels)
   * - SRAM
     - *s* mod 2
   * - word
     - 512 * (*s* div 2) + *i*

Throughput
~~~~~~~~~~

Each SRAM reads one record per cycle. A pin sustains one event per cycle from any mix of its sub-channels, as long as the records that one SRAM must read, events and none records together, counted at the running time that each reaches, do not exceed one per cycle over any stretch of time. Between sub-channels of one SRAM, the one whose running time is earliest is read first, ties going to the lower sub-channel. A sub-channel whose running time stays behind, as it does through a run of none records with small deltas, takes every read of its SRAM until it moves ahead, so the other sub-channels of that SRAM can run late.

A sub-channel reads at most six events ahead of the one playing, and a none record or a dropped event takes a read cycle like any other record. A stretch of a stream that holds more records than cycles can therefore run late even when the stream as a whole needs less than one record per cycle. For example, five events one cycle apart with three none records among them need eight reads in five cycles, and play only if the reads ran ahead during the quieter cycles before them.

SPI
---

The SPI slave works in mode 0: ``SCLK`` idles low, ``MOSI`` is sampled on the rising edge and ``MISO`` is read by the master on the rising edge. Bits are sent most significant first. A frame begins when ``CS_N`` falls and ends when it rises. ``CS_N`` must stay high for at least 40 ns between frames. Rising ``SCLK`` edges in a frame are numbered from 1.

.. list-table::
   :header-rows: 1

   * - Edges
     - Write frame
     - Read frame
   * - 1 to 8
     - opcode 0x02
     - opcode 0x03
   * - 9 to 24
     - word address
     - word address
   * - 25 to 32
     - data bits 31 to 24
     - dummy bits, ignored
   * - 33 to 56
     - data bits 23 to 0
     - data bits 31 to 8 on ``MISO``
   * - 57 to 64
     - ignored
     - data bits 7 to 0 on ``MISO``

A write takes effect once edge 56 has sampled the last data bit. A frame that ends earlier writes nothing. A read is issued to the core at edge 24. The chip launches data bit 31 on ``MISO`` just after edge 32, so the master samples it on edge 33, and bit 0 on edge 64. ``MISO`` is 0 outside the data bits. Other opcodes are ignored. At 25 MHz the read data is ready at least two ``SCLK`` cycles before it is needed. Each frame carries one access, and further edges in the frame do nothing.

A frame that ends early can neither create nor cancel an access: a write exists only after edge 56 and a read only after edge 24, and once issued either one completes.

Registers
---------

Addresses are 16-bit word addresses and every register is 32 bits wide. Unused bits read 0 and unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x42415247
     - fixed identification value
   * - 0x0001
     - ``COMMAND``
     - W
     - reads 0
     - bit *p* (3:0) arms pin *p*, bit 4 + *p* (7:4) stops pin *p*, bit 8 starts the memory BIST
   * - 0x0002
     - ``STATUS``
     - R
     - 0
     - bits 2*p*+1:2*p* pin *p* state, bit 8 BIST busy, bit 9 BIST done, bits 17:10 BIST fail, bit 10 + 2*p* + *m* for SRAM *m* of pin *p*
   * - 0x0003
     - ``FLAGS``
     - R, write 1 to clear
     - 0
     - bits 4*p* + 3:4*p* pin *p* flags (drop, late, image, command from bit 0 up), bit 16 chip command flag
   * - 0x0004
     - ``ERROR_ENABLE``
     - R/W
     - 0x0001FFFF
     - bits 16:0 in the layout of ``FLAGS``, bit 17 BIST fail; ``ERROR`` is the OR of the flags whose enable bit is 1, and while bit 17 is 1 also of the BIST fail bits of ``STATUS`` (17:10)
   * - 0x0100 + 0x40 *p*
     - ``PIN_CONFIG``
     - R/W, IDLE only
     - 0
     - bits ``SUBCH_PER_PIN`` - 1:0 enable sub-channel *s* of pin *p*
   * - 0x0110 + 0x40 *p* + 4 *s*
     - ``LOOP_START``
     - R/W, IDLE only
     - 0
     - record index, bits 8:0 (7:0 with 5 sub-channels)
   * - 0x0111 + 0x40 *p* + 4 *s*
     - ``LOOP_END``
     - R/W, IDLE only
     - 0
     - record index
   * - 0x0112 + 0x40 *p* + 4 *s*
     - ``LOOP_COUNT``
     - R/W, IDLE only
     - 0
     - number of jumps back, bits 15:0
   * - 0x0113 + 0x40 *p* + 4 *s*
     - ``STREAM_END``
     - R/W, IDLE only
     - 0
     - index of the last record
   * - 0x8000 + 0x800 *p* + 0x400 *m* + *w*
     - SRAM word
     - R/W, IDLE only
     - undefined
     - word *w* of SRAM *m* of pin *p*

Pin states are 00 IDLE, 01 ARMING, 10 ARMED and 11 RUNNING.

Refused accesses
~~~~~~~~~~~~~~~~

Accesses marked "IDLE only" are refused when the pin is not IDLE or while the memory BIST is busy. A refused write changes nothing, a refused read returns 0, and either one sets the pin's command flag. A command that cannot be carried out also sets a command flag: ARM of a pin that is not IDLE or while the BIST is busy (the pin's flag), and a BIST start while any pin is not IDLE or while the BIST is busy (the chip command flag).

Pin states
----------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - IDLE
     - stopped; registers and SRAM words may be written
     - ARM: to ARMING
   * - ARMING
     - running times cleared, records being prefetched
     - every enabled sub-channel loaded: to ARMED; STOP: to IDLE
   * - ARMED
     - prefetch complete, waiting for ``START``
     - ``START``: to RUNNING; STOP: to IDLE
   * - RUNNING
     - cycle counter advancing, events playing
     - every enabled sub-channel ended: to IDLE; STOP: to IDLE

A sub-channel is loaded, once no read is in flight, when its prefetch buffer is full, when it has read its last record or stopped on an image error, or when it has paused because its running time leads by 2^31 cycles. A sub-channel has ended when it has read its last record and each of its events has played or been dropped, or when it has stopped on an image error. A none record is consumed as it is read and never waits for its time, so none records at the end of a stream do not hold its end back to their running time. A pause still holds it: a stream whose none records carry its running time 2^31 cycles or more ahead pauses like any other, and ends only after the counter has caught up and its last record is read. The reader takes trailing none records while the last event waits in the prefetch buffer, one record a cycle. For example, a drive high at cycle 1000 followed by two none records with deltas of 5000 ends when the drive high plays, and not at cycle 1078. A pin armed with no enabled sub-channel goes through ARMING to ARMED, and ends at once when started.

STOP clears the pin's prefetched records and returns it to IDLE. It keeps the registers, the SRAM contents and the flags. A running pin may still show events launched by the first five rising ``CLK`` edges after edge 56 of the ``COMMAND`` write, and from the sixth edge on it shows code 00.

Starting
--------

Cycle 0 is the first rising ``CLK`` edge after ``RST_N`` is released. Cycles 0, 2, 4 and so on are even. The card launches ``START`` 2 to 12 ns after the edge of an even cycle 2*k* and holds it for two cycles. The chip samples ``START`` only on the edges of even cycles, so a high value launched after edge 2*k* is taken on edge 2*k* + 2. Only ARMED pins start. Running pins keep running, and pins in other states ignore ``START``. ``START`` may stay high, and each even edge that samples it high starts the pins that are ARMED then.

The start latency is six cycles: an event at time 0 of a pin started by ``START`` launched after edge 2*k* is launched onto the pads by edge 2*k* + 6, and the card takes it with ``FCLK`` edge 2*k* + 7. An event at time *t* goes out *t* div 128 cycles later, with fine residue *t* mod 128. The latency is the same on every part and in every run.

Events of a run
~~~~~~~~~~~~~~~

Every event of every enabled sub-channel plays in its cycle, except those dropped by the rules above. A pin returns to IDLE within two cycles after every enabled sub-channel has ended (see Pin states).

Flags
-----

Each pin has four sticky flags and the chip has one.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
   * - drop
     - an event dropped because another one fell in its cycle
   * - late
     - an event whose cycle had passed when it reached the head
   * - image
     - a loop marker on a record other than ``LOOP_END``, or a missing one on ``LOOP_END``
   * - command
     - a refused access or ARM to that pin
   * - chip command
     - a refused BIST start

A flag stays set until a write of 1 to its bit in ``FLAGS``. Where a flag is set in the same cycle as its clear, the flag stays set. ``ERROR`` follows a change of the flags or of ``ERROR_ENABLE`` within two cycles. ``ERROR_ENABLE`` bit 17 (BIST fail) resets to 0, so that firmware that never writes it sees ``ERROR`` as before. While it is 1, ``ERROR`` is also 1 whenever any BIST fail bit of ``STATUS`` (17:10) is set, and follows a change of the fail bits or of bit 17 within two cycles; a new BIST start clears the fail bits, and ``ERROR`` falls with them unless an enabled flag holds it. Bits 31:18 of ``ERROR_ENABLE`` read 0. Firmware that wants a memory fault on ``ERROR`` writes ``ERROR_ENABLE`` with bit 17 set and the flag enables it keeps (0x0003FFFF for all).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write and prefetch read of one SRAM
     - cannot meet: SPI words are accepted only while the pin is IDLE, and a pin prefetches only when it is not IDLE
   * - Two sub-channels reading one SRAM
     - the earlier running time is read first, ties to the lower sub-channel
   * - Flag set and its clear in one cycle
     - the flag stays set
   * - ``START`` sample and ARM in one cycle
     - cannot meet a pin: ARM acts only on IDLE pins, and ``START`` only on ARMED ones
   * - ``START`` sample and STOP of an ARMED pin in one cycle
     - STOP wins and the pin is IDLE
   * - ARM and STOP of one pin in one ``COMMAND`` write
     - STOP wins and no flag is set
   * - ARM and BIST start in one ``COMMAND`` write
     - the ARM acts, and the BIST start is refused with the chip command flag
   * - STOP and BIST start in one ``COMMAND`` write
     - the STOP acts, and the BIST start is judged on the pin states before the write: refused with the chip command flag unless every pin was IDLE
   * - BIST start with a pin not IDLE
     - refused, chip command flag
   * - ARM during the BIST
     - refused, pin command flag
   * - SPI access to SRAM words or pin registers during the BIST
     - refused, pin command flag
   * - Two SPI accesses
     - cannot meet: each frame carries one access, and the core completes it within 16 ``CLK`` cycles, well before the next frame can deliver one

Memory BIST
-----------

A BIST start runs March C- on every SRAM, pin 0's pair first and pin 3's last, with both SRAMs of a pin tested together. March C- writes all zeros, then reads zeros and writes ones upwards, reads ones and writes zeros upwards, reads zeros and writes ones downwards, reads ones and writes zeros downwards, and reads zeros. Each pair takes 10,243 cycles, and ``STATUS`` shows busy for 40,974 cycles in all (about 410 us). ``STATUS`` shows busy while it runs, then done, with a fail bit for each SRAM that returned a wrong word. The fail bits are final from the cycle in which done is first shown. A new start clears done and the fail bits. After the test every SRAM word is 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``RST_N`` low
     - everything: pin states (IDLE), registers to their reset values, flags, BIST state, the SPI frame and the SPI transfer state; outputs 0 and ``FCLK`` stopped
     - SRAM contents
     - 2 ``CLK`` cycles (20 ns)
   * - ``CS_N`` high (``TEST_MODE`` = 0)
     - the SPI frame: bit count, shift register, ``MISO``
     - every access already issued, every register, pin and flag
     - 40 ns

``RST_N`` asserts asynchronously, so its effect does not need ``CLK`` to run, and its release must meet the timing in the port table. A reset during an SPI write of an SRAM word leaves that word with its old or its new value and every other word as it was. An SPI frame may begin 40 ns after ``RST_N`` is released. A frame during which ``RST_N`` is low is lost, and the master must end it with ``CS_N`` high before it gives more ``SCLK`` edges, because edges after the release would be counted as a new frame. A ``CS_N`` high pulse inside a frame aborts that frame only. While ``TEST_MODE`` is 1, ``CS_N`` carries scan data and does not reset the frame.

Test modes
----------

With ``TEST_MODE`` = 1 the chip is in scan mode: ``SCAN_EN`` = 1 shifts and ``SCAN_EN`` = 0 captures, both on ``CLK``. The four scan chains enter on ``MOSI``, ``CS_N``, ``SCLK`` and ``START`` and leave on ``MISO``, ``ERROR``, ``P0_CODE[0]`` and ``P2_CODE[0]``. In scan mode the SPI logic is clocked by ``CLK`` and ``CS_N`` neither resets nor pauses the frame: with ``SCAN_EN`` = 0 every rising ``CLK`` edge is a frame edge that samples ``MOSI``, counted from the release of ``RST_N``, and the count stops after edge 64, so one frame is taken after each reset. ``MISO`` carries the scan output, so read data is not seen.

The tester keeps ``RST_N`` high from the first scan load to the last unload, so that the asynchronous resets leave the chains alone. It drives the scan inputs in the middle of each cycle, clear of the ``CLK`` edge, and strobes the scan outputs against ``CLK`` at its pad. In capture the event outputs are strobed against ``FCLK_S`` and ``FCLK_N`` with their functional budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Shift (40 ns)
     - Capture (10 ns)
   * - ``MOSI``, ``CS_N``, ``SCLK``, ``START``
     - change 16 to 20 ns after rising ``CLK``
     - change 4 to 5 ns after rising ``CLK``
   * - ``MISO``, ``ERROR``
     - valid 12 ns before the next rising ``CLK``
     - valid at the next rising ``CLK``
   * - ``P*_CODE``, ``P*_FINE``
     - valid 12 ns before the next rising ``CLK``
     - as in functional operation, against ``FCLK_S`` and ``FCLK_N``
   * - ``RST_N``
     - high
     - high
