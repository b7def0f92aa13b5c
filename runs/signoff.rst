Whole sign-off run
==================

Run S10, release 1.5
--------------------

S10 built the stages of commit a4186d4 by ``make -k -j3 views`` from an empty build folder in a fresh clone beside the lock folder; its closing stage then ran again in the same folder at commits feb7330 and 4172843 (runs, Antenna diodes and the ring space, Run S10). A first ``make -k -j3 signoff`` on the database of commit feb7330 (at commit 44d327e) failed sign-off's electrical check on one pin, ``A_BIST_ADDR[0]`` of pin 2's SRAM 1 at 0.6264 ns of slew at slow against 0.5952 ns, in each of the four modes, and was stopped. ``make -k -j3 signoff ANTENNA_THREADS=8`` then ran at commit 4172843, the release, on the database of that commit. Its record run wrote runs/signoff.csv, and its whole run with the release bars (``build/flow/signoff_full``, DRC the longest at 1,484 s) gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 117 s
    PASS  crossings    13 of 13 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  macros       7 of 7 items passed, 142 s
    PASS  grid         11 of 11 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   37 of 37 items passed, 166 s
    PASS  corners      18 of 18 items passed, 170 s
    PASS  slack        84 of 84 items passed, 176 s
    PASS  exceptions   3 of 3 items passed, 442 s
    PASS  clocks       26 of 26 items passed, 443 s
    PASS  constrained  33 of 33 items passed, 443 s
    PASS  sdc          39 of 39 items passed, 445 s
    PASS  gatesim      24 of 24 items passed, 462 s
    PASS  power        4 of 4 items passed, 494 s
    PASS  routing      6 of 6 items passed, 501 s
    PASS  ir           2 of 2 items passed, 584 s
    PASS  rtl          6 of 6 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  lvs          24 of 24 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barograph: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant run names survivors 95, 103 and 104 (control mutants), as in release 1.4 (runs, SRAM pins in reset, Mutants). Every own check of the make passed except two, and the make ended with status 2: the strict antenna check (``check-antenna``) and its bad-input test ran the deck to its end and could not write its report, since the script gave KLayout a relative report path, which KLayout takes from the layout's folder, and the report parser failed both on the missing report. Commit f8f18db makes the script's paths absolute and changes nothing else; ``make -k check-antenna test-check-antenna-fails ANTENNA_THREADS=14`` in the same folder at that commit then passed both: 0 markers on the final GDS in 43 minutes on 14 threads, and 14 markers on the bad input and none with its diode. The own antenna, diode and top-metal checks are in runs, Antenna diodes and the ring space.

Run S9, release 1.4
-------------------

S9 built the stages of commit b93c46f by ``make -k -j3 views`` from an empty build folder in a fresh clone beside the lock folder (runs, SRAM pins in reset, Run S9). ``make -k -j3 signoff`` then ran twice in the same folder, first at commit 84efc79 and then at commit 71d4350, the release. Neither ran a stage again, since no input of a stage changed after b93c46f. Both gave SIGNOFF PASS with the same figures, and both makes ended with status 0. The second make's record run wrote runs/signoff.csv, and its whole run with the release bars (``build/flow/signoff_full``, DRC the longest at 1,229 s) gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  crossings    13 of 13 items passed, 96 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  grid         11 of 11 items passed, 123 s
    PASS  macros       7 of 7 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  electrical   37 of 37 items passed, 151 s
    PASS  corners      18 of 18 items passed, 153 s
    PASS  slack        84 of 84 items passed, 154 s
    PASS  clocks       26 of 26 items passed, 283 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  constrained  33 of 33 items passed, 287 s
    PASS  gatesim      24 of 24 items passed, 307 s
    PASS  sdc          39 of 39 items passed, 310 s
    PASS  power        4 of 4 items passed, 317 s
    PASS  routing      6 of 6 items passed, 391 s
    PASS  ir           2 of 2 items passed, 445 s
    PASS  rtl          6 of 6 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  lvs          24 of 24 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1229 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barograph: 30 passed; not applicable: frozen, rebuilt, levels, faults

