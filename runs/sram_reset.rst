SRAM pins in reset
==================

Release 1.3 cleared the registers on every SRAM's pins with the core reset at once. ``RST_N`` may fall at any time, so a reset shortly before a ``CLK`` edge moved ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` inside the macro's setup and hold window, each bit at its own time through the reset tree, and the macro could write a partly cleared word to an address that no frame named. A reset during a BIST dropped ``A_BIST_EN`` in the same edge as ``A_BIST_MEN``, against the datasheet's switch rule. Static timing does not cover it, since only the release of ``RST_N`` is timed, and a zero-delay run simply drops the write, so every bench run passed.

Fix
---

The registers on the macro pins now change only at the edges of the pin clock, which every pin gate passes in reset (Barograph-ETG specification, Resets, commit b93c46f). ``sram_wrap`` clears its enables on the first edge of a reset, and its address and data registers keep no reset. A write waits one cycle in ``write_pending`` and reaches the macro only if no reset arrives in that cycle, because on the first edge of a reset the request may come from logic that the reset is already clearing. Reads keep their three cycles. ``mbist_collar`` clears its enables on the first edge and ``A_BIST_EN`` an edge after the last read or write.

Tests
-----

A second monitor at every macro (``sram_pin_monitor`` in tb/sram_monitor.sv) fails when any input pin changes other than in the time step of a rising edge of its clock, and when ``A_MEN`` or ``A_BIST_MEN`` is high in the cycle before, of or after a change of ``A_BIST_EN``, in reset too. The bench's ``resets`` run ends with ``sram_write_reset``: an SRAM word is written ten times, with ``RST_N`` falling 3 ns before each of the ten edges after ``SCLK`` edge 56, and must read back old up to one of them and new from there on, while the 31 words that its address names with bits cleared keep their values. The ``bist`` run's reset 3,500 cycles into pin 1's pair now falls 3 ns before an edge while both macros are accessed.

.. list-table::
   :header-rows: 1

   * - Run of ``make check-sram-enable``
     - RTL of release 1.3
     - RTL of commit b93c46f
   * - ``resets``
     - fails: ``input A_ADDR A_DIN changed at 520069.341 ns, between rising edges of A_CLK``
     - passes
   * - ``sram_write_reset`` alone
     - fails: ``input A_MEN A_WEN A_ADDR A_DIN changed at 107972.000 ns, between rising edges of A_CLK (last at 107965.000 ns)``
     - passes, the word new from the sixth edge on
   * - ``bist``
     - fails: ``A_BIST_EN fell between 696210.000 and 696220.000 ns with A_MEN or A_BIST_MEN high in the cycle before, of or after the change``
     - passes
   * - the other ten runs
     - pass
     - pass

The synthesized netlist of each RTL gives the same verdicts, and a final netlist of release 1.3's RTL too. Without the monitors every run passed on both RTLs (sign-off's bench, 16 of 16). The four-state reset check now exempts the address and data registers and pins that keep no reset, and judges the BIST enables from the release of ``RST_N``, since from an unknown start they hold their value through the first edge. Its late judging was seen to fail: moved to 40 ns, it reports the BIST enables of the synthesized netlist.

Mutants
-------

Sign-off's mutant run on the new RTL catches 30 of 30 mutants and 17 of 20 control mutants, and names three survivors. Two got a better test, and the third cannot be seen:

* Survivor 104, ``rst_n`` stuck at 0 in the logic of a collar's ``a_bist_ren``, leaves that macro written by the BIST and never read. The bench passes it, because a fault-free macro reads back right whether it is read or not. The BIST fault check counts each macro's BIST reads, and ``make test-bist-fault-fails`` now needs it to fail on tests/cases/bist_collar_no_read.patch, which it does with "pin 0 SRAM 0 had 5120 writes and 0 reads".
* Survivor 95, ``bist_en`` stuck at 1 in pin 1's pin gate enable, keeps that pin's clock running, which costs power and changes no port. A monitor on the RTL (tb/pin_clock_monitor.sv) now needs every pin clock stopped while all pins wait ARMED in the ``idle`` run (0 edges in each), and fails tests/cases/pin_clock_always_on.patch with "pin 0 clock ticked 1998 times".
* Survivor 103, a FIFO's ``read_pointer`` never reset, is equivalent: every ARM flushes the FIFO (``flush = arm_ok | stop_ok``) before it is used, so the pointer's reset value is never read. It stays a survivor.

Survivors 95 and 103 survived in release 1.3's RTL too, where sign-off also named survivor 31 (``loop_end[15]`` of pin 3 stuck at 0), which the new bench runs catch.

Run S9
------

S9 built commit b93c46f from an empty build folder in a fresh clone (``/work/s9``, build folder ``/var/cache/barograph/s9/build``) by ``make -k -j3 views``: synthesis at 23:39, the final database at 00:48 and the last view at 01:14. The same make then ran ``make -k -j3 signoff`` in that folder at commit 84efc79, and again at commit 71d4350, which add the bench, the documents and own checks; no input of a stage changed after b93c46f, and no stage ran again. Both sign-off makes ended with SIGNOFF PASS and make's status 0 (runs, Whole sign-off run, Run S9).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 34,065 cells without buffers, 7,679 flops (release 1.3: 7,667 after its change)
   * - global route
     - no overflow; setup at slow +0.36 ns on ``CLK`` paths, the event outputs left to the window stage
   * - detailed route
     - 0 violations
   * - ECO, func at slow
     - setup +0.068 to +0.103 ns, hold +0.050 ns
   * - closing
     - 19 cells (14 delay cells, 5 buffers); setup +0.304 ns at slow, hold +0.050 ns at fast
   * - sign-off
     - setup +0.308 ns at slow, hold +0.050 ns at fast, DRC 0, LVS 24 of 24

``CLK`` register skew at slow is 0.596 ns by the own clock-arrival script (target 0.6 ns, release 1.3 0.613 ns), and the mean insertion 3.228 ns (3.025 ns by sign-off's ``CLK`` arrival), which still misses 3.0 ns. The scan chains hold 1,920, 1,918, 1,920 and 1,920 flops. No spare cell is in use.

Not checked: the monitors judge which time step a change falls in, in zero-delay runs, and leave the real clock-to-output and skew around the edge to static timing. The data check of ``sram_write_reset`` reads the 31 words that a partly cleared address could name and one word of the other SRAM, not all 8,192. The pin clock monitor runs on the RTL alone, since it names the RTL's pin clocks. A reset during a BIST may let the BIST's last write land on a partly cleared address, because the collar has no write stage; the BIST leaves the SRAMs' contents undefined when a reset stops it, and patterns are loaded after it in any case.
