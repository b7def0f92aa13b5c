Clock tree
==========

The clock tree stage places each pin's gate and its four sub-channel gates at the mouth of the channel between the pin's macros, builds the tree, balances it, hangs the SRAM clocks ahead of the registers and repairs timing at the slow and fast corners. Arrivals below are the clock at register clock pins, late at the slow corner, from the stage's own summary.

The first tree had registers behind one, two or three gates up to 1.45 ns apart within a pin, and the shared logic on the root a whole gate level early::

    CLOCK pin0     1853 sinks  slow mean 3.684 min 2.916 max 4.363  fast mean 1.657
    CLOCK shared    254 sinks  slow mean 2.436 min 1.981 max 3.011  fast mean 1.066

The tree builder balances each gated net on its own. Its balancing across gates starts from the clock's port net and stops at the first cell on it, which here is the bond pad, so it did nothing::

    [DEBUG CTS-insertion delay] Sink IO_BOND_u_pad_clk/pad: average sink arrival is 2.974e-10
    [INFO CTS-0036]  inserted 0 delay buffers

With the clock defined on the pad's core-side pin instead, the balancer crashed (a segmentation fault in ``cts::LatencyBalancer::run()``), since that net has no port. The flow now balances the tree itself. It walks the tree from the ``CLK`` pad, and each branch that ends early gets a chain of delay cells at its input, as high in the tree as the branches part. Two passes added 205 delay cells and brought the bulk of each pin within about 0.2 ns. A few sinks still lie 0.5 to 0.7 ns early or late (the minimum and maximum columns below), which hold repair and the sign-off's skew check judge.

The coarse gates then showed the cost of sitting near the root. The gate of sub-channel 0 of pin 0 sees its clock 2.3 ns before the registers that drive its enable, whose path through the pin state's buffer tree took 8.2 ns::

    u_core.g_pin[0].u_pin/g_subch[0].u_subch_gate.u_gate/GATE   11.57   13.75   -2.18 (VIOLATED)

Repair first appeared to stall on this, with ``Unable to repair all setup violations`` after 26 resizes. The real obstacle was the event outputs, which repair chased as false violations because, with both corners loaded, the forwarded clocks' latency comes from the fast corner against slow data. Repair now runs with the event outputs set as false paths for its own session, and the window stage sets their delay one corner at a time. Repair then met setup with 24 resizes and two buffers, and hold with 844 delay cells.

The SRAM clock pins hang on one buffer each off their pin gate's output, and lead the mean of their pin's registers by 0.43 to 0.54 ns, so no trim cells were needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Pin register spread, slow (ns)
     - Cells added
   * - tree only
     - -1.88
     - -99.5
     - -3.91
     - 2.92 to 4.36 (pin 0)
     - 13 + 31 tree buffers at the root
   * - tree, own balancing
     - -2.18
     - -122.6
     - -4.13
     - 3.87 to 4.68 (pin 0)
     - 205 delay cells
   * - balanced, repaired, outputs to the window stage
     - 0.000
     - 0.000
     - 0.050
     - 3.88 to 4.77 (pin 0)
     - 24 resized, 2 buffers, 844 hold cells

The first two rows include the false output violations. Area after the stage is 2.03 mm2 with the macros, 56% of the core. Not checked here: skew at the typical corner and with extracted parasitics, which sign-off measures.
