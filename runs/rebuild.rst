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

Runs R5 and R6: two builds of one commit
----------------------------------------

Commit a5f8bea was cloned three times and built from empty build folders at the same time, on 15 cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Clone
     - Environment
     - Command
   * - R5
     - ``/work/rel121a``
     - ``env -i`` with ``PATH``, ``HOME=/tmp``, ``PDK_ROOT``, ``FLOW_HOME`` and a 6,000-byte variable
     - ``make -j3 gds``
   * - R6
     - ``/var/tmp/barograph/clones/second/rel121b``
     - the working shell's own environment
     - ``make -j3 gds``
   * - S5
     - ``/work/rel121``
     - the working shell's own environment
     - ``make -k -j3 signoff`` (release 1.2.1, below)

All three reached the final database at 2 h 2 min (synthesis at 02:22, three detailed routers sharing the cores). Every stage's database was equal in all three, with one exception: the global route database (``5_1_grt.odb``) of R5 differs from R6's and S5's in 976 bytes of 76,349,660, in one region of the file. Its DEF and its route guides, dumped net by net, are equal, and the routed database that the next stage writes from it is equal again, so the difference is in data that the global router keeps in the database and that no later stage reads. It was not traced further.

.. list-table::
   :header-rows: 1

   * - Stage output
     - R5, R6, S5 (md5, first 8 digits)
   * - synthesised netlist
     - 8ed038d7 in all three
   * - floorplan, scan swap, placement
     - 41131678, ee95e517, 55928ac8 in all three
   * - tree, after repair, after the window stage
     - 3d3ecbe3, be013a77, 779a1b34 in all three (the first two are T24's)
   * - global route
     - 6f2a56b8 (R5), f0498fb4 (R6, S5)
   * - detailed route, ECO
     - 56235ed9, 5a958253 in all three
   * - final database, DEF, netlist (sha256, first 16 digits)
     - db9eb2dad327439c, 9b90d792f455fee6, 228a22a126a4320b in all three

Views without the board's driver
--------------------------------

The SDC sets ``sg13g2_buf_4`` as the driving cell of every input, ``CLK`` among them, for the flow's own timing. A timing model counts a port's driving cell into every arc that starts at the port, so the Liberty views carried the board's buffer in every clock-to-output delay and in the clock side of every setup and hold constraint. The SDC now leaves the drivers out when ``sdc_without_drivers`` is set, which only the Liberty view sets (commit a5f8bea). The ports keep an ideal edge (``set_input_transition 0``). We wrote both versions from S3's final database and compared the first entry of each arc's table (``/var/cache/barograph/t24/libarcs.txt``):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - Change at slow (ns)
     - Change at fast (ns)
   * - ``CLK`` rising edge to output
     - 37
     - -0.295
     - -0.117
   * - ``FCLK_S`` and ``FCLK_N`` from ``CLK``
     - 2
     - -0.295
     - -0.117
   * - ``SCLK`` to ``MISO``
     - 1
     - -0.297
     - -0.117
   * - clock tree path, max and min
     - 4
     - -0.297 to -0.240
     - -0.117 to -0.097
   * - setup against ``CLK``
     - 2
     - -0.058 to -0.054
     - -0.020
   * - hold against ``CLK``
     - 2
     - -0.056 to -0.051
     - -0.020
   * - setup and hold against ``SCLK``
     - 6
     - -0.061 to -0.049
     - -0.020

Every arc that starts at a clock port lost the buffer's delay, and the constraints lost the difference between the buffer's delay on the clock and on the data input. Two arcs of the 56 did not change. The card's integrator now adds its own drivers in its own constraints, as the integration notes say.

R5 against R6, by ``scripts/compare_builds.sh`` on their final DEF and filled GDS::

    COMPARE PASS DEF equal, 1047375 lines, sha256 9b90d792f455fee6
    COMPARE PASS GDS equal by XOR on every layer
    COMPARE PASS the two builds are identical

The two GDS files differ in 1,044 bytes, all of them the creation and modification times that the writer puts into the library and cell headers (04:47:51 in R5, 04:46:40 in R6), which is why the comparison is an XOR and not a checksum.

The comparison was seen to fail on a bad input: S3's final database with one inverter (``_0679_``) moved by one site, written as DEF and merged into an unfilled GDS by the flow's own GDS step, against S3's own (``/var/cache/barograph/t25``, by hand with the commands of ``make test-compare-builds-fails``)::

    COMPARE FAIL DEF differs in 2 lines; first differences:
    COMPARE   <     - _0679_ sg13g2_inv_1 + PLACED ( 1448160 1421280 ) N ;
    COMPARE   >     - _0679_ sg13g2_inv_1 + PLACED ( 1448640 1421280 ) N ;
    COMPARE FAIL GDS differs by XOR (status 1):
    COMPARE     1/0        -            4      / 4
    COMPARE     5/0        -            2      / 2
    COMPARE     6/0        -            22     / 22
    COMPARE     8/0        -            10     / 10
    COMPARE     8/2        -            6      / 6
    COMPARE     14/0       -            1      / 1
    COMPARE FAIL the two builds differ

The checksums of the final database and DEF are recorded in ``flow/base.txt``, which the metal-only change checks before it starts.

Run S5: the first release run of 1.2.1, which failed
----------------------------------------------------

S5 built commit a5f8bea with ``make -k -j3 signoff`` in ``/work/rel121``, beside R5 and R6, and ended with make's status 2. Its database was R5's and R6's, and its whole sign-off run with the release bars gave::

    FAIL  electrical   29 of 37 items passed, 184 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.g_pin[0].u_pin/g_sram[0].u_sram.u_macro/A_DIN[27] 1.058 ns (at most 0.5952), u_core.g_pin[0].u_pin/g_sram[0].u_sram.u_macro/A_DIN[30] 0.8738 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 2 pins over; worst u_core.g_pin[0].u_pin/g_sram[0].u_sram.u_macro/A_DIN[27] 0.6171 ns (at most 0.476), ...
    FAIL  drc          3 of 4 items passed, 1703 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00) in barograph_chip
    SIGNOFF FAIL barograph (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults

Both are faults of the flow that S3 had not met. The layout of 1.2.1 differs from S3's from the tree stage on, since the gates at the taps stand in another order, and so the closing stage's hold misses and the ECO's routes differ.

**Slew.** The closing stage put 23 delay cells ahead of data pins with hold slack under 0.05 ns at fast, among them 10 of pin 0's first SRAM's ``A_DIN`` pins. It placed each cell at the origin of the cell that it feeds, which for a macro is its corner, about 450 um from its data pins, and an ``sg13g2_dlygate4sd1_1`` drove that wire (``hold_delay_18`` at (541.4, 593.5) um, its pin at (985, 605) um). The cell now starts at the pin (commit 161aec2, and 2c59b6c on the release branch). Trial T27 ran the fixed stage on S5's ECO database (``/var/cache/barograph/t27``) and sign-off's electrical check on its result: the ``A_DIN`` pins passed, and one address pin of pin 3's first SRAM stood 1.6% over its limit::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_pin[3].u_pin/g_sram[0].u_sram.u_macro/A_BIST_ADDR[0] 0.6046 ns (at most 0.5952)

The closing stage had read that net under the limit on its own extraction, and buffers only drivers over it. It now buffers every driver within 10% of the slew or capacitance limit at slow (commit 59a0830, and 3c4538c on the release branch). On the same ECO database the stage then took five drivers, that pin's among them (trial T28, ``/var/cache/barograph/t28``)::

    CLOSING 5 drivers within 10% of the slew or capacitance limit at slow
    CLOSING u_core.g_pin[3].u_pin/load_slew7337/X: sg13g2_buf_8 closing_buffer_1

and sign-off's checks on T28's final database read::

    PASS  antenna      1 of 1 items passed, 34 s
    PASS  electrical   37 of 37 items passed, 142 s
    PASS  slack        84 of 84 items passed, 142 s

**Metal2 density.** The fill step tops up Metal1 with its own squares where the kit's fill leaves an 800 um window under 30%, and left Metal2 to the kit. S5's window at (1600, 800) um, which holds the edge of two SRAMs, came out under the deck's 25% on Metal2. The own top-up now covers Metal2 too, with 1 um squares on a 2 um grid, at the fill rules' spaces (commit 3b0b9b6, and 2965c90 on the release branch).

Release 1.2.1 is therefore commit 2965c90, which is a5f8bea with these three changes to ``flow/closing.tcl`` and ``flow/fill.py``. Main had meanwhile taken the RTL of release 1.3, so the release commits stand on a branch of their own from a5f8bea, merged into main.

Trial T29: the Metal2 top-up on S5's layout
-------------------------------------------

The fill step of commit 2965c90 ran on S5's merged GDS (``/var/cache/barograph/t29``), and sign-off's DRC check ran on the result::

    density Metal2 worst 800 um window 24.9% at (1200, 400) um before our Metal2 fill
       1292 s  own fill: 22248 arrays of Metal2
    density Metal2 worst 800 um window 29.9% at (1200, 400) um with our Metal2 fill

The deck's density rules found nothing (M1Fil.h and M2Fil.h among them), and its front-end and back-end rules nothing but the 914 markers where bond pads meet their I/O cells, which the command does not count. A run without the release bars also runs the kit's extra rules, and they found 11 ``M2Fil.b`` markers (Metal2 filler space under 0.42 um), each between two of our own squares about 0.3 um apart. The fill places each separate part of a tile's free area on a grid of its own origin, so squares of two parts that meet at a corner can stand closer than the rule. The release run leaves the extra rules out above 10,000 cells, so they bind no check of the release, but the squares should share one origin. That is not done yet. The extra rules' last deck had not finished when this was written.

Runs R7 and S6: release 1.2.1
-----------------------------

R7 started ``make -k -j3 signoff`` from an empty build folder in ``/work/rel121s`` at commit 3c4538c (05:19). Commit 2965c90, which changes only ``flow/fill.py``, was checked out in the clone at 05:24, while the make was in the placement stages, so every stage from the closing stage on, and the fill step, ran the files of 2965c90, and every stage before them ran files equal to 2965c90's. S6 built 2965c90 alone from an empty build folder in a third clone (``/var/tmp/barograph/clones/third/rel121r``, a bare environment with a 7,000-byte variable): ``make -j3 gds`` from 05:26, then ``make -k -j3 signoff`` in the same folder.

R7 reached its final database at 06:53 and its filled GDS at 07:26, S6 at 06:59 and 07:31, with R7's sign-off, S6's, release 1.3's run S7 and the trials sharing the cores. The closing stage read the same in both::

    CLOSING 5 drivers within 10% of the slew or capacitance limit at slow
    CLOSING 23 data pins under 0.05 ns
    CLOSING round 1: 23 delay cells, 0 data pins still under 0.05 ns
    CLOSING after slow: setup 0.221 ns, hold 0.145 ns
    CLOSING after fast: setup 2.994 ns, hold 0.050 ns

and the two builds are one layout::

    COMPARE PASS DEF equal, 1047380 lines, sha256 2fc249b08ea94c2e
    COMPARE PASS GDS equal by XOR on every layer
    COMPARE PASS the two builds are identical

Their final databases have the sha256 af04f07bf04a72be49d2360abbb1151b12d484a0e4e9f2a1c436d2618ee15918 and their DEF 2fc249b08ea94c2e5fdc8d0ad45b29a4eb4832fe72dccc8f4ad7b0fc19e8245f, which ``flow/base.txt`` records. Their own Metal2 fill brought the worst 800 um window from 24.9% to 29.9%.

Neither sign-off run ended: the machine that ran R7 and S6 was replaced while their DRC, LVS and gate simulation were running, and their build folders went with it. Every check of R7's whole run that had finished by then passed (runs, Whole sign-off run, Run R7). The release run of 1.2.1 is therefore run R8, on the new machine.

Runs R8 and R9: release 1.2.1 on a new machine
----------------------------------------------

R8 is ``make -k -j3 signoff`` from an empty build folder in a fresh clone at commit 2965c90 (``/var/tmp/barograph/clones/r8``, build folder ``/var/cache/barograph/r8/build``), started at 08:09 beside run S7, which built the same commit as its base. The new machine has the same tool versions (OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff 1.6d). Every stage database of R8 equals S7's base, stage by stage (placement 55928ac8, tree 779a1b34, global route f0498fb4 by md5), and R8's final database and DEF have the checksums that ``flow/base.txt`` records from R7 and S6::

    af04f07bf04a72be49d2360abbb1151b12d484a0e4e9f2a1c436d2618ee15918  barograph_chip.odb
    2fc249b08ea94c2e5fdc8d0ad45b29a4eb4832fe72dccc8f4ad7b0fc19e8245f  barograph_chip.def

Commit 2965c90 has thus given one final database in six builds, in six folders, on two machines: R7, S6, R8, R9, and the base builds of runs S7 and S8.

R8's make stopped once. Its seal-ring step failed while S7's ran at the same moment::

    ERROR: .../sg13g2_pycell_lib/__init__.py:244: FileNotFoundError: [Errno 2] No such file or directory: '/tmp/via_stack_code_pre.py'
    ERROR: RuntimeError: Could not find the 'SG13_dev' PCell library in the current KLayout environment.
    make: *** [Makefile:186: build/flow/final/sealring.gds] Error 1

The kit's PCell library, which every KLayout run with the kit's technology loads, writes a file of a fixed name into the temporary folder and removes it again, so two KLayout runs that start together can lose each other's file (trial T32). With ``-k`` the make went on with every target that did not need the GDS and ended with status 2. The same make was then started again in the same folder, with a temporary folder of its own (``TMPDIR``): it found every stage up to date, built the seal ring, the merged and the filled GDS, and ran the sign-off runs and the own checks. Nothing that the first make had built was built again, and no file of the clone changed between the two.

Run R9 is another build of 2965c90 from an empty build folder in another clone (``/var/tmp/barograph/clones/r9``, build folder ``/var/cache/barograph/r9/build``), by one ``make -k -j3 signoff`` with a temporary folder of its own, started at 10:00 and run at low priority from 11:06, to give release 1.2.1 a release run that ran once from start to end. It ended at 12:40 with status 0: SIGNOFF PASS for ``barograph`` with the release bars and 29 checks, and every own check passing. Its final database and DEF have the checksums of ``flow/base.txt``, the sixth build to give them, and every figure of its record run, its clock-arrival, power and area scripts equals R8's. ``scripts/compare_builds.sh`` on R8 and R9 read::

    COMPARE PASS DEF equal, 1047380 lines, sha256 2fc249b08ea94c2e
    COMPARE PASS GDS equal by XOR on every layer
    COMPARE PASS the two builds are identical

Trial T32: two KLayout runs at once
-----------------------------------

Twelve seal-ring runs of the kit's script were started at once, three times, as the flow runs it (``klayout -n sg13g2 -zz -r sealring.py``). With the shared temporary folder 2 of 36 failed, with the errors above or with ``FileNotFoundError`` on a module of the kit's PCell library; with a temporary folder of each run's own (``TMPDIR=$(mktemp -d)``) none of 36 failed. Every KLayout step of the flow now gets a folder of its own (commit 900f077). Release 1.2.1 keeps its flow, and its builds give a private ``TMPDIR`` in their environment where two run side by side.

Trial T31: one grid for the Metal2 fill
---------------------------------------

R8's filled GDS holds the 11 pairs of our own Metal2 squares that stand 0.3 um apart (trial T29), where two parts of a tile's free area meet and each part had a grid of its own origin. The fill step ran again on R8's merged GDS with one grid for every Metal2 square, stepped from the core's corner (``/var/cache/barograph/t31``)::

    density Metal2 worst 800 um window 24.9% at (1200, 400) um before our Metal2 fill
    density Metal2 worst 800 um window 27.6% at (1200, 400) um with our Metal2 fill

A KLayout space check of the merged filler layers at the rule's 0.42 um, a trial script that is not part of the flow, found 11 pairs on Metal2 in R8's GDS, at the places that T29's extra rules gave, and none in T31's, and none on Metal1 in either. The worst window stays over the deck's 25% with less margin than the 29.9% of separate grids. The flow takes one grid for Metal2 (commit e739183), and releases from then on carry it; release 1.2.1 keeps its fill. Sign-off's DRC without the release bars, which runs the kit's extra rules as well, then ran on T31's GDS (``signoff run signoff/barograph.toml -D final=... --only drc``)::

    PASS  drc          3 of 3 items passed, 3543 s
            note: not counted: 914 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

with 863 KLayout rules and the density rules run, where a release run takes 591. M2Fil.b and every other extra rule found nothing.
