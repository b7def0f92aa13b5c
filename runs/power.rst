.. Copied from build/checks/power/table.rst of run S3 (make signoff, commit c85c760) and of run S2 (make signoff, commits 71fde93 and f8f6a48), which make power-table generates. Do not edit.

Power
=====

Power of run S3
---------------

Power at the typical corner from build/flow/final/barograph_chip.odb with the parasitics of build/flow/final/barograph_chip_typ.spef, and each workload's activity from its bench run on the netlist of that database, over the window that the run reports (the whole run for ``bist``). Clock is OpenSTA's clock group: every standard cell whose outputs are all clock nets, which takes in the tree buffers, clock gates, clock muxes and delay cells on clock nets. The internal power of the registers' clock pins stays with logic. Standard cells are logic and clock, which is the total less SRAMs and pads.

.. list-table:: Power by workload (mW)
   :header-rows: 1

   * - Workload
     - Bench run
     - Window (us)
     - Total
     - Logic
     - Clock
     - SRAMs
     - Pads
     - Standard cells
     - Of full load
     - Limit
   * - Full load
     - ``workload``
     - 20.0
     - 108.648
     - 11.317
     - 6.132
     - 12.162
     - 79.037
     - 17.449
     - 100.00%
     - none
   * - All pins armed
     - ``idle``
     - 20.0
     - 15.746
     - 0.196
     - 1.247
     - 0.003
     - 14.301
     - 1.443
     - 8.27%
     - 15%, met
   * - One pin running
     - ``one_pin``
     - 20.0
     - 37.558
     - 3.168
     - 2.463
     - 2.447
     - 29.480
     - 5.632
     - 32.28%
     - 40%, met
   * - Memory BIST
     - ``bist``
     - 719.6
     - 17.127
     - 0.771
     - 1.669
     - 0.384
     - 14.304
     - 2.440
     - 13.98%
     - none

Static drop per rail with the full-load activity, as a share of 1.20 V. Each rail is fed only at the bond pads of its own supply pads, the grid takes in the pad cells' supply rails, and the sheet and cut resistances are the technology LEF's. The load is the cells and SRAMs, because the pads' own current is left out. Static drop is linear in the load current, so the drop at 1.25 times full load is the measured drop times 1.25.

.. list-table:: Static drop at full load
   :header-rows: 1

   * - Rail
     - Load (mW)
     - Drop (mV)
     - Drop
     - At 1.25 times full load
     - Limit
   * - VDD
     - 29.611
     - 3.08
     - 0.26%
     - 0.32%
     - 2.0%, met
   * - VSS
     - 29.611
     - 2.82
     - 0.24%
     - 0.29%
     - 2.0%, met

Power of run S2
---------------

Power at the typical corner from build/flow/final/barograph_chip.odb with the parasitics of build/flow/final/barograph_chip_typ.spef, and each workload's activity from its bench run on the netlist of that database, over the window that the run reports (the whole run for ``bist``). Clock is OpenSTA's clock group: every standard cell whose outputs are all clock nets, which takes in the tree buffers, clock gates, clock muxes and delay cells on clock nets. The internal power of the registers' clock pins stays with logic. Standard cells are logic and clock, which is the total less SRAMs and pads.

.. list-table:: Power by workload (mW)
   :header-rows: 1

   * - Workload
     - Bench run
     - Window (us)
     - Total
     - Logic
     - Clock
     - SRAMs
     - Pads
     - Standard cells
     - Of full load
     - Limit
   * - Full load
     - ``workload``
     - 20.0
     - 117.362
     - 11.558
     - 14.585
     - 12.162
     - 79.057
     - 26.143
     - 100.00%
     - none
   * - All pins armed
     - ``idle``
     - 20.0
     - 16.140
     - 0.196
     - 1.623
     - 0.003
     - 14.318
     - 1.819
     - 6.96%
     - 15%, met
   * - One pin running
     - ``one_pin``
     - 20.0
     - 40.038
     - 3.247
     - 4.846
     - 2.447
     - 29.498
     - 8.093
     - 30.96%
     - 40%, met
   * - Memory BIST
     - ``bist``
     - 719.6
     - 18.352
     - 0.796
     - 2.851
     - 0.384
     - 14.322
     - 3.646
     - 13.95%
     - none

Static drop per rail with the full-load activity, as a share of 1.20 V. Each rail is fed only at the bond pads of its own supply pads, the grid takes in the pad cells' supply rails, and the resistances are those of the technology LEF in the database. The load is the cells and SRAMs, because the pads' own current is left out. Static drop is linear in the load current, so the drop at 1.25 times full load is the measured drop times 1.25.

.. list-table:: Static drop at full load
   :header-rows: 1

   * - Rail
     - Load (mW)
     - Drop (mV)
     - Drop
     - At 1.25 times full load
     - Limit
   * - VDD
     - 38.305
     - 14.1
     - 1.18%
     - 1.47%
     - 2.0%, met
   * - VSS
     - 38.305
     - 7.38
     - 0.61%
     - 0.77%
     - 2.0%, met
