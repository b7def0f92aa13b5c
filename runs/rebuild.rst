A layout that rebuilds
======================

Release 1.2 (run S3) could not be built again bit for bit: run R4, built at the same commit with the same inputs and thread count, parted from S3 at the clock tree stage, and the release note put the cause in the detailed placer (trial T22). A metal-only change must keep the base layers of the layout that it starts from, so that layout has to rebuild from committed files. This record finds the cause, fixes it, and shows two builds in different folders and environments giving one layout.

Cause
-----

The flow ordered objects by their handles. An OpenROAD database object reaches Tcl as a handle string that holds its memory address (``_5607c8e4a2f0_p_dbInst``), so ``lsort`` on a list of handles gives an order that follows where the process's memory lands. We searched ``flow/`` and ``scripts/`` for every sort, key and set that an order or a choice follows, and found four:

.. list-table::
   :header-rows: 1

   * - Place
     - What followed the handles
   * - ``flow/cts.tcl``, coarse gates at the taps
     - the order in which each pin's sub-channel gates are set in a row at the tap, just before the tree stage's first detailed placement
   * - ``flow/views.tcl``, ``port_registers``
     - the order of the port registers, and with it the names and creation order of their branch buffers and delay cells in the tree stage and the ECO
   * - ``flow/closing.tcl``
     - the order in which the closing stage removes the wires of the nets that it touched
   * - ``scripts/clock_skew.tcl``
     - the order of the drivers of each SRAM in the check's report (no effect on the layout)

The row of gates explains what T22 saw: the wire length before legalization moved by a few um from run to run on one input, and with randomization off it followed the size of the environment, because both move the heap. Every other sort in the flow is on names, coordinates or numbers, dictionaries keep their insertion order, and the loops over database objects take them in the database's own order, which does not depend on addresses. The timer's collections (``all_registers``, ``get_fanout``) are ordered by object id.

Fix
---

A helper in ``flow/views.tcl``, ``sort_by_name``, orders database objects by name, and the four places use it (commit a5f8bea). The placer itself gives one result for one input.

Trial T24: the tree stage on one input
--------------------------------------

The tree stage (``flow/cts.tcl``, with its timing repair) ran six times on S3's placed database, at 8 threads, three of them side by side at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Source folder
     - Randomization
     - Environment padding (bytes)
     - Database after the tree, after repair (md5)
   * - a1, a2
     - ``/var/cache/barograph/t24/src``
     - on
     - 0
     - 3d3ecbe3, be013a77
   * - b1
     - ``/tmp/t24_other_clone_folder_with_a_longer_path``
     - on
     - 3,000
     - 3d3ecbe3, be013a77
   * - c1, c2
     - ``/var/cache/barograph/t24/src``
     - off (``setarch -R``)
     - 0, 17
     - 3d3ecbe3, be013a77
   * - c3
     - ``/tmp/t24_other_clone_folder_with_a_longer_path``
     - off
     - 5,000
     - 3d3ecbe3, be013a77

All six logs are equal line for line once run times and memory are left out. Every run reported ``original HPWL 2378678.7 u`` before the first legalization, where T22 saw 2,378,694 to 2,378,718.5 um. The tree holds 1,539 buffers (``sg13g2_buf_4`` 1187, ``sg13g2_buf_8`` 238, ``sg13g2_buf_2`` 114), as in S3.