``frozen`` does not apply, because release 1.4 is a new layout. ``mutants`` notes survivors 95, 103 and 104 (runs, SRAM pins in reset, Mutants). DRC notes that the kit's extra rules were not run and that 914 markers inside black boxes, where bond pads meet their I/O cells, are not counted. The own checks of the make passed, and each bad input failed as it must, the new ones among them: the pin clock monitor on tests/cases/pin_clock_always_on.patch ("pin 0 clock ticked 1998 times while every pin waited ARMED"), and the BIST fault check on tests/cases/bist_collar_no_read.patch ("pin 0 SRAM 0 had 5120 writes and 0 reads").

Run S8, release 1.3
-------------------

S8 built commit 4e506b4 by ``make -k -j3 signoff`` from an empty build folder in a fresh clone beside the lock folder, base and change included (runs, A metal-only change, Run S8). The record run wrote runs/signoff.csv, and the whole run with the release bars (``build/flow/signoff_full``, DRC the longest at 1,369 s) gave, by its report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  crossings    13 of 13 items passed, 90 s
    PASS  macros       7 of 7 items passed, 99 s
    PASS  grid         11 of 11 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  electrical   37 of 37 items passed, 128 s
    PASS  corners      18 of 18 items passed, 142 s
    PASS  slack        84 of 84 items passed, 145 s
    PASS  frozen       8 of 8 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  exceptions   3 of 3 items passed, 249 s
    PASS  clocks       26 of 26 items passed, 250 s
    PASS  constrained  33 of 33 items passed, 251 s
    PASS  sdc          39 of 39 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 284 s
    PASS  power        4 of 4 items passed, 376 s
    PASS  routing      6 of 6 items passed, 415 s
    PASS  ir           2 of 2 items passed, 478 s
    PASS  rtl          6 of 6 items passed, 525 s
    PASS  mutants      2 of 2 items passed, 695 s
    PASS  lvs          24 of 24 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barograph: 31 passed; not applicable: rebuilt, levels, faults

The make ended with status 0.

Run S7, the first release run of 1.3
------------------------------------

S7 built commit ca88f9e by ``make -k -j3 signoff`` from an empty build folder, base and change included, and its whole run with the release bars gave SIGNOFF PASS for ``barograph`` with 30 checks, ``frozen`` among them (runs, A metal-only change, Run S7). One own check started to build the flow again in S7's folder and was stopped, so S7 is not the release.

Run R8, release 1.2.1
---------------------

