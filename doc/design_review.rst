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

Review of the clock tree plan and spare cells
---------------------------------------------

The clock tree and the spare cells were added to the specification after the first two reviews, and they were reviewed the same way, by working concrete cases through the two subsections. Cell delays and loads come from the kit's slow and fast Liberty tables and wire figures from the specification. Pad cells are left out of the clock arrivals, and positions are in um from the core's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S5
     - The north SRAM row (810.5 to 1147 um) holds two of the grid's six rows (817.9 and 1051.6 um) and the south SRAM row holds one (350.5 um). Every macro is wider (416.64 um) than the 259 um pitch, so at least 12 points fall on macros, 16 with each pair centred in its region, and the point at (2460.5, 1285.3) lies in the monitor keep-out. At most 47 groups remain, not 51, and the p/√2 bound no longer holds next to the macros. A cell at the top of the middle band under pin 2's west SRAM, (339, 800), is 210 um from the nearest group, and one in the channel of pin 2's pair at mid-height, (578, 979), is 314 um away. With the pairs centred, at the outer edges or at the inner edges of their regions, 0.09 to 0.13 mm2 of placeable core lies beyond 200 um (worst 363 to 367 um), and 8 to 12 more groups would be needed.
     - minor
     - None in the plan. The grid's points were laid on the real floorplan, where 9 fall on a macro and 51 groups remain, and the rule is judged on the layout, which holds no cell in the empty parts of the core that the case finds out of reach. In the final databases of runs R3 and S3 no standard cell lies farther than 183.0 and 185.1 um from a group's centre. A later change that puts cells into those parts needs the check again.
     - ``make check-spare-cells`` on the final database
   * - S6
     - An ECO adds a register beside an SRAM's 32-bit read-data register. The spare flop has ``CLK``, ``RESET_B``, ``SCE`` and ``SCD`` on tie cells. Where those 32 flops are the registers of one gated net, the tree splits them into four leaves of exactly eight, the kit's fanout limit, so a ninth clock pin fails the fanout check. On such a leaf, up to 200 um of new wire would also move its eight registers by 0.045 ns at slow (0.232 to 0.277 ns). The group's buffer used as a new leaf adds a level of about 0.22 to 0.27 ns that metal alone cannot balance. ``RESET_B`` needs the core reset or a 1, and the group holds no ``sg13g2_tiehi``. With ``SCE`` and ``SCD`` tied low the new flop is in no chain, and the scan shift simulation, which only walks the chains, would not see the loss of full scan.
     - minor
     - Kept as planned, with the cost written in the integration notes (Spare cells). The tree splits a net's registers into clusters of nearly equal size, so most leaves drive fewer than eight (in run R3, 837 of 1,103, and in run S3, 895 of 1,161 register leaves) and can take one more clock pin, and ``RESET_B`` takes the core reset, which passes every group. A flop added this way stays out of the scan chains, which is the price of a metal-only fix. Tying the spare flops into the tree and the chains now would clock them at full load for a fix that may never come. Release 1.3 used one spare flop this way: its clock came from a leaf of the ``ERROR_ENABLE`` clock gate with seven loads, its reset from the core reset, and it joined scan chain 3 in metal after bit 16, which made the chain one flop longer, and the scan shift passed through every chain (runs, A metal-only change, Runs S7 and S8).
     - open: a metal-only fix is not part of this revision
   * - S7
     - The requirements ask that every cell serve the function. The 51 planned groups add 612 cells (nine spares and three ties each) and about 8,160 um2, all with open outputs, so none of them serves a function of this revision.
     - minor
     - The specification now says that the spare cells serve no function of this revision and are there for a metal-only fix on a later one, and that the clock-gated share leaves them out.
     - the specification (Floorplan, Spare cells)
   * - S8
     - Under the matching rule each SRAM clock buffer is a branch of its pin gate's root. It ends about 0.2 ns after the root, while the root's latest branch (branch buffer, fine gate, its root and a leaf) ends about 0.85 ns after it at slow. The rule gives the SRAM branch about 0.6 ns of delay cells, so the macro clock arrives level with the fine-gated registers and about 0.4 ns after input registers that sit straight under the pin gate. The lead that R10 relies on (about 0.5 ns planned, 0.93 to 1.08 ns in run W1) is gone, and each of the 700 to 900 macro inputs needs 0.6 to 1.0 ns of hold delay at slow instead of about 0.15 ns, one or two ``sg13g2_dlygate4sd3_1`` (0.64 ns each) beside the SRAM pins.
     - minor
     - No fault in the flow: the SRAM clock pins are off the tree while it is built and matched, and join it afterwards behind a buffer on their pin gate's root buffer. The specification now says so. At the tree stage they lead their pin's registers by 0.6 to 0.9 ns at slow, and only a lead beyond 0.9 ns is trimmed.
     - the tree stage's SRAM lines and sign-off hold at the SRAM pins
   * - S9
     - The pad's net is sized for about 0.12 ns of slew, and 800 um is said to lift it past 0.3 ns, yet a gated net may span about 1,000 um from a root beside its gate with no repeater. Pin 0's gate net reaches both SRAM clock buffers of its pair (893 um wide) and registers over its 1,295 um region. Modelled as 0.6 kohm driving 2.49 ohm and 0.162 fF per um with 80 fF of branch inputs along the wire, a 650 um leg ends with about 0.33 ns of slew and a 1,000 um leg with about 0.55 ns, 0.17 and 0.31 ns later than its near end. The centre buffer drives four tap legs at once. If it is an ``sg13g2_buf_8`` with each first repeater 500 um out it sees 356 fF, which gives 0.34 ns of delay and 0.29 ns of output slew, against 0.20 and 0.09 ns for one leg. The specification states no clock slew limit, so none of this fails a check.
     - minor
     - Shown in run R3: sign-off found 66 register clock pins over its 150 ps at typical, worst 267 ps at ``u_core.flag_clear[11]``, all under leaves whose registers spread over more than 390 um, where the builder had limited only their number. A leaf's registers now lie within 300 um in x and y, which in R3 kept every other leaf at 112 ps or less. In run S3, built with the limit, sign-off's worst register clock-pin slew at typical is 117.6 ps with no pin over. The centre buffer and the long legs of the pins' nets drive buffer inputs, not clock pins, and are left as they are.
     - sign-off ``clocks`` (clock-pin slew at typical)
   * - S10
     - The Clocks section hangs each edge's output registers and its ``FCLK`` gate on one branch. Under the new tree ``u_fclk_s_gate`` is shared logic on the pad's root by the west pads, while the output registers of pins 0 and 1 sit under their own pin gates, below the centre buffer and two different taps. ``P0_CODE`` and ``FCLK_S`` then part at the pad's root, with about 2.6 ns against 1.5 ns of clock path at slow and 1.3 against 0.75 ns at fast. On-chip variation of 5% then takes about 0.10 ns of output hold at fast, against about 0.03 ns on a shared branch, where run W1 had +0.132 ns in all.
     - minor
     - No fault in the flow: the forwarded-clock branches are built after the tree and its matching, where each edge's ``FCLK`` gate hangs on the pad's net, and the event output registers hang on the same branch behind copies of their pin gates, as the Clocks section says. The specification now says when they are built.
     - ``make check-clock-skew`` (event output registers within 0.5 ns of their forwarded-clock gate) and sign-off ``output_hold`` and ``output_setup`` in ``func``
   * - S11
     - The subsection places neither ``clk_mux_cell`` nor the ``SCLK`` tree, and does not say in which mode the branches are matched. In ``func``, case analysis blocks the mux's ``CLK`` input, so that branch gets no chain. In ``capture`` the ``spi_slave`` flops then see ``CLK`` about 0.9 ns after the pad at slow (root, mux, its root and a leaf), while the ``chip_regs`` access registers, chained to the pin registers, see it at about 3.0 ns. Hold on the 49 held-word bits into ``chip_regs`` fails by about 1.7 ns at slow and 0.8 ns at fast, and the scan hops out of ``spi_slave`` fail the same way in ``shift``. Repairing this in place adds about 2 ns of delay cells to paths that ``func`` times with ``set_max_delay``.
     - minor
     - Partly shown in run R3: sign-off found ``u_core.u_spi_slave.shift[0]`` 0.543 ns before the mean clock arrival in ``capture`` (limit 0.5 ns), since the tree stage's one chain on the mux's ``CLK`` input gave less than its cells' nominal delay, and the ECO, on the routed stage's parasitics, saw the register within its 0.35 ns allowance. The tree stage now sets that chain in two passes, and the ECO corrects port registers beyond 0.2 ns. In run S3 the same register lies 0.452 ns from the mean in ``capture`` at slow, within the limit. Hold in ``capture`` and ``shift`` was met in R3 and in S3 (sign-off slack).
     - sign-off setup and hold in ``shift`` and ``capture`` at both corners
   * - S12
     - The chains bring the shared registers to the pin registers, about 3.0 ns after the pad's root at slow and 1.5 ns at fast. The ``START`` capture register in ``start_ctrl`` is one of them, but ``START`` may change 2 ns after the edge. Its hold is then about -1.1 ns at slow and +0.4 ns at fast before repair.
     - minor
     - The ``START`` capture register is a port register, which the tree stage and the ECO hold near the mean clock arrival, and sign-off counts the ``START`` budget from that mean. Its hold is judged there.
     - sign-off input hold of ``START`` in ``func``
