ECO stage
=========

The ECO stage works on the routed database in one OpenROAD session per task: electrical repair, the clock of the port registers, the event output window, hold and setup in capture and shift, and the functional repair, which also reroutes everything that changed, repairs antennas and writes the final database. Parasitics of the routed database (one SPEF per corner) stand in for the routes of nets that no session touched.

First pass
----------

The first ECO pass ran the window and port-register sessions, hold repair in shift and capture, and ``repair_design`` with the functional repair. Sign-off without the decks on its final database (``build/flow/signoff_partial2``) met hold in every mode and corner and passed routing, but five setup endpoints missed in ``func`` and ``bist``::

    setup/func/slow_1p08V_125C -1.4128 ns (at least 0), MOSI to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D; 5 of 16327 endpoints miss
    recovery/capture/slow_1p08V_125C -0.40264 ns (at least 0), RST_N to u_core.u_spi_slave.shift[7]$_DFF_PN0_/RESET_B; 44 of 7666 endpoints miss
    output_setup/capture/slow_1p08V_125C -3.4851 ns (at least 0), u_core.g_pin[1].u_pin/code[0]$_DFF_PN0_/Q to P1_CODE[0]; 38 of 38 endpoints miss
    port_skew/func/slow_1p08V_125C/CLK 0.64207 ns (at most 0.5), u_core.g_pin[2].u_pin/code[0]$_DFF_PN0_/CLK at 4.304, mean 3.661
    slew/func/slow_1p08V_125C 144 pins over; worst u_core.g_pin[1].u_pin/g_sram[1].u_sram.a_din[9]$_DFF_PN0_/D 3.903 ns (at most 2.507)

The test-mode port budgets were the cause of the first three. The scan inputs were timed from 0 ns after ``CLK`` at its pad, while ``CLK`` reaches the registers 3.7 ns after the pad at the slow corner, so hold repair in shift put about 2.6 ns of delay cells on ``MOSI`` and ``RST_N``. That delay then came back as setup in ``func``, where ``MOSI`` has 4 ns after the pad, and as recovery in capture. The capture budget of 3 ns on the event outputs, against ``CLK`` at its pad, cannot be met by any register behind a 3.7 ns clock tree and a 16 mA pad at 5 pF, which alone takes 3.7 ns at the slow corner.

A trial that split the scan data off the functional nets and moved the late port registers onto buffers of their own made things worse: the chain heads' ``SCD`` pins still took the hold delay (setup -1.26 ns in ``func``), the moved registers left 68 hold misses at the slow corner, and port skew rose to 0.79 ns because the target was the mean of all 7,668 registers rather than of the port registers.

Fixes
-----

* The scan ports now carry the tester's timing (Barograph-ETG interface, Test modes): inputs change 40 to 50% of the period after ``CLK``, ``RST_N`` is held high through scan, and in capture the event outputs are strobed against their forwarded clocks, as in functional operation.
* The port-register session finds every register that a pad reaches through buffers, delay cells and muxes, takes the latest register of ``CLK`` as the reference, and gives every register more than 0.25 ns earlier delay cells at its clock pin. The SPI registers, which run on ``CLK`` through the clock mux only in the test modes, get their delay at the mux's ``CLK`` input.
* Electrical repair runs first, with the mode controls (``TEST_MODE``, ``SCAN_EN`` and the ``A_BIST_EN`` registers) freed from case analysis, because ``repair_design`` leaves constant nets alone and they switch in some mode. It uses placement parasitics with a 30% margin, since nets that it adds would read as unloaded in the routed SPEF.

Second pass
-----------

The second pass (commit d422d45, ECO stage on the routed database of the same flow, whose clean rebuild gave the same synthesized netlist, clock tree, window and routed wire length) met setup and hold in ``func`` and ``bist`` at every corner. Sign-off without the decks (``build/flow/signoff_t2``) left::

    output_setup/capture/slow_1p08V_125C: -0.009874 ns (at least 0), u_core.g_pin[3].u_pin/g_subch[3].u_reader.jumps[9]$_DFF_PN0_/Q to ERROR
    slew/func/slow_1p08V_125C: 4 pins over; worst u_core.g_pin[3].u_pin/g_sram[0].u_sram.u_macro/A_BIST_ADDR[0] 0.6472 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.g_pin[0].u_pin/acc_rdata[21]$_DFF_PN0_/Q 320.7 fF (at most 300)
    port_skew/func/slow_1p08V_125C/CLK: 0.74752 ns (at most 0.5), u_core.u_start_ctrl.start_capture$_DFFE_PN0P_/CLK at 2.82, mean 3.568

The port skew showed that the sign-off mean is that of every register of ``CLK`` (3.568 ns), not of the port registers. Balancing below the latest port register had pushed the early ones up to 4.26 ns in the ECO session's terms, and ``start_capture``, which ``START`` reaches through an AND-OR gate rather than buffers, was not found at all. The event output registers sit behind the pin and arbiter clock gates at 3.91 to 4.23 ns, up to 0.66 ns after the mean.

Trial of a third pass
---------------------

A trial ECO on the same routed database took the mean over every register of ``CLK`` as the port-register target, found the port registers also through logic (the fan-out of ``START``, ``MOSI`` and ``CS_N`` to data pins, and the fan-in of the outputs), gave only the early ones delay cells, raised the electrical margin from 30% to 40% (routed nets to SRAM pins came out about 1.5 times their placement estimate), and ended with an antenna stage on the final routes, since the ECO's own three rounds left one net (``net3653`` to an ``A_BIST_ADDR`` register, ratio 760 on one layer). Sign-off of its timing (``build/flow_eco2/signoff_t3``) against the second pass:

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass (d422d45)
     - Trial
   * - worst setup, every mode and corner (ns)
     - -0.010 (capture, ``ERROR``)
     - +0.112
   * - worst hold (ns)
     - +0.012
     - -0.141 (2 endpoints, ``acc_wdata`` to an SRAM data register)
   * - removal (ns)
     - met
     - -0.176 (``RST_N`` to the reset synchronizer)
   * - port skew at slow, ``func`` (ns)
     - 0.748 (``start_capture``)
     - 0.657 (``P2_CODE[0]``'s register)
   * - slew and capacitance misses at slow
     - 4 and 3 pins
     - 2 and 0 pins (``A_BIST_ADDR[1]`` 1.02 ns against 0.595)
   * - antenna violations
     - 0
     - 1 before the antenna stage

The trial fixed what it aimed at, but the larger electrical margin made some nets faster after hold repair had run on the routed parasitics, so it traded setup for two hold endpoints and one removal miss. It was not adopted for this pass. The next pass keeps the mean target, sizes before the hold repair in each session, and extracts the changed nets again before the functional hold repair.
