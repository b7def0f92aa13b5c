Closure
=======

Run W1 (the whole sign-off run of commit d422d45's flow) left open the clock structure of the port registers, one capture-mode output path, a few slew and capacitance limits, one Metal1 density window and the own forwarded-clock check. Each was fixed in the stage that made it. Run S1 then rebuilt the chip in a fresh clone with an empty build folder: ``make eco`` at commit ff9c3ce, and ``make signoff`` at commit bd2be2b in the same folder. No input of a stage up to the ECO changed between the two commits, so make kept those stages, and the later commits added the fill, the own checks and the final net-name pass. This record gives the cause and fix of each class, and the figures of W1 and S1. S1 left setup, hold, two capture-mode outputs, ``core_rst_n``'s port skew and a few slew and capacitance limits open. Run S2 closed them with the fixes and trials below, and gives SIGNOFF PASS.

Clock structure
---------------

In W1 the forwarded-clock gates hung on a trunk leaf, while the event output registers sat at the bottom of their pin's gated tree, behind the pin gate, a balancing delay cell and five levels of buffers under it. The trace of ``P0_FINE[3]``'s register at the clock tree stage, slow corner::

    u_pad_clk 0.569, root delay cells 1.526, clkbuf_0_clk 1.657, ... clkbuf_leaf_6_clk 2.521
    u_core.g_pin[0].u_pin/u_pin_gate.u_gate 3.310, clock_delay_131 3.832, clkbuf_regs_18_CLK 3.988
    ... clkbuf_4_3__f_u_core.g_pin[0].u_pin/g_sram[0].u_arbiter.clk_regs 4.613
    u_core.u_fclk_s_gate.u_gate: clock pin 2.69 (clkbuf_leaf_5_clk)

So the data of an event output left about 2 ns after its forwarded clock at the slow corner and 0.8 ns at the fast one, and the output window moved with the corner. The registers' arrival 0.35 to 0.66 ns after the mean of all ``CLK`` registers also broke sign-off's port skew, and ``start_capture``, which hangs on an early shared leaf, sat 0.75 ns before it.

The clock tree stage now builds one branch for each edge (flow/cts.tcl, Forwarded-clock branches). A buffer on the trunk leaf that fed the forwarded-clock gate drives the branch. On it sit a copy of each pin's gate, with the same enable and test enable as the pin gate, and two leaf buffers under each copy for the nine registers of that pin's half of the pads. The forwarded-clock gate sits on the same branch behind two buffers that stand in for the gate copy and the leaf buffer. The branch then takes delay cells at its buffer until its registers arrive at the mean of the ``CLK`` registers, and the forwarded-clock gate is trimmed to its registers. The other port registers, found through logic by the fan-out of the inputs and the fan-in of the outputs, get a branch buffer of their own with its delay where they arrive early, and the SPI registers, which run on ``CLK`` in the test modes alone, take theirs on the clock mux's ``CLK`` leg. The ECO's port-register session now only catches registers that routing left more than 0.35 ns from the same mean.

Arrivals at the clock tree stage of S1 (placement parasitics, late at slow and early at fast)::

    FCLK s pass 2: registers -0.087 ns from the mean, 0 delay cells
    FCLK n pass 2: registers -0.123 ns from the mean, 0 delay cells
    FCLK s pass 2: registers 0.226 ns after their forwarded-clock gate, 0 delay cells
    FCLK n pass 2: registers 0.233 ns after their forwarded-clock gate, 0 delay cells
    PORT 6 port registers of CLK, 5 with a branch of their own, 45 SPI port registers, 24 delay cells, mean 4.222 ns
    CLOCK out_s      18 sinks  late mean 4.146 min 4.067 max 4.236  early mean 1.809 min 1.777 max 1.852
    CLOCK port        5 sinks  late mean 4.066 min 4.017 max 4.123  early mean 1.698 min 1.644 max 1.759
    CLOCK fclk_s  clock pin late 3.921 early 1.659

The tree's skew comes from the shared logic, not from the pins. The 250 shared registers hang on trunk leaves from 2.1 ns, a whole gate level and the pin trees' five buffer levels ahead of the pin registers, which reach 4.8 ns. The balancing pass delays branches at their buffers and cannot delay a register that sits on a trunk net beside other branches. Within a pin the registers still spread by about 0.9 ns, between those under a sub-channel gate and those straight under the pin gate. No limit binds the tree's skew, and hold repair covers the early shared registers, so we left that structure alone. Every tree buffer is ``sg13g2_buf_16``, which the tree builder picked at every level. That is the largest class of added area (below), and a smaller buffer list is the first thing to try for area and clock power.

Capture-mode scan-out
---------------------

Chain 1 ended on ``jumps[9]`` at the west end of pin 3's region, a millimetre from its scan-out pad ``ERROR`` on the west edge. In capture the strobe is at the next ``CLK`` edge, and the path through the test mux and the 16 mA pad at 5 pF (3.8 ns) missed by 0.010 ns. Each chain now ends on the single shared flop nearest its scan-out pad, and the shared flops come last in each chain, ordered back from that pad (flow/stitch.tcl). Chain 1 now ends on ``chip_error``, the register beside the ``ERROR`` pad, and the scan shift simulation covers the new order. At global route, with the same parasitics for both::

    W1   ERROR (output)  9.70  9.82  -0.12 (VIOLATED)   from jumps[9]
    S1   ERROR (output)  9.70  8.58   1.12 (MET)        from chip_error

Electrical
----------

The nets from registers to SRAM pins are long, and repair at placement judged them on placement parasitics, under which they passed. The global route stage now runs ``repair_design`` on the global routes, with a 20% margin on slew and capacitance and the test and BIST controls freed from case analysis, inside an incremental global route (flow/global_route.tcl). In S1 it found 46 slew, 4 fanout and 9 capacitance violations and added 59 buffers, and global routing kept no overflow.

Metal1 density
--------------

The kit's Metal1 fill places 1 um squares on a fixed 2.5 um grid, which lines up with almost none of the empty standard-cell rows, so the middle band got under 1% of fill and one 800 um window stayed under 25%. The fill now adds squares of the kit's size in every 800 um window under 30%, one line between the rails of each empty row, with the kit's clearances, inside the core and outside the SRAMs and the keep-out (flow/fill.py). On W1's merged GDS the worst window rose from 24.2% to 29.4%, and the kit's density deck and its Metal1 and filler rules passed on the result.

Clock arrivals, before and after
--------------------------------

Arrivals at register clock pins of the final databases with their extracted parasitics, in ns, from ``scripts/clock_groups.tcl``. Before the net-name pass, the nets that shared a name with their buffer read wrong parasitics from the SPEF, so S1's figures are taken after it. Late is the slow corner's late arrival, early the fast corner's early arrival, both with the 5% derate. In W1 the event output registers were part of their pin's group.

.. list-table::
   :header-rows: 1

   * - Group
     - W1 slow mean (min to max)
     - S1 slow mean (min to max)
     - W1 fast mean
     - S1 fast mean
   * - trunk, at the four pin gates
     - 2.039 (1.915 to 2.092)
     - 2.059 (1.998 to 2.113)
     - 0.868
     - 0.875
   * - shared logic, 254 and 249 registers
     - 2.951 (1.907 to 3.885)
     - 2.902 (1.757 to 3.715)
     - 1.228
     - 1.211
   * - pin 0
     - 3.870 (3.475 to 4.574)
     - 3.832 (3.453 to 4.532)
     - 1.629
     - 1.609
   * - pin 3
     - 3.839 (3.164 to 4.589)
     - 3.878 (3.154 to 4.583)
     - 1.587
     - 1.611
   * - event outputs, ``FCLK_S`` branch
     - 3.91 to 4.23 (in the pins)
     - 3.662 (3.629 to 3.697)
     - 
     - 1.510
   * - event outputs, ``FCLK_N`` branch
     - 3.91 to 4.23 (in the pins)
     - 3.648 (3.540 to 3.741)
     - 
     - 1.505
   * - forwarded-clock gate ``FCLK_S`` (clock pin)
     - 2.262
     - 3.545
     - 0.965
     - 1.490
   * - forwarded-clock gate ``FCLK_N`` (clock pin)
     - 2.092
     - 3.429
     - 0.903
     - 1.442
   * - port registers' own branches
     - 
     - 3.590 (3.483 to 3.668)
     - 
     - 1.507
   * - SRAM clock pins
     - 3.209 to 3.541
     - 3.337 to 3.482
     - 1.282 to 1.414
     - 1.340 to 1.387

The project's check of the event output registers against their forwarded-clock gate (``make check-clock-skew``, S1) now passes at every corner::

    CLOCK_SKEW func slow: FCLK_S source u_core.u_fclk_s_gate.u_gate at 3.545 ns, 18 output registers from +0.084 to +0.152 ns
    CLOCK_SKEW func slow: FCLK_N source u_core.u_fclk_n_gate.u_gate at 3.429 ns, 18 output registers from +0.111 to +0.312 ns
    CLOCK_SKEW func typ: FCLK_S ... from +0.047 to +0.086 ns; FCLK_N ... from +0.067 to +0.185 ns
    CLOCK_SKEW func fast: FCLK_S ... from +0.010 to +0.031 ns; FCLK_N ... from +0.026 to +0.095 ns

W1 had them 1.90 to 2.41 ns after the gate at slow and 0.73 to 0.94 ns at fast. The sign-off port skew of S1 is down to one register, ``core_rst_n``, whose reset pin ``RST_N`` reaches and which the tree stage's search leaves out with the other reset paths::

    port_skew/func/slow_1p08V_125C/CLK: 0.79433 ns (at most 0.5), u_core.core_rst_n$_DFF_PN0_/CLK at 2.779, mean 3.574; 1 of 39 port registers over
    port_skew/func/typ_1p20V_25C/CLK: 0.51699 ns (at most 0.5), u_core.core_rst_n$_DFF_PN0_/CLK at 1.738, mean 2.255; 1 of 39 port registers over

Every other port register, the 36 event output registers and ``start_capture`` among them, lies within 0.5 ns of the mean at every corner and in every mode, and capture passes. The tree's skew at slow stayed at 1.63 ns (own check) and 1.83 ns (sign-off, which counts every clock pin), for the reason given above.

Area
----

Standard-cell area by class in um2 (cell count), from ``make area-breakdown``:

.. list-table::
   :header-rows: 1

   * - Class
     - W1 final
     - S1 placement
     - S1 after the tree
     - S1 final
   * - logic
     - 231,966 (26,093)
     - 231,869 (26,093)
     - 231,886 (26,093)
     - 231,964 (26,093)
   * - flops and latches
     - 486,894 (7,668)
     - 486,882 (7,668)
     - 486,887 (7,668)
     - 486,896 (7,668)
   * - clock gates
     - 8,606 (279)
     - 8,606 (279)
     - 8,729 (283)
     - 8,729 (283)
   * - clock tree buffers
     - 115,677 (2,995)
     - 0
     - 116,067 (3,014)
     - 116,067 (3,014)
   * - balancing delay cells
     - 2,526 (240)
     - 0
     - 2,442 (244)
     - 2,442 (244)
   * - hold cells
     - 18,436 (1,129)
     - 0
     - 15,268 (935)
     - 17,130 (1,049)
   * - window delay cells
     - 2,992 (226)
     - 0
     - 6,185 (440)
     - 6,936 (506)
   * - repair buffers
     - 48,820 (6,296)
     - 46,383 (6,147)
     - 46,469 (6,150)
     - 48,873 (6,303)
   * - ties
     - 3,796 (523)
     - 3,796 (523)
     - 3,796 (523)
     - 3,796 (523)
   * - antenna diodes
     - 1,268 (233)
     - 0
     - 0
     - 1,089 (200)
   * - standard cells
     - 920,980 (45,682)
     - 777,536 (40,710)
     - 917,729 (45,350)
     - 923,922 (45,883)

The area grows by 0.146 mm2 from placement to the final database, and 0.116 mm2 of that is the clock tree, whose builder chose ``sg13g2_buf_16`` at every level. The new clock structure recovered 80 hold cells (1,306 um2) against W1, and the balancing delay cells stayed level. It cost four gate copies and 280 more window delay cells (3,944 um2): the data of an event output now leaves with its forwarded clock, so the 0.55 ns lower end of the output window needs more delay in front of the pads at the fast corner, where W1 got it from the clock offset.

Run S1 against W1
-----------------

Timing of S1's final database by the sign-off command (``--only slack,clocks,electrical``, before the net-name pass, which changed no geometry), against W1:

.. list-table::
   :header-rows: 1

   * - Item
     - W1
     - S1
   * - setup at slow, func, bist and capture (ns)
     - +0.197, +0.197, -0.010
     - -1.509 (69 endpoints)
   * - setup at fast, func and capture (ns)
     - +3.013, +3.547
     - +2.966, +3.093
   * - hold at slow, typical and fast (ns)
     - +0.134, +0.050, +0.012
     - -0.012, -0.014, +0.000
   * - capture output setup (ns)
     - -0.010 (``ERROR``)
     - -0.344 (``P2_CODE[0]``), ``ERROR`` met
   * - port skew at slow, typical and fast (ns)
     - 0.748, 0.488, 0.316
     - 0.794, 0.517 (``core_rst_n`` alone), fast passes
   * - slew and capacitance misses at slow
     - 4 and 3 pins
     - 3 and 1 pins
   * - event output registers after their forwarded-clock gate, slow (ns)
     - 1.90 to 2.41
     - 0.08 to 0.31

The setup regression comes from the ECO stage, not from the tree. Its electrical session (``repair_design`` on placement parasitics with a 30% margin) split the 13 fan-out violations it found, and on ``state[0]`` of pin 0 it put two ``sg13g2_buf_1`` on 190 and 154 fF, which take 0.94 and 1.07 ns at slow::

    5  189.9586    1.1965    0.9244    6.2758 ^ fanout7956/X (sg13g2_buf_1)
    8  153.7267    0.9695    1.0519    7.3277 ^ fanout7955/X (sg13g2_buf_1)
    ...
    -1.5089   slack (VIOLATED)   u_core.g_pin[0].u_pin/g_subch[0].u_subch_gate.u_gate/GATE

Both buffers are in the electrical session's database and not in the routed one. The later ECO sessions read the routed SPEF, in which nets that an ECO session adds have no entry and count as unloaded, so they reported ``ECO func before: setup 0.004 ns`` and repaired nothing. W1 ran the same sessions, and its electrical repair happened to leave no such buffer on a critical path. The one hold endpoint at slow and typical has the same cause.

Chain 3 now ends on ``run``, the shared flop nearest ``P2_CODE[0]``, which still lies further from that pad than the west end of pin 2's region, where the chain ended in W1. The rule should only take the shared flop when it is nearer than the region's end. ``core_rst_n`` is a port register through its reset pin, and the tree stage's search leaves ``RST_N`` out with the other reset paths.

A trial ECO on S1's final database (T4) tried to repair timing on its own parasitics before routing again. ``repair_timing`` stopped with ``RSZ-0074`` (the global route of ``fanout7956``'s net reached 1 of its 5 pins) inside an incremental global route, and without one it stopped with ``EST-0104`` (inconsistent parasitics state) after reading the SPEF, and crashed (signal 11) on placement estimates. It changed nothing, and no result of it is used.

