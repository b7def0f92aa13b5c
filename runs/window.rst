Event output window
===================

The event outputs are timed against their edge's forwarded clock, whose latency OpenSTA takes from the wrong corner when two corners are loaded. The window stage therefore times them with one corner a session. At the fast corner it adds delay cells in front of each data pad until falling data holds with 0.15 ns to spare, and at the slow and typical corners it only reports. The figures are the worst slack over the 72 event outputs, against the budget of data less ``FCLK`` between 0.55 and 5.2 ns.

After the clock tree, the forwarded clocks' gates arrive about 1.1 ns (slow) and 0.45 ns (fast) ahead of the output registers, since they sit at the top of the tree and the registers below their pin gate. That leaves the window's upper edge well clear, and only the fast corner short of hold::

    WINDOW fast before hold_slack_ns -0.418 setup_slack_ns 3.743
    window pass 1: 127 delay cells
    window pass 2: 43 delay cells
    window pass 3: 9 delay cells
    WINDOW fast after hold_slack_ns 0.074 setup_slack_ns 3.484
    WINDOW slow before hold_slack_ns 1.351 setup_slack_ns 1.156
    WINDOW typ before hold_slack_ns 0.539 setup_slack_ns 2.658

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold slack (ns)
     - Setup slack (ns)
     - Data less FCLK (ns)
   * - fast, before
     - -0.418
     - 3.743
     - 0.13 to 1.46
   * - fast, after 179 cells
     - 0.074
     - 3.484
     - 0.62 to 1.72
   * - slow
     - 1.351
     - 1.156
     - 1.90 to 4.04
   * - typical
     - 0.539
     - 2.658
     - 1.09 to 2.54

The third pass stopped short of the 0.15 ns aim at 0.074 ns. Data less ``FCLK`` is the window slack added to its edges (0.55 ns plus hold slack, 5.2 ns less setup slack). These figures use placement parasitics. Sign-off's ``output_hold`` and ``output_setup`` items judge them again on the routed layout.