R8 built commit 2965c90 by ``make -k -j3 signoff`` from an empty build folder, in two makes in one folder (runs, A layout that rebuilds, Runs R8 and R9). The record run (``build/flow/signoff_full_record``) wrote the clone's runs/signoff.csv, and the whole run with the release bars (``build/flow/signoff_full``, 32 minutes, DRC the longest at 1,919 s) gave::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  bench        16 of 16 items passed, 50 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         11 of 11 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  crossings    13 of 13 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  macros       7 of 7 items passed, 329 s
    PASS  ir           2 of 2 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 450 s
    PASS  electrical   37 of 37 items passed, 450 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  corners      18 of 18 items passed, 533 s
    PASS  slack        84 of 84 items passed, 558 s
    PASS  exceptions   3 of 3 items passed, 694 s
    PASS  constrained  33 of 33 items passed, 696 s
    PASS  clocks       26 of 26 items passed, 697 s
    PASS  sdc          39 of 39 items passed, 697 s
    PASS  gatesim      24 of 24 items passed, 707 s
    PASS  power        4 of 4 items passed, 733 s
    PASS  rtl          6 of 6 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1187 s
    PASS  lvs          24 of 24 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 1919 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barograph: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check of the make passed, and the make ended with status 0. ``lock`` compares the locked files with a lock folder beside the clone, which R8's clone did not have; in a clone of 2965c90 beside it, ``signoff run --only lock`` passed 2 of 2. Its worst items::

    setup/func/slow_1p08V_125C: 0.22081 ns (at least 0), u_core.u_mbist_ctrl.phase[1]$_DFFE_PN0P_/Q to u_core.g_pin[2].u_pin/g_subch[3].u_subch_gate.u_gate/GATE
    hold/func/fast_1p32V_m40C: 0.048842 ns (at least 0), u_core.g_pin[0].u_pin/g_sram[0].u_sram.a_din[8]$_DFF_PN0_/Q to u_core.g_pin[0].u_pin/g_sram[0].u_sram.u_macro/A_DIN[8]
    port_skew/func/slow_1p08V_125C/CLK: 0.21414 ns (at most 0.5), u_core.g_pin[3].u_pin/fine[1]$_DFF_PN0_/CLK at 2.827, mean 3.041; 0 of 39 port registers over
    port_skew/capture/slow_1p08V_125C/CLK: 0.44695 ns (at most 0.5), u_core.u_spi_slave.shift[0]$_DFF_PN0_/CLK at 2.59, mean 3.037; 0 of 45 port registers over
    slew/func/typ_1p20V_25C: 118.77 ps (at most 150), u_core.g_pin[3].u_pin/g_subch[0].u_accum.running_time[16]$_DFF_PN0_/CLK; 0 of 7668 pins over
    drop/VDD: 0.25883 % (at most 1.6), 3.11 mV at clkbuf_48 (1358.36, 963.447)
    drop/VSS: 0.23625 % (at most 1.6), 2.83 mV at clkbuf_157 (929.164, 1519.18)

Sign-off's own arrivals at the ``CLK`` registers (the ``sink`` lines of ``timing/func/slow_1p08V_125C/sta.tsv``, 7,572 registers) run from 2.756 to 3.336 ns, a skew of 0.580 ns and a mean of 3.041 ns. Its ``clock_skew_ns`` figure, 0.776 ns, takes in the SRAM clock pins, which lead on purpose.

Run R9 built 2965c90 again by one uninterrupted make in another clone; its whole run with the release bars gave SIGNOFF PASS for ``barograph`` with the same 29 checks (DRC 1,724 s, LVS 24 of 24) and the same worst items, and its make ended with status 0.

Run R7, the first release run of 1.2.1
--------------------------------------

R7's whole sign-off run with the release bars (``build/flow/signoff_full`` in ``/work/rel121s``) did not end: its machine was replaced while DRC, LVS and the gate-level simulation were running. Every check that had finished passed: lock, design, size, bench, structure, placement, antenna, coverage, crossings, equiv, grid, macros, parasitics, electrical (37 of 37), corners, slack (84 of 84), exceptions, clocks (26 of 26), constrained, sdc, power, routing, ir, rtl and mutants. Its layout is R8's.

Run S5, the first release run of 1.2.1
--------------------------------------

