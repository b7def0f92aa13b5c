.. Copied from build/checks/power/table.rst of run S2 (make signoff, commits 71fde93 and f8f6a48), which make power-table generates. Do not edit.

Power of run S2
===============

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
