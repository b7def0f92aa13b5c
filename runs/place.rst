Placement of the full-size design
=================================

The first runs took the full-size RTL (four sub-channels per pin) through synthesis, floorplan, scan swap, power grid and placement with repair, and were timed at the slow corner with 5% OCV, 0.3 ns setup uncertainty and ideal clocks. Each paragraph below is one run that changed the flow or the RTL.

Pin regions made global placement diverge. The placer reported ``Fixed instances area: 1385610`` in every region and a negative density (GPL-0305), because it counts every placement blockage against each region. Macro halos are now cut rows instead of blockages, and the keep-out blockage is set aside during global placement and restored before legalization. The keep-out has no rows, so no cell can land there.

Detailed placement then failed on 31 cells (DPL-0036). Repair buffers belong to no region, so legalization could not place them. Cells inside a region now join its group before legalization, and no cell failed after that.

Repair chased a false -8.5 ns path to ``MISO`` over 2,528 endpoints, because the SPI clock mux passed both clocks. The flow now holds ``TEST_MODE`` at 0 and leaves only ``SCAN_EN`` free, after which 35 endpoints failed.

A rail under the keep-out was left unconnected (PSM-0069). The row just below the keep-out's edge is now cut back under it as well, and every shape of ``VDD`` and ``VSS`` is connected.

On the first die (3200 x 2100 um) the pin regions ran 61 to 83% full. The die was derived again as 3300 x 2114 um, with bands of 230 um (south) and 255 um (north) and each macro pair centred on its region, which put every region at 59 to 60% at floorplan. Timing-driven global placement stopped with RSZ-2008 on the core reset net, so it stays off.

Tie cells for the SRAM pins were pushed up to 229 um away, because they were created after the regions had taken their members. Ties are now created first, and WNS went from -0.389 to -0.183 ns. The reset input into the ``SCLK`` registers failed by 0.05 ns and got its own 20 ns bound, since the release happens while ``SCLK`` is idle.

The worst remaining path ran from the pin's counter (``next_cycle``) through a 33-bit subtraction and two magnitude compares into the reader's ``paused`` register, about 45 levels and 9.6 ns. The test was rewritten as two bits of one subtraction, with the same range of leads.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold at fast, before the tree (ns)
     - Overflow
   * - ties created after the regions
     - -0.389
     - -1.167
     - -0.548
     - 0
   * - ties first, reset bound
     - -0.183
     - -0.685
     - -0.548
     - 0
   * - pause test on two bits
     - -0.129
     - -0.328
     - -0.548
     - 0

The last row is the CI run of the committed flow from an empty build folder. Hold is not repaired before the clock tree, so its figure only shows the SRAM input paths that the tree must cover. Congestion at placement showed no overflow and 13.8% usage. Not checked at this stage: routing, IR drop, and every figure that needs a clock tree.
