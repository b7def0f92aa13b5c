Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it, and a second set of cases came later from reading the plan and the requirements. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Events at 9.0, 10.0, 10.5 and 11.0 cycles in one sub-channel: with one look-ahead add, 11.0 was formed in cycle 11 and compared with 12, so it and every later event waited for the 33-bit counter to wrap, with no flag.
     - serious
     - ``ts_accum`` sits ahead of the FIFO, which holds event times. Heads carry registered ``due`` and ``late`` bits, and a late head retires at once with the late flag.
     - ``drops`` (only 10.5 lost, drop flag set) and ``underrun`` (starved heads retire late with the flag, the stream resumes)
   * - R2
     - A lone sub-channel at one record per cycle: the credit loop is five cycles, so four credits gave 0.8 records per cycle and the stream ran dry.
     - serious
     - The FIFO is one entry deeper than the counted loop (specification, Credits).
     - ``workload``, with one pin fed by a single sub-channel for over 2,000 cycles, no drop or late flag, 400 Mevents/s
   * - R3
     - A loop of drive high (delta 32), drive low (delta 288) and a none record with the marker (delta 192): from the second pass the drive high fell in the none record's cycle and was dropped.
     - serious
     - A none record only advances the running time and never enters the FIFO, and the same-cycle test applies only between events.
     - ``loops``, this loop over several passes with no flag
   * - R4
     - In shift mode ``CS_N`` carries scan data, but ``CS_N`` high also cleared the SPI frame flops, so every 1 shifted in corrupted the chains.
     - serious
     - The ``CS_N`` frame reset is held off while ``TEST_MODE`` is 1.
     - ``make scan-shift`` on the final netlist of commit d422d45's flow: 256 bits through each of the four chains with no error, chain 1 from ``CS_N`` included (1,917 flops). With chain 1 cut at its head the same simulation fails, 121 of 256 bits wrong
   * - R5
     - A BIST start under armed or running pins overwrote their records, and a macro access next to an ``A_BIST_EN`` change is forbidden by the datasheet but invisible to timing.
     - serious
     - A BIST start is accepted only with all pins IDLE, ARM is refused during the BIST, and every macro enable is low for one cycle on each side of an ``A_BIST_EN`` change.
     - ``bist`` (start refused with a pin ARMED, ARM refused during the BIST, a clean pass) and the RTL assertion of the enable rule at each macro
   * - R6
     - ``signoff`` reads ``cells`` as the planned size and lets synthesis hold 1.5 times it, so 62,000 would allow 93,000 logic cells.
     - serious, no change
     - The locked ``cells`` is a ceiling at twice the planned size, because synthesis settings alone move the count by half. The planned 31,000 is held by the project's own count and the choice of ``SUBCH_PER_PIN``.
     - cell counts for each setting at first synthesis (runs/), and the size row of the README
   * - R7
     - ``due`` bits computed while ARMED against the counter plus one matched cycle 1, not 0, and on a second run depended on the previous run's last count.
     - minor
     - The counter holds all ones while ARMED, so ``due`` is computed against cycle 0.
     - ``start``: first events at coarse 0 and at coarse 1, and a second ``START`` after a completed run, all with the same start latency
   * - R8
     - ``START`` for pin 1 cleared pin 0's counter at 1000, so pin 0 played the rest of its stream 1000 cycles late.
     - minor
     - ``START`` clears and starts only ARMED pins.
     - ``start``: ``START`` while one pin runs and another is ARMED, with the running pin's events on their cycles
   * - R9
     - A ``LOOP_COUNT`` write landed two or three cycles after its frame, depending on the synchronizer, so a write near the jump gave a different pass count from part to part.
     - minor
     - A pin's loop registers are writable only while it is IDLE, and other writes are refused with the command flag.
     - ``spi``: loop registers and SRAM words written to a running pin are refused, the flag is set and the stream is unchanged
   * - R10
     - The macro needs 0.84 to 0.94 ns of hold on its inputs at the slow corner, against about 0.35 ns of clock-to-output from the driving flop, on 700 to 900 inputs.
     - minor
     - The SRAM clock pins lead the register tree by about 0.5 ns, and delay cells cover the rest.
     - whole sign-off run W1 (runs, Whole sign-off run): worst hold at an SRAM pin +0.195 ns at slow and +0.088 ns at fast. The clock arrival check gives the SRAM clock 0.93 to 1.08 ns ahead of its input registers at slow and 0.40 to 0.48 ns at fast
   * - R11
     - March C- on all eight macros at once makes eight accesses a cycle, about 43 mW in the macros against 19 mW at full load, above the load that sets the drop limit.
     - minor
     - The BIST tests one pin's two macros at a time.
     - ``make check-bist-ir``, the sign-off command's power and ir checks with the bench's ``bist`` run as the workload: 0.137% (1.64 mV) on the final database of run W1
   * - R12
     - With 0.3 and 0.05 ns of uncertainty the window for data less ``FCLK`` is 0.55 to 5.2 ns, and the output pad falls 0.3 ns faster than it rises at the fast corner, so an aim of 0.7 ns on rising data left falling data failing hold.
     - minor
     - Hold repair on the data side aims at derated slack on falling data at the fast corner.
     - ``output_hold`` and ``output_setup`` in ``func`` at every corner in run W1: output hold +0.132 ns at fast (``P2_FINE[3]``), output setup +0.997 ns at slow
   * - R13
     - About 0.49 mm2 of pin logic put a 170 um south band near 60% and the north band near 67% before the tree and repair, while the middle band stood near 5%.
     - minor
     - Each band's height is derived from its pins' area, and the middle band shrinks.
     - the floorplan check after placement (``make check-floorplan``): the four pin regions at 63 to 64% density, each holding all its cells

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A sub-channel looping over events 3,000,000 cycles apart passes 2^33 cycles after 86 s. The next stored time wraps to a small value, a magnitude test finds it behind the counter, and about 2,863 events are retired as late within 30 us.
     - serious
     - ``late`` is bit 32 of the wrapped difference between the head and the counter, and a reader pauses while its running time leads the counter by 2^31 cycles or more (specification, Running time and wrap).
     - ``wrap``: none records of the largest delta push a sub-channel more than 2^31 cycles ahead with no late flag, while its neighbours keep playing
   * - S2
     - Sub-channels 0 and 2 share SRAM 0. Sub-channel 0 has an event every cycle, sub-channel 2 a run of none records. Round robin gives sub-channel 2 a read for each none record, and sub-channel 0 underruns and never catches up.
     - serious
     - The arbiter reads first the sub-channel whose running time is earlier, by a registered wrapped comparison.
     - ``arbiter``: the busy sub-channel plays every event with no late flag
   * - S3
     - SPI writes to a pin's SRAM during the BIST were accepted while the macro listened only to its BIST port, so the word was lost with no flag.
     - serious
     - SRAM words and pin registers are refused with the pin's command flag while the BIST is busy.
     - ``bist``: an SRAM access during the BIST is refused and flagged
   * - S4
     - The plan gated the forwarded clocks without saying when they run. Stopped with the pins, the edge after a run's last event would be missing and the card would lose that event.
     - minor
     - Both forwarded clocks run continuously from reset release and stop only in reset.
     - every bench run samples the events on ``FCLK_S`` and ``FCLK_N`` and checks that they run continuously after reset