S5 built commit a5f8bea with ``make -k -j3 signoff`` from an empty build folder, and its whole run with the release bars failed (runs, A layout that rebuilds, Run S5)::

    FAIL  electrical   29 of 37 items passed, 184 s
    FAIL  drc          3 of 4 items passed, 1703 s
    SIGNOFF FAIL barograph (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passed, LVS with 24 of 24 items, and its worst items in ``func`` were setup +0.221 ns at slow and hold +0.049 ns at fast.

Run S4, a tree that did not become the release
----------------------------------------------

Run S4 built commit c15bb1b, with trial T23's trunk and clock layers, by the same ``make -k -j3 signoff`` from an empty build folder in a fresh clone (runs, Clock tree to a plan, Run S4). The make took 2 h 13 min and ended with status 0. Its record run wrote the clone's copy of runs/signoff.csv, which was not brought back, since S4 is not the release, and its whole run with the release bars gave SIGNOFF PASS for ``barograph`` with the same 30 checks as S3 (DRC 1,270 s, LVS 24 of 24). Its worst items in ``func``::

    setup/func/slow_1p08V_125C: 0.04633 ns (at least 0), u_core.u_mbist_ctrl.phase[2]$_DFFE_PN0P_/Q to u_core.g_pin[1].u_pin/g_subch[2].u_subch_gate.u_gate/GATE
    hold/func/fast_1p32V_m40C: 0.052159 ns (at least 0), u_core.bist_addr[6]$_DFF_PN0_/Q to u_core.g_pin[3].u_pin/g_sram[0].a_bist_addr[6]$_DFF_PN0_/D
    port_skew/func/slow_1p08V_125C/CLK: 0.24032 ns (at most 0.5), u_core.core_rst_n$_DFF_PN0_/CLK at 2.372, mean 2.612; 0 of 39 port registers over
    port_skew/capture/slow_1p08V_125C/CLK: 0.32015 ns (at most 0.5), u_core.bus_wdata[24]$_DFF_PN0_/CLK at 2.93, mean 2.61; 0 of 45 port registers over
    slew/func/typ_1p20V_25C: 117.84 ps (at most 150), u_core.g_pin[3].u_pin/g_subch[0].u_accum.running_time[16]$_DFF_PN0_/CLK; 0 of 7668 pins over
    drop/VDD: 0.25658 % (at most 1.6), 3.08 mV at clkbuf_23 (1656.24, 1061.67)
    drop/VSS: 0.2405 % (at most 1.6), 2.89 mV at clock_delay_95 (944.708, 1134.22)

The closing stage read +0.073 ns of setup at slow on its own extraction, 27 ps more than sign-off, where the two had agreed to the picosecond in S3. This was not traced.

Run S3, release 1.2
-------------------

Run S3 is the release run of release 1.2 (runs, Clock tree to a plan): one ``make -k -j3 signoff`` from an empty build folder in a fresh clone at commit c85c760, where sign-off also compares the locked files. The make ran a record run of the checks whose figures runs/signoff.csv keeps (``--record``, ``build/flow/signoff_full_record``, 4 minutes) and then the whole run with the release bars (``signoff run signoff/barograph.toml -j 8 --release``, ``build/flow/signoff_full``, 23 minutes, DRC the longest at 1,368 s), on the final database, netlist and filled GDS of the same make. The whole make took 2 h 1 min on 15 cores. The record run wrote runs/signoff.csv, and the whole run gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 775 s
    PASS  gatesim      24 of 24 items passed, 395 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  rtl          6 of 6 items passed, 701 s
    PASS  crossings    13 of 13 items passed, 111 s
    PASS  grid         11 of 11 items passed, 129 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  power        4 of 4 items passed, 445 s
    PASS  ir           2 of 2 items passed, 554 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  lvs          24 of 24 items passed, 1117 s
    PASS  slack        84 of 84 items passed, 169 s
    PASS  clocks       26 of 26 items passed, 362 s
    PASS  electrical   37 of 37 items passed, 164 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS barograph: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other eleven passing checks are size, structure, placement, macros, antenna, corners, parasitics, sdc, constrained, exceptions and goals. Their worst items in ``func``::

    setup/func/slow_1p08V_125C: +0.3586 ns
    hold/func/fast_1p32V_m40C: +0.0353 ns
    port_skew/func/slow_1p08V_125C/CLK: 0.19689 ns (at most 0.5), u_core.g_pin[2].u_pin/fine[3]$_DFF_PN0_/CLK at 3.246, mean 3.049; 0 of 39 port registers over
    port_skew/capture/slow_1p08V_125C/CLK: 0.45153 ns (at most 0.5), u_core.u_spi_slave.shift[0]$_DFF_PN0_/CLK at 2.593, mean 3.044; 0 of 45 port registers over
    slew/func/typ_1p20V_25C: 117.64 ps (at most 150), u_core.g_pin[0].u_pin/g_subch[3].u_reader.credits[0]$_DFF_PN0_/CLK; 0 of 7668 pins over
    drop/VDD: 0.25992 % (at most 1.6), 3.12 mV at clkbuf_266 (1009.9, 571.271)
    drop/VSS: 0.23708 % (at most 1.6), 2.84 mV at clkbuf_122 (1251.24, 1541.86)
    top/barograph_chip: compared 169749 instances, 44690 nets and 52 ports

Power at full load is 107.1 mW at typical (pads 77.2, SRAMs 12.2, clock 6.13). Signal wiring is 2.99 m with 359,953 vias, nothing on Metal1 or the top metals, and placement utilization is 53.8% of the core with the macros. DRC ran 591 rules and found no violation. It does not count 914 markers inside the kit's black boxes, where a bond pad meets its I/O cell, and the kit's extra rules were not run, since the command leaves them out above 10,000 cells. The row in ``signoff/pending`` names the tree's mean insertion, a target of this project that no sign-off check judges, so it covers no item of the run.

.. list-table::
   :header-rows: 1

   * - Own check in the same make
     - Result
   * - clock-gated ``CLK`` flops
     - 99.46% (7,531 of 7,572), pass
   * - four-state reset, RTL and final netlist
     - no unknown signal, pass
   * - standard-cell power ratios, routed SPEF, and the power table
     - full load 17.449 mW, all armed 1.443 mW (8.27%), one pin 5.632 mW (32.28%), pass
   * - static drop with the BIST running
     - 0.083% (1.00 mV) at 17.1 mW, pass
   * - scan shift, final netlist
     - four chains of 1,916 to 1,917 flops, 256 bits each, no error; a copy with chain 1 cut fails, pass
   * - clock arrivals of the routed tree
     - event output registers -0.110 to +0.168 ns from their forwarded-clock gate at slow, pass
   * - floorplan after placement and in the final database, pad order
     - utilization 52.4%, keep-out empty, 68 pads in order, pass
   * - spare cells
     - 51 groups, 612 cells, 0.98% of the area, farthest cell 185.1 um, pass
   * - SRAM enables, RTL and both netlists; BIST with an injected fault, RTL and final netlist
     - pass
   * - area by class, clock groups
     - written (runs, Clock tree to a plan), pass

Every failing case in the same make failed as it must, and make ended with status 0.

Run R3 (trial)
--------------

Run R3 is a trial of the flow towards release 1.2 (runs, Clock tree to a plan): the whole sign-off run (``signoff run signoff/barograph.toml -j 8``, without ``--release``, ``build/signoff_full`` of its clone, 62 minutes, 61 of them in DRC), on R3's final database with the 1,224 open supply pins of its spare cells connected by a short script, and R3's GDS and DEF, with the configuration of commit dbb8921, which reads the kit's released cell views::

    PASS  lvs          24 of 24 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 3652 s
    FAIL  slack        81 of 84 items passed, 184 s
    FAIL  clocks       21 of 26 items passed, 357 s
    FAIL  record       18 of 22 items passed, 0 s
    SIGNOFF FAIL barograph (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

The misses::

    setup/func/slow_1p08V_125C: -0.03072 ns (at least 0), u_core.g_pin[1].u_pin/state[1]$_DFFE_PN0P_/Q to u_core.g_pin[1].u_pin/g_subch[2].u_fifo.head_due$_DFF_PN0_/D; 1 of 16331 endpoints miss
    slew/func/typ_1p20V_25C: 267.22 ps (at most 150), u_core.flag_clear[11]$_DFF_PN0_/CLK; 66 of 7668 pins over
    port_skew/capture/slow_1p08V_125C/CLK: 0.54322 ns (at most 0.5), u_core.u_spi_slave.shift[0]$_DFF_PN0_/CLK at 2.481, mean 3.024; 1 of 45 port registers over
    cell_area_um2: 8.3276e+05, recorded as 9.2789e+05 (within 1.86e+04)
    power_mw: 106.92, recorded as 115.51 (within 2.31)

Setup misses by the same path in ``bist`` and ``capture``, and the slew in every mode. The record compares with S2's figures in runs/signoff.csv, which the new tree moved on purpose (cell area, power, wire length and setup). The three design misses are fixed in the flow since (runs, Clock tree to a plan, Fixes after R3), and R3's own ``make signoff`` also stopped its sign-off run at once, since ``--release`` and ``--record`` cannot share a run. Power at full load is 106.9 mW (pads 77.2, SRAMs 12.2, clock 5.96) and the static drop 0.26% on ``VDD`` (3.17 mV) and 0.24% on ``VSS`` (2.83 mV).

Run S2
------

Run S2 is the whole sign-off run inside ``make signoff`` (``signoff run signoff/barograph.toml -j 8 --record``, ``build/flow/signoff_full``, about 60 minutes, 56 of them in DRC), on the final database, netlist and filled GDS that S2 rebuilt from an empty build folder: synthesis to routing at commit 71fde93, the ECO and every later stage at commit f8f6a48, and the sign-off run at commit 18081df, whose ``signoff/pending`` is empty (runs, Closure). It wrote runs/signoff.csv::

    PASS  bench        16 of 16 items passed, 24 s
    PASS  slack        84 of 84 items passed, 140 s
    PASS  electrical   37 of 37 items passed, 134 s
    PASS  clocks       26 of 26 items passed, 355 s
    PASS  gatesim      24 of 24 items passed, 411 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  lvs          24 of 24 items passed, 967 s
    PASS  drc          3 of 3 items passed, 3346 s
    SIGNOFF PASS barograph: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The 28 passing checks are design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. Their worst items in ``func``::

    setup/func/slow_1p08V_125C: 0.17007 ns (at least 0), u_core.g_pin[1].u_pin/state[1]$_DFFE_PN0P_/Q to u_core.g_pin[1].u_pin/g_subch[1].u_subch_gate.u_gate/GATE
    hold/func/fast_1p32V_m40C: 0.069943 ns (at least 0), u_core.g_pin[0].u_pin/g_subch[1].u_reader.paused$_DFF_PN0_/Q to u_core.g_pin[0].u_pin/g_subch[1].u_fifo.slot[11]$_DFF_PN0_/SCD
    output_setup/func/slow_1p08V_125C: 0.9172 ns (at least 0), u_core.g_pin[0].u_pin/fine[4]$_DFF_PN0_/Q to P0_FINE[4]
    output_hold/func/fast_1p32V_m40C: 0.11217 ns (at least 0), u_core.g_pin[1].u_pin/fine[0]$_DFF_PN0_/Q to P1_FINE[0]
    port_skew/func/slow_1p08V_125C/CLK: 0.342 ns (at most 0.5), u_core.core_rst_n$_DFF_PN0_/CLK at 3.218, mean 3.56; 0 of 39 port registers over
    slew/func/typ_1p20V_25C: 100.63 ps (at most 150), u_core.cmd_stop[3]$_DFF_PN0_/CLK; 0 of 7668 pins over
    slew/func/slow_1p08V_125C: 0 pins over
    note: not counted: 914 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Power at full load is 115.5 mW (pads 77.3, SRAMs 12.2, clock 14.4) and the static drop 0.38% on ``VDD`` (4.56 mV) and 0.31% on ``VSS`` (3.67 mV). Every own check in the same ``make signoff`` passed, and each failing case failed as it must, except ``area-breakdown``: the closing stage's one buffer, ``closing_buffer_0``, fitted none of its classes (``AREA_BREAKDOWN FAIL final: 1 cells fit no class``), so make ended with status 2. Commit 3212786 counts such buffers as repair buffers, and ``make area-breakdown test-area-breakdown-fails`` then passed on S2's databases.

Run S1
------

Run S1 is the whole sign-off run inside ``make signoff`` (``signoff run signoff/barograph.toml -j 8 --record``, ``build/flow/signoff_full``, 70 minutes, most of it in DRC), on the final database, netlist and filled GDS that S1 rebuilt from an empty build folder at commit bd2be2b (runs, Closure). It wrote runs/signoff.csv::

    SIGNOFF FAIL barograph (not signed off): 24 passed; failed: drc, slack; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The 24 passing checks are design, bench, coverage, mutants, gatesim (24 of 24, the ``bist`` run on the final netlist included), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs (24 of 24), corners, parasitics, sdc, constrained, exceptions and goals. DRC found no violation and failed only on the pending row of W1's Metal1 window, which the fill now closes, so that row is removed::

    fail pending/*: nothing fails under the pending row barograph:drc: remove the row
    note: not counted: 914 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The misses, each in ``signoff/pending``::

    setup/func/slow_1p08V_125C: -1.5089 ns, u_core.g_pin[0].u_pin/state[0]$_DFFE_PN0P_/Q to u_core.g_pin[0].u_pin/g_subch[0].u_subch_gate.u_gate/GATE; 69 of 16331 endpoints miss, by 18.51 ns in all
    hold/func/typ_1p20V_25C: -0.013961 ns, u_core.acc_wdata[26]$_DFF_PN0_/Q to u_core.g_pin[3].u_pin/g_sram[1].u_sram.a_din[26]$_DFF_PN0_/D; 1 of 16277 endpoints miss
    output_setup/capture/slow_1p08V_125C: -0.34449 ns, u_core.run$_DFF_PN0_/Q to P2_CODE[0]; 2 of 38 endpoints miss, by 0.353 ns in all
    port_skew/func/slow_1p08V_125C/CLK: 0.79433 ns (at most 0.5), u_core.core_rst_n$_DFF_PN0_/CLK at 2.779, mean 3.574; 1 of 39 port registers over
    slew/func/slow_1p08V_125C: 3 pins over; worst u_core.g_pin[2].u_pin/_13717_/A 2.604 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.acc_wdata[22]$_DFF_PN0_/Q 325.7 fF (at most 300)

Power at full load is 115.5 mW (pads 77.3, SRAMs 12.2, clock 14.4) and the static drop 0.41% on ``VDD`` (4.90 mV) and 0.30% on ``VSS`` (3.64 mV). Every own check in the same ``make signoff`` passed, and each failing case failed as it must, except ``test-check-clock-skew-fails``, whose expected message still named a register more than 3 ns late. The new structure leaves the damaged register 1.544 ns late, so the expected message changed in commit 9aa8871, after which the target passed on the same database. Mutant survivors 95 and 103 stay within the command's bar (2 of 2 items pass).

Run W1
------

Run W1 is ``signoff run signoff/barograph.toml -j 8`` with every check, on the final database, netlist and filled GDS of commit d422d45's flow (``build/flow/signoff_whole1``, 76 minutes, most of it in DRC). The project's own checks (run C1) read the same database with its extracted SPEF of each corner. The verdict is FAIL: 25 checks pass, ``slack`` fails, and ``drc``, ``clocks``, ``electrical`` and ``record`` stay open. W1 was made without ``--record``, so a second run on the same database (``--record --only bench,size,placement,routing,parasitics,power,ir,slack,clocks``, ``build/flow/signoff_record``) wrote its main figures to runs/signoff.csv, with the same slack, skew and power.

::

    SIGNOFF FAIL barograph (not signed off): 25 passed; failed: slack; open: drc, clocks, electrical, record

Passing checks: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals. The bench passes on the RTL and, in gatesim, on the synthesized and final netlists (24 of 24, the ``bist`` run included).

Misses by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Item
     - Figure
   * - timing
     - ``output_setup/capture/slow``
     - -0.010 ns, ``u_core.g_pin[3].u_pin/g_subch[3].u_reader.jumps[9]`` through the ``ERROR`` scan-out mux, 1 of 38 endpoints
   * - clocks
     - ``port_skew`` at slow in func, bist and capture
     - 0.748 ns against 0.5 (``start_capture`` at 2.82 ns, mean 3.568 ns)
   * - electrical
     - slew at slow
     - 4 pins, worst ``A_BIST_ADDR[0]`` of pin 3's SRAM 0 at 0.647 ns against 0.595
   * - electrical
     - capacitance at slow
     - 3 pins, worst ``acc_rdata[21]`` of pin 0 at 320.7 fF against 300
   * - DRC
     - GFil.j
     - 94,221 markers, the fill's GatPoly bars ending inside its Activ squares
   * - DRC
     - M1Fil.h
     - 1 window of 800 um at (1600, 800) under 25% Metal1
   * - own check
     - event output registers against their forwarded-clock gate
     - 1.90 to 2.41 ns at slow against 0.5 (C1)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - func
     - +0.197
     - +3.013
     - +0.134
     - +0.012
   * - bist
     - +0.197
     - +3.013
     - +0.134
     - +0.012
   * - shift
     - +17.028
     - +18.599
     - +0.134
     - +0.012
   * - capture
     - -0.010
     - +3.547
     - +0.134
     - +0.012

The worst hold at an SRAM pin is +0.195 ns at slow and +0.088 ns at fast (``A_DIN[1]`` of pin 0's SRAM 1). On the event outputs in func, output setup has +0.997 ns at slow and output hold +0.132 ns at fast. Clock latency averages 3.57 ns at slow, the tree's skew is 1.82 ns, and the clock-pin slew at typical is 119 ps.

Power at full load is 115.0 mW at typical (pads 77.3, SRAMs 12.2, clock 14.1), and the static drop is 0.38% (4.57 mV) with each rail fed only at its pads. Signal wiring is 3.08 m with 370,913 vias, nothing on Metal1 or the top metals, and placement utilization is 56.2% of the core with the macros.

.. list-table::
   :header-rows: 1

   * - Own check (C1)
     - Result
   * - clock-gated ``CLK`` flops
     - 99.46% (7,531 of 7,572), pass
   * - four-state reset, RTL and final netlist
     - no unknown signal, pass
   * - standard-cell power, routed SPEF
     - full load 25.613 mW, all armed 1.646 mW (6.43%), one pin 7.807 mW (30.48%), pass
   * - static drop with the BIST running (sign-off's power and ir on the bench's ``bist`` run)
     - 0.137% (1.64 mV) at 18.1 mW, pass
   * - scan shift, final netlist
     - four chains, 256 bits each, no error; a copy with chain 1 cut fails, pass
   * - clock arrivals of the routed tree
     - CLK tree skew 1.62 ns at slow, 1.00 at typical, 0.63 at fast; SRAM clock lead 0.93 to 1.08 ns at slow and 0.40 to 0.48 ns at fast; event output registers 1.90 to 2.41 ns after their forwarded-clock gate at slow, fail
   * - floorplan check after placement
     - pass; the damaged copy fails seven ways

The macro power in the BIST run (0.38 mW) looks low against the macro's energy per access, and the analysis may treat the macro's conditional power as independent of pin duty. The drop would stay far below its limit even at ten times that power.

DRC of the fill
---------------

The own Activ and GatPoly fill filled the same free area with squares and bars on different grids, so most bars stopped inside a square. The deck holds GatPoly fill over Activ fill to the end cap of a gate (GFil.j). The fill now places one cell with a 4 um Activ square and a 5 by 1.4 um GatPoly bar across it, 0.5 um past each side, on a 6 by 5 um grid. The one Metal1 window under 25% lies over the middle band and the SRAMs, where few cells stand. Run D2 (``signoff run --only drc`` with ``-D final=`` on the same database, its merged GDS filled again by the corrected script, 64 minutes) left only the Metal1 window::

    OPEN  drc          3 of 4 items passed, 3827 s
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00)

Global densities after the new fill are Activ 42.7%, GatPoly 18.0% and Metal1 39.9%. The Metal1 window needs fill of our own in the middle band, since the kit's Metal1 fill leaves it under 25%.