Run S2: the fixes
-----------------

Each miss of S1 went back to the stage that made it:

* ECO parasitics (flow/views.tcl, ``load_unannotated_nets``). After reading the routed SPEF, each ECO session lists the drivers that it leaves unannotated (``report_parasitic_annotation -report_unannotated``) and gives each such net a wire load from its pins' bounding box at the kit's 0.173 fF/um, stretched 5% for each pin beyond three. On S1's last ECO input the worst setup then reads -2.04 ns through ``fanout7956``, where the sessions had read +0.004.
* ECO electrical margin from 30% to 45%. S1's ``acc_wdata[22]`` had at least 1.41 times the capacitance on its routes that placement parasitics gave it. Repair on the routed SPEF instead (trial T5) cannot see the wires of the nets that it splits: it put ``sg13g2_buf_1`` on 3 ns slews.
* Scan chains (flow/stitch.tcl) end on the shared flop nearest the scan-out pad only where it lies nearer than the west end of the chain's region. In S2, chains 0 and 1 end on shared flops (547 and 233 um from ``MISO`` and ``ERROR``), and chains 2 and 3 end in their regions (584 and 482 um from ``P0_CODE[0]`` and ``P2_CODE[0]``, against 1,124 and 877 um for the nearest shared flop).
* The port-register search (flow/views.tcl, ``port_registers``) takes in the ``CLK`` registers that ``RST_N`` reaches, that is ``core_rst_n``, so that the tree stage gives it a branch with its delay.
* A closing stage after the ECO (flow/closing.tcl, ``make closing``). It extracts the ECO's routed database at slow, typical and fast. A net over the slew or capacitance limit at slow then gets an ``sg13g2_buf_8`` at its driver, and each data pin under 0.05 ns of hold at any corner gets an ``sg13g2_dlygate4sd1_1`` in front of it, one per round, while it keeps 1 ns of setup. Only the new cells are legalized, with every other cell locked, and only their nets are routed again. The ECO sessions judge a net that their electrical repair split with the wire of the whole old net, so they read its driver as slower than it is, and hold as better.
* ``make signoff`` makes every own check wait for the views. From an empty build folder the area records started before the databases that they read existed. S1 ran ``make eco`` first, which is why this did not show.

