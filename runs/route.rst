Routing
=======

Global routing ran on the clock tree stage's database with the layer adjustments of the placement report (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), which left every layer far from full::

    Metal2          326023         82013           25.16%             0 /  0 /  0
    Metal3          597129        141115           23.63%             0 /  0 /  0
    Total          2735613        418478           15.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4094589 um

Timed on the global routes, with the event outputs left to the window stage, setup had 0.16 ns to spare and hold missed by 0.08 ns on scan inputs in pin 1, so detailed routing went ahead. Antenna repair at global routing inserted 58 jumpers and left no violation, and fill cells (no decap) were placed before detailed routing.

Detailed routing converged to 0 violations in its first round. Its own antenna check then found two nets over the ratio, and two more rounds with diodes left one, ``net5497`` at a cumulative ratio of 225.5 against 200::

    Cumulative area ratio:  225.51
    Required ratio:  200.00 (Cumulative area) (VIOLATED)

The ECO stage now repairs antennas on whatever the ECO sessions leave, and its first run cleared this net with one diode. The three detailed routing rounds took 41 minutes on 8 threads, most of it in pin access, which each round repeats.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Overflow
     - Router violations
     - Antenna violations
     - Run time
   * - global route, antennas, fill
     - 0.16
     - -0.08
     - 0
     -
     - 0
     - 4 min 32 s
   * - detailed route, two antenna rounds
     - 0.16
     - -0.08
     - 0
     - 0
     - 1
     - 41 min

Signal wire length after detailed routing is 3.06 m (Metal2 0.67, Metal3 1.03, Metal4 0.54, Metal5 0.83), with 369,000 vias and nothing on Metal1 or the top metals. Timing here comes from the global routes. The extracted figures, which moved setup to -0.89 ns at the slow corner, are in the ECO record.
