Whole sign-off run
==================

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