Trials on S1's routed database, with the commit of each change (sign-off ``--only slack,clocks,electrical`` on each final database):

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - Result
   * - T5
     - ECO electrical session on the routed SPEF, margin 10%
     - 48 buffers on nets that then read as unloaded, with slews up to 3.02 ns on the estimated loads; not taken
   * - T7
     - the ECO sessions of commit 71fde93 (loads for unannotated nets, margin 45%)
     - setup +0.010 ns, capture output setup met, slew and capacitance met; hold -0.141 ns at slow (``acc_wdata[19]`` to pin 3's SRAM 1 data register, 4 endpoints), port skew 0.783 ns (``core_rst_n``, whose tree is S1's)
   * - T8
     - the hold stage on T7's database
     - 32 data pins under 0.05 ns on its extraction (worst -0.198 at slow), 45 delay cells in three rounds, 0 routing violations, 9 minutes; by sign-off hold +0.072 ns, setup +0.010, slew over on one net (``_0809_``, an ``sg13g2_a22oi_1``, which has no larger size, 555 um to ``_0811_``: 2.553 ns against 2.507)
   * - T9
     - the closing stage on T8's database
     - one ``sg13g2_buf_8`` on ``_0809_``'s net; by sign-off setup +0.010 ns, hold +0.072, slew and capacitance met; only ``core_rst_n``'s port skew (S1's tree) left

T7's hold miss shows the cause. Electrical repair put an ``sg13g2_buf_8`` (``wire8140``) on ``acc_wdata[19]``'s long net. By sign-off the register now drives 38 fF, and its data reaches pin 3's register 0.72 ns after the launching clock edge (3.09 ns), while the capturing clock arrives 1.35 ns later (4.44 ns), under the pin gate and two gates of the SRAM's arbiter. The ECO sessions still gave the register the whole old net's wire from the routed SPEF, so they read the path as slower and passed it.

Run S2
------

Run S2 rebuilt the chip in a fresh clone of main with an empty build folder. ``make -k -j3 signoff`` started at commit 71fde93 and was stopped during the ECO stage, since trials T7 and T8 had shown hold misses that the ECO's sessions cannot see; make deleted the stage's unfinished database on the stop, so the ECO ran again in full. The clone was brought forward to commit f8f6a48 (the closing stage), and the same make ran again in the same folder. No input of a stage up to routing changed between the two commits, so make kept synthesis to routing, and the ECO and every later stage ran at f8f6a48. Commits aa67d10 and 18081df, which only empty ``signoff/pending``, came in before the sign-off run began. Sign-off's whole run gives SIGNOFF PASS for ``barograph``, with 28 checks passing (runs, Whole sign-off run).

The stages on the way, from their logs:

* Stitching: chains 0 and 1 end on ``even_edge`` and ``chip_error``, and chains 2 and 3 on the west end of pin 0's and pin 2's regions.
* Clock tree stage: 7 port registers of ``CLK`` (``core_rst_n`` now among them), 5 with a branch of their own. The forwarded-clock branches end 0.23 ns after their gates.
* Global route: 42 slew, 4 fan-out and 8 capacitance violations repaired with 54 buffers, no overflow.
* ECO: the electrical session repaired 163 slew, 10 fan-out and 95 capacitance violations with 224 buffers on placement parasitics at 45%. The capture session read setup -1.620 ns and hold -0.543 ns with the loads of the nets it lacked, and repaired them to +0.024 and +0.050. The functional session read hold -0.157 ns, and repaired it to +0.050.
* Closing: on its own extraction it read setup -0.028 ns, and hold -0.169 / -0.127 / -0.101 ns at slow / typical / fast. It put one ``sg13g2_buf_8`` on ``load_slew8011``'s net in pin 3 and 54 delay cells on 37 data pins in two rounds. Hold then read +0.063 / +0.053 / +0.050 ns, with 0 routing violations and 0 antenna violations after one repair round. Sign-off finds +0.170 ns of setup at slow where this stage's own extraction finds -0.028. The stage does not repair setup.

S2 against S1, by sign-off's whole run:

.. list-table::
   :header-rows: 1

   * - Item
     - S1
     - S2
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 28 passed
   * - setup at slow, func, bist and capture (ns)
     - -1.509 (69 endpoints)
     - +0.170
   * - setup at typical and fast, func (ns)
     - +2.463, +2.966
     - +2.502, +2.990
   * - setup at slow, shift (ns)
     - +15.338
     - +16.235
   * - hold at slow, typical and fast, every mode (ns)
     - -0.012, -0.014, +0.000
     - +0.127, +0.099, +0.070
   * - capture output setup at slow (ns)
     - -0.344 (``P2_CODE[0]``)
     - +0.917 (all 38 met)
   * - event outputs, func: output setup at slow, output hold at fast (ns)
     - +1.016, +0.092
     - +0.917, +0.112
   * - port skew at slow, typical and fast, func (ns)
     - 0.794, 0.517, pass
     - 0.342, 0.235, 0.148
   * - slew and capacitance misses
     - 3 and 1 pins at slow
     - none at any corner
   * - event output registers after their forwarded-clock gate (own check, ns)
     - +0.08 to +0.31 slow, +0.01 to +0.10 fast
     - +0.11 to +0.35 slow, +0.06 to +0.21 typical, +0.02 to +0.11 fast
   * - tree skew at slow (sign-off)
     - 1.83
     - 1.70
   * - DRC, LVS
     - 0 violations, 24 of 24
     - 0 violations, 24 of 24
   * - standard-cell area, final (mm2)
     - 0.924
     - 0.928
   * - power at full load, static drop ``VDD`` / ``VSS``
     - 115.5 mW, 0.41% / 0.30%
     - 115.5 mW, 0.38% / 0.31%

Standard-cell area of S2 by class in um2 (cell count), from ``make area-breakdown`` (run again at commit 3212786 on S2's databases):

.. list-table::
   :header-rows: 1

   * - Class
     - placement
     - after the tree
     - final
   * - logic
     - 231,873 (26,093)
     - 231,889 (26,093)
     - 232,089 (26,093)
   * - flops and latches
     - 486,882 (7,668)
     - 486,887 (7,668)
     - 486,903 (7,668)
   * - clock gates
     - 8,606 (279)
     - 8,729 (283)
     - 8,729 (283)
   * - clock tree buffers
     - 0
     - 116,067 (3,014)
     - 116,067 (3,014)
   * - balancing delay cells
     - 0
     - 2,379 (237)
     - 2,379 (237)
   * - hold cells
     - 0
     - 15,219 (932)
     - 18,902 (1,164)
   * - window delay cells
     - 0
     - 6,191 (440)
     - 6,944 (502)
   * - repair buffers
     - 46,343 (6,144)
     - 46,456 (6,149)
     - 50,992 (6,428)
   * - ties
     - 3,796 (523)
     - 3,796 (523)
     - 3,796 (523)
   * - antenna diodes
     - 0
     - 0
     - 1,089 (200)
   * - standard cells in all
     - 777,499 (40,707)
     - 917,613 (45,339)
     - 927,890 (46,112)

Against S1's final database (923,922 um2), S2 has 3,968 um2 more: 2,119 in repair buffers (125 more, from the ECO's wider electrical margin and the closing buffer) and 1,772 in hold cells (115 more, 54 of them from the closing stage).

Next
----

* Trial T10 ran the clock tree stage on S2's placement with ``sg13g2_buf_2``, ``_4`` and ``_8`` alone and an ``sg13g2_buf_8`` root. The builder then took ``sg13g2_buf_8`` where it had taken ``sg13g2_buf_16``, with the same 3,014 tree buffers. At the end of the tree stage (``make area-breakdown`` on both databases, placement parasitics), against S2's own tree:

  .. list-table::
     :header-rows: 1

     * - Class, um2 (cells)
       - S2
       - T10
     * - clock tree
       - 116,067 (3,014)
       - 61,984 (3,014)
     * - balancing delay cells
       - 2,379 (237)
       - 2,206 (215)
     * - hold cells
       - 15,219 (932)
       - 11,496 (704)
     * - standard cells in all
       - 911,422
       - 853,438

  The mean arrival of the ``CLK`` registers went from 4.222 to 4.135 ns at slow, the latest pin register from 4.798 to 4.728 ns and the earliest shared register from 2.133 to 1.959 ns, and both forwarded-clock branches stay within 0.25 ns of their gates. T10 stopped at the tree stage: its clock slews, routing and sign-off were not run, so it is the first change for the next clean run and is not in S2.
* The port-register search takes in every register that ``RST_N`` reaches with ``CLK`` among its clocks. The SPI registers that it resets hang behind the SPI clock mux and carry ``CLK`` too, so S2's tree stage counted 92 SPI port registers where S1 counted 45, and balanced the mux against their mean. The search should take only registers whose one clock is ``CLK``.
* The ECO's clock session runs in capture mode, where ``RST_N`` is held, so it does not see ``core_rst_n``; the tree stage alone balances it.
