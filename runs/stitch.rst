Scan stitching and prefix adders
================================

These runs added scan stitching between global placement and repair, and rebuilt the flow from synthesis after the pause test was shortened. Timing is at the slow corner with 5% OCV, 0.3 ns setup uncertainty and ideal clocks, as in the placement runs before them.

Stitching found two clock sources among the 7,665 scan flops and both synchronizers, and linked the chains in region order with one lockup latch in each of the two chains that start in the SPI logic::

    clock domain u_pad_clk 0: 7571 scan flops
    clock domain u_core.u_spi_clk_mux.u_mux 0: 94 scan flops
    synchronizer u_core.u_spi_bridge.u_req_sync.meta$_DFF_PN0_ then u_core.u_spi_bridge.req_sync$_DFF_PN0_
    SCAN chain 0 in MOSI out MISO length 1916 lockups 1 spi 47 shared 16 region pin1 1853
    SCAN chain 1 in CS_N out ERROR length 1917 lockups 1 spi 47 shared 17 region pin3 1853
    SCAN chain 2 in SCLK out P0_CODE[0] length 1916 lockups 0 spi 0 shared 63 region pin0 1853
    SCAN chain 3 in START out P2_CODE[0] length 1916 lockups 0 spi 0 shared 63 region pin2 1853

The floorplan check now reports ``7665 of 7665 scan flops stitched``. The scan shift simulation of the placed netlist passed on all four chains (256 bits each, 96 s in Icarus), and the same netlist with the first link of the ``CS_N`` chain tied to 0 failed with ``chain 1: 1917 flops, 121 of 256 bits wrong``.

With the new pause test the worst path moved to the running-time adder of ``ts_accum``. Synthesis had mapped the 40-bit sum as a ripple carry, a chain of ``nand3`` cells from the read-data register to ``running_time[39]``::

    9.50   data arrival time
    -0.14   slack (VIOLATED)

Adders and comparators are now mapped as Han-Carlson prefix trees before the fine synthesis. This costs 1,330 cells (32,722 to 34,052 without buffers, 4%) and 9,200 um2, and setup was met at placement with the same floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Overflow
     - Cells without buffers
   * - pause test on two bits, stitched
     - -0.135
     - -0.281
     - -0.565
     - 0
     - 32,722
   * - prefix adders
     - 0.000
     - 0.000
     - -0.566
     - 0
     - 34,052

Hold is still unrepaired at this stage. Not checked here: whether the lockup latches hold in shift mode with the real tree, which the clock tree stage and sign-off's ``shift`` mode cover.
