Clock tree to a plan
====================

Release 1.1 (run S2) left the clock tree as the largest waste in the block: 3,014 tree buffers for 7,668 flops, nearly all ``sg13g2_buf_16``, 116,067 um2 and 56% of the standard-cell power at full load, with a sign-off tree skew of 1.70 ns. This record follows the tree from the stock builder to the plan in the specification (Clocks, Clock tree), first at the tree stage on one placed database and then through the whole flow.

Why the stock tree was so large
-------------------------------

The stock builder makes an H-tree for every clock net, 302 of them here, and splits it in halves until a branch holds at most eight sinks, so a leaf drives five or six registers on average. It builds separate trees for a net's registers and its gates, puts the root buffer at the head of every tree and, from its source, forces the root buffer's size on every last-level branch as well. With ``-root_buf sg13g2_buf_16`` that made 1,128 of the leaf drivers ``sg13g2_buf_16``. On top of that, a buffer every 100 um (our own ``-distance_between_buffers``) on every wire of every net, and 481 dummy loads. Trial T12 gave the builder ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` trunks and 500 um spacing, and still got 1,932 ``sg13g2_buf_16`` from the forced root size::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
    [INFO CTS-0021]  Distance between buffers: 13 units (500 um).
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 8.

``-balance_levels`` changed nothing at all. The flow now builds the tree itself, as the specification plans it: a leaf for every eight registers, branches only where a net needs them, a root beside each gate, and repeaters on the pad's net alone.

Trials at the tree stage
------------------------

All trials ran the clock tree stage alone on one placed database of commit ba05698's flow with the port register fix (no spare cells), at 4 threads, and read the figures with placement parasitics at the slow corner, late, over the 7,572 ``CLK`` registers. Tree buffers leave out the forwarded-clock branches' copies of the pin gates, as the area breakdown does. Balancing cells count the forwarded-clock and port trims as well. Hold cells are those that the stage's own repair added.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Tree buffers
     - Tree area (um2)
     - Balancing cells
     - Skew (ns)
     - Mean (ns)
     - Hold cells
   * - T11
     - S2's settings (stock builder, ``sg13g2_buf_16`` root, 100 um)
     - 3,014
     - 116,067
     - 238
     - 1.439
     - 4.222
     - 832
   * - T12
     - stock builder, ``buf_4`` leaves, ``buf_8`` trunk, 500 um
     - 2,793
     - 93,182
     - 264
     - 1.503
     - 4.411
     - 845
   * - T13
     - own builder, repeaters on every net, branches matched to the latest
     - 1,575
     - 26,944
     - 761
     - 0.902
     - 3.458
     - 730
   * - T14
     - T13 with repeaters on the pad's net only
     - 1,500
     - 25,189
     - 561
     - 0.964
     - 3.202
     - 692
   * - T15
     - T14, each branch's median brought to the 90th percentile
     - 1,497
     - 23,281
     - 215
     - 1.208
     - 3.328
     - 855
   * - T16
     - T15 with the centre tap and matching from the leaves up
     - 1,498
     - 23,246
     - 335
     - 1.043
     - 3.500
     - 598
   * - T17
     - T16 with the SRAM clock buffers on their gate's root buffer
     - 1,496
     - 23,228
     - 332
     - 0.569
     - 3.387
     - 388
   * - T18
     - T17 with the register leaves of gated nets under branches of their own
     - 1,514
     - 23,493
     - 192
     - 0.592
     - 3.409
     - 363

T13 showed where the spread comes from. Before balancing, registers arrived from 1.77 to 3.65 ns. The fine gates of one pin saw their clock up to 0.65 ns apart, because the repeaters inside the pins' nets came and went with distance. Taking the repeaters out of the gated nets (T14) cut that to 0.2 to 0.27 ns. A fine gate's own net then added 0.47 ns with two leaves and 0.67 ns with six, so every fine gate still needed its own chain of delay cells when branches were matched to the latest arrival.

T15 matched each branch's median to a high quantile of all arrivals, to spare those chains. It needed few cells, but a branch lifted by its median kept its late part above the target, and skew grew. Its tree is what run R1 built; R1 was stopped at detailed routing.

T16 put each pin's coarse gates on a tap buffer and the four taps on one buffer at the core's centre, which brought the four pins' gates from 1.20 to 1.74 ns down to 2.00 to 2.12 ns, and matched branches from the leaves up. Skew was still 1.04 ns. Reading the quantiles after each step of the stage showed the cause::

    QUANT after_balance: 3.008 3.266 3.378 3.476 3.539 3.557
    QUANT after_sram:    3.008 3.276 3.411 3.901 3.986 4.051

The arrivals were within 0.55 ns after balancing, and the step that hangs each SRAM's clock buffer on its pin gate's net moved a tenth of the registers up by 0.4 ns. The buffer sat on the gate's own output, next to the gate's root buffer, and the ``sg13g2_slgcp_1`` then drove the wire to the macro as well. Under the stock tree the same load had been hidden behind a larger tree. T17 hangs the SRAM clock buffer on the root buffer's output, and skew fell to 0.57 ns, with 388 hold cells where S2's tree needed 832.

In T17 the registers straight under a coarse gate or the pad hung on the root with the gates, so each of their leaves took its own chain to wait for the gated registers: 73 chains of 2.8 cells on average. T18 puts those leaves under branches of their own, so that one chain serves each group. Balancing cells fell from 332 to 192, and skew stayed under 0.6 ns. T18 is the tree of run R3.

Run R3
------

Run R3 built T18's tree through the whole flow: ``make -k -j3 signoff`` from an empty build folder in a fresh clone at commit 480b090. The ECO's clock session then stopped with ``invalid command name "NULL"``: in ``capture`` the event output registers of pins 1 and 3 sat 0.43 to 0.54 ns before the mean, and the session looked for the input pin of their copy of the pin gate, which a clock gate does not have. Commit f3dd294 takes their branch buffer as their clock driver, and the same make ran on in the same folder, so R3's ECO and every later stage ran at f3dd294. R3 is therefore a trial and not a release. It found four more faults, each fixed in a later commit and not in R3's database:

* The spare cells' supply pins were open, all 1,224 of them, since ``global_connect`` leaves dont-touch cells alone. Sign-off's ir check could not count their current. The flow now connects them when it places them, and ``check-spare-cells`` fails a spare off its supply (commit 8c42d62).
* ``--release`` and ``--record`` cannot share a run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). ``make signoff`` now makes a record run of the checks that give the record's figures, and the whole run with the release bars after it (commit 9e8a830).
* The area record found one cell of no class, ``scan_in_split_CS_N7577`` (commit 05a0b18).
* On the clock tree stage's placement the forwarded-clock branches were 0.09 and 0.24 ns early, because the steps after balancing ran with four times the tolerance (commit e35c8e3).

The sign-off figures below come from one whole run, without the release bars, on R3's final database with the spare cells' supplies connected by a short script, with commit dbb8921's configuration, which reads the kit's released cell views (see Correlations). The own figures come from R3's own ``make signoff``, except the power table, which was run again on the same database as sign-off.

.. figure:: r3_routed.png

   R3's routed chip, without the supply straps and top metals.

.. figure:: r3_spare_groups.png

   R3's 51 spare-cell groups, highlighted (``make spare-image``). The groups are small marks on a 260 um grid in the pin bands, the middle band and the channels.

Tree against S2
~~~~~~~~~~~~~~~

Routed and extracted, from ``scripts/clock_groups.tcl`` (late at slow, early at fast, with the 5% derate, over the 7,572 ``CLK`` registers), and sign-off's clock arrivals at the same registers from its timing run in ``func`` at slow, which carry no derate. S2's databases are not kept and its arrivals by group were not recorded, so its column gives sign-off's figures from its whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - R3
     - Target
   * - tree buffers
     - 3,014 (about 2,490 ``sg13g2_buf_16``, 480 dummy loads)
     - 1,515 (1,158 ``sg13g2_buf_4``, 233 ``_8``, 122 ``_2``, 2 ``_16``)
     - at most 1,600
   * - tree buffer area (um2)
     - 116,067
     - 23,502
     - at most 40,000
   * - clock group power at full load (mW)
     - 14.585
     - 5.963
     - at most 9.5
   * - skew over the ``CLK`` registers at slow (ns)
     - 1.70 (sign-off)
     - 0.604 (own), 0.566 (sign-off)
     - at most 0.6
   * - mean insertion at slow (ns)
     - 3.56 (sign-off)
     - 3.232 (own), 3.029 (sign-off)
     - at most 3.0
   * - skew and mean at fast (ns)
     -
     - 0.209, 1.125
     -
   * - hold cells
     - 1,164 (18,902 um2)
     - 488 (7,956 um2)
     - fewer than S2
   * - balancing cells
     - 237 (2,379 um2)
     - 213 (2,292 um2)
     - fewer than S2

R3's arrivals by group (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow, late mean (min to max)
     - Fast, early mean (min to max)
   * - trunk, at the four pin gates
     - 1.834 (1.768 to 1.979)
     - 0.633 (0.606 to 0.676)
   * - shared logic, 248 registers (``SCLK`` registers among them)
     - 2.624 (1.704 to 3.203)
     - 0.924 (0.595 to 1.137)
   * - pin 0
     - 3.210 (2.961 to 3.531)
     - 1.124 (1.036 to 1.210)
   * - pin 1
     - 3.298 (3.030 to 3.538)
     - 1.141 (1.047 to 1.212)
   * - pin 2
     - 3.189 (2.996 to 3.361)
     - 1.117 (1.059 to 1.181)
   * - pin 3
     - 3.241 (2.999 to 3.428)
     - 1.120 (1.052 to 1.175)
   * - event outputs, ``FCLK_S`` branch
     - 3.276 (3.171 to 3.379)
     - 1.127 (1.093 to 1.161)
   * - event outputs, ``FCLK_N`` branch
     - 3.258 (3.134 to 3.361)
     - 1.130 (1.101 to 1.153)
   * - port registers' own branches, 5 registers
     - 3.205 (3.193 to 3.225)
     - 1.101 (1.084 to 1.150)
   * - SRAM clock pins
     - 2.455 to 2.728
     - 0.845 to 0.945
   * - clock gates
     - 1.177 to 3.222
     - 0.408 to 1.126

The event output registers lie -0.051 to +0.263 ns from their forwarded-clock gate at slow, +0.047 to +0.163 at typical and -0.033 to +0.089 at fast (``make check-clock-skew``, limit 0.5 ns), and the SRAM clocks lead their pin's registers by 0.73 to 0.86 ns at slow.

By the own script, skew misses its target by 4 ps and mean insertion by 0.23 ns. By sign-off's arrivals, skew meets it (0.566 ns) and mean insertion misses by 29 ps (3.029 ns). The pin registers lie within 0.58 ns of each other, and the earliest ``CLK`` register is ``u_core.run`` in the shared logic, at 2.933 ns. Insertion is set by the deepest registers, behind two gates: their pin's gates see the clock at about 1.8 ns, and each gate level adds about 0.7 ns. Both stay open for the release run, which has the tree stage's later fixes.

Setup and hold against S2
~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack by sign-off (ns). S2's figures come from its whole run, with the older cell views that sign-off took then, and R3's from its record run with the released views (see Correlations), which read 0.15 ns less setup at slow on the same paths. S2's typical setup was not recorded.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow S2 / R3
     - Setup typical R3
     - Setup fast S2 / R3
     - Hold slow S2 / R3
     - Hold typical S2 / R3
     - Hold fast S2 / R3
   * - ``func`` and ``bist``
     - +0.170 / -0.031
     - +2.487
     - +2.990 / +2.951
     - +0.127 / +0.100
     - +0.099 / +0.073
     - +0.070 / +0.039
   * - ``capture``
     - +0.170 / -0.031
     - +2.690
     - +3.517 / +3.555
     - +0.127 / +0.103
     - +0.099 / +0.073
     - +0.070 / +0.039
   * - ``shift``
     - +16.235 / +16.738
     - +18.657
     - +18.782 / +19.015
     - +0.127 / +0.103
     - +0.099 / +0.073
     - +0.070 / +0.039

R3's one setup miss is ``u_core.g_pin[1].u_pin/state[1]`` to ``g_subch[2].u_fifo.head_due`` in pin 1, a path of weak cells with long wires that the ECO judged at +0.015 ns. Trial T20 below closes it in the closing stage.

Power against S2
~~~~~~~~~~~~~~~~

Power at typical of every workload (``make power-table``; R3 on the final database with the spare cells' supplies connected):

.. list-table::
   :header-rows: 1

   * - Workload
     - Logic S2 / R3 (mW)
     - Clock S2 / R3 (mW)
     - Standard cells S2 / R3 (mW)
     - Of full load S2 / R3
     - Limit
   * - full load
     - 11.558 / 11.282
     - 14.585 / 5.963
     - 26.143 / 17.246
     - 100% / 100%
     -
   * - all pins armed
     - 0.196 / 0.194
     - 1.623 / 1.089
     - 1.819 / 1.283
     - 6.96% / 7.44%
     - 15%
   * - one pin running
     - 3.247 / 3.161
     - 4.846 / 2.308
     - 8.093 / 5.469
     - 30.96% / 31.71%
     - 40%
   * - memory BIST
     - 0.796 / 0.775
     - 2.851 / 1.506
     - 3.646 / 2.280
     - 13.95% / 13.22%
     -

Standard-cell power at full load fell by 8.90 mW, more than the clock's 8.62 mW. Both ratios rose slightly, since the full load fell more than the idle workloads, and both stay within their limits.

Area against S2
~~~~~~~~~~~~~~~

Standard-cell area by class in um2 (cell count), final database (``make area-breakdown``):

.. list-table::
   :header-rows: 1

   * - Class
     - S2
     - R3
   * - logic
     - 232,089 (26,093)
     - 232,015 (26,093)
   * - flops and latches
     - 486,903 (7,668)
     - 486,900 (7,668)
   * - clock gates
     - 8,729 (283)
     - 8,729 (283)
   * - clock tree buffers
     - 116,067 (3,014)
     - 23,502 (1,515)
   * - balancing delay cells
     - 2,379 (237)
     - 2,292 (213)
   * - hold cells
     - 18,902 (1,164)
     - 7,956 (488)
   * - window delay cells
     - 6,944 (502)
     - 7,276 (532)
   * - repair buffers
     - 50,992 (6,428)
     - 50,916 (6,417)
   * - ties
     - 3,796 (523)
     - 3,796 (523)
   * - antenna diodes
     - 1,089 (200)
     - 1,236 (227)
   * - spare cells
     - 0
     - 8,143 (612)
   * - standard cells in all
     - 927,890 (46,112)
     - 832,759 (44,571)

At placement R3 has 785,457 um2 (S2 777,499, the difference being the spare cells) and after the tree 823,629 (S2 917,613).

Correlations
------------

Release 1.1 left two figures that did not agree with sign-off: the closing stage's own extraction read setup 0.2 ns worse at slow, and the own static drop read about three times sign-off's. Both were traced on R3's final database.

**Setup.** The closing stage read -0.031 ns at slow on the ECO's database. The same number came back with one corner loaded instead of three, and again on the final database after the net-name pass with its hand-off SPEF, so neither the corners nor the names were the cause. Sign-off's run on the same database read +0.115 ns. Its SPEF for the slow corner holds exactly our parasitics: it writes ``*C_UNIT 1.12 PF`` where we scale each value, and over the 38,312 nets of both files the ratio of total capacitance and of resistance is 1.0000 at the median and at the 10th and 90th percentiles. The path was the same, with each cell about 1% faster in sign-off's report::

    ours:     u_core.g_pin[1].u_pin/_07307_/Y (sg13g2_nand3_1)   1.732   8.096
    sign-off: u_core.g_pin[1].u_pin/_07307_/Y (sg13g2_nand3_1)   1.7126  8.0177

Sign-off's timing script reads the flow platform's copy of the cell Liberty, revision 0.1.3 of June 2025, while the flow reads the kit's released views, revision 0.1.4 of November 2025. With ``lib`` set to the released views for its three corners, sign-off read -0.0307 ns on the same path, which is the closing stage's figure. The flow's side was right and sign-off read an older view. The sign-off configuration now names the released views for every corner (commit 7543be7), so both read the same cells, and S2's +0.170 ns was 0.15 ns optimistic. The ECO, which judged the worst path at +0.015 ns on the routed stage's SPEF before it routed again, now repairs setup to 0.1 ns above zero.

**Static drop.** Every flow stage sources the platform's ``setRC.tcl``, whose ``set_layer_rc`` sets wire estimates for timing, and the database keeps them as sheet and cut resistances. The final database carries Metal1 at 1.37 ohm a square (technology LEF: 0.135), Metal2 at 0.507 (0.103), Metal3 at 0.309 (0.103) and every via at 2 ohm (20). The power table read those, while sign-off sets the LEF's values before its analysis. On the same database, with the same feeds and load:

.. list-table::
   :header-rows: 1

   * - Rail
     - Own, database resistances
     - Own, LEF resistances
     - Sign-off
   * - ``VDD``
     - 8.88 mV (0.74%)
     - 3.19 mV (0.27%)
     - 3.17 mV (0.26%)
   * - ``VSS``
     - 5.43 mV (0.45%)
     - 2.83 mV (0.24%)
     - 2.83 mV (0.24%)

The own side was wrong, and it now reads the LEF's resistances (commit 9a1eb6b). Both methods otherwise stand as they are: one PSM analysis per rail, fed at the five pads of the rail.

Fixes after R3
--------------

Three trials took R3's faults back through the stages that made them. None of them is a whole run, and the release run is the first to carry them all.

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - Result
   * - T19
     - R3's ECO from its capture session on, with setup repaired to 0.1 ns above zero in the ECO's sessions, and the closing stage as in R3
     - The ECO's view read +0.130 ns, and the closing stage's extraction of its routes -0.063 ns at slow, worse than R3's -0.031. The gap between the two views was 0.05 ns in R3 and 0.19 ns here, so a margin in the ECO alone does not close setup.
   * - T20
     - T19's ECO database through the closing stage with setup repair on its own extraction (cells sized up on paths under 0.05 ns, legalized and routed again with the hold cells)
     - 3 cells sized up, 0.101 ns at slow on the stage's estimate. Sign-off on that database, with the released cell views: setup +0.143 ns, hold +0.052 ns, all 84 slack items passing. Its parasitics check failed on 16 nets, since the trial stopped before the net-name pass, which the flow runs after the closing stage.
   * - T21
     - The clock tree stage on R3's placed database, with each leaf's registers within 300 um in x and y, the SPI mux's tree matched on its own and its chain set in two passes
     - 1,566 tree buffers (24,384 um2), 195 balancing cells, 366 hold cells, CLK register skew 0.467 ns at slow on placement parasitics. The worst register clock-pin slew at typical is 0.122 ns with no pin over 150 ps, where R3's tree had 0.52 ns and 63 pins over on the same parasitics. No port register lies more than 0.3 ns from the mean, where R3's tree left the SPI registers 0.34 to 0.37 ns early.

Open for the release run were the mean insertion target (R3: 3.232 ns own, 3.029 ns sign-off), skew by the own script (R3: 0.604 ns), and the whole sign-off run with the release bars on one build. Run S3 below settles all three.

Run S3, release 1.2
-------------------

Run S3 is the release run of release 1.2: ``make -k -j3 signoff`` from an empty build folder in a fresh clone at commit c85c760, where sign-off also compares the locked files. Every stage, the views and both sign-off runs ran at that commit, and nothing was stopped or resumed. S3 carries every fix after R3. Its sign-off lines are in runs, Whole sign-off run.

Run R4 had built the same commit from an empty build folder before, and was stopped with its working session during its sign-off run, before the filled GDS was written. Its stages took 1 h 15 min from synthesis to the final database. R4's final database, filled afterwards by the flow's fill step, served as a preview while S3 ran, and its whole sign-off run with the release bars gave SIGNOFF PASS with 29 checks. R4 and S3 are not the same layout, although commit, inputs and thread count are. Their databases are equal up to placement and part at the clock tree stage, whose first detailed placement reported 2,378,636.9 um of wire in R4 and 2,378,718.5 um in S3. In trial T22 that step ran alone on R4's placed database, and the database going into it had the same checksum every time. Seven runs reported 2,378,694 to 2,378,696 um before legalization (four at 8 threads, three at 1 thread), and three runs with address-space randomization off (``setarch -R``) all reported 2,378,694 um. With randomization off, two more runs whose environments differed only by one variable's length reported 2,378,718.5 and 2,378,636.9 um, which are S3's and R4's figures exactly. The result therefore depends on where the process's memory lands, and turning randomization off only ties it to the environment (the clone's path among it), so it does not make a rebuild in another folder repeat a layout. We put the cause in the placer at the time. It lay in the flow: the stage set each pin's sub-channel gates in a row in the order of their handles, which are memory addresses, just before that legalization, and the wire length before legalization moved with that order. Ordered by name, the stage gives one database with randomization on and off and in any environment (runs, A layout that rebuilds). R4's figures are not used below.

The tree stage built 1,539 buffers, and the port-register search found 45 SPI port registers, where the search of release 1.1 took 92::

    TREE buffers by master: sg13g2_buf_4 1187 sg13g2_buf_8 238 sg13g2_buf_2 114
    PORT 7 port registers of CLK, 5 with a branch of their own, 45 SPI port registers, 5 delay cells, mean 3.466 ns
    SRAM u_core.g_pin\[3\].u_pin/g_sram\[1\].u_sram.u_macro clock lead 0.780 ns, 0 delay cells added

The tree in the final database holds 27 more buffers, all placed by the same stage: the eight SRAM clock buffers (``sg13g2_buf_4``), the five port registers' branch buffers and the two forwarded-clock gate matches (``sg13g2_buf_2``), and the two forwarded-clock branch buffers (``sg13g2_buf_16``) with their ten leaves (``sg13g2_buf_8``). The ECO and the closing stage added no tree buffer.

The plan was judged at the tree stage (placement parasitics) and again on S3's global routes (``scripts/clock_groups.tcl`` with the global routes' parasitics in place of the SPEF), before detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage, slow, late
     - Pin registers, mean (min to max)
     - ``CLK`` register skew
     - Mean insertion
   * - tree stage
     - 3.434 to 3.542 (3.189 to 3.675)
     - not printed
     - not printed
   * - global route
     - 3.437 to 3.541 (3.215 to 3.728)
     - 0.676
     - 3.499
   * - routed and extracted (below)
     - 3.216 to 3.303 (2.987 to 3.538)
     - 0.588
     - 3.253

Global routing had no overflow on any layer. The ECO's sessions and the closing stage read::

    ECO capture before: setup -2.480 ns, hold -0.179 ns
    ECO capture after: setup 0.092 ns, hold 0.050 ns
    ECO func after: setup 0.136 ns, hold 0.050 ns
    CLOSING before slow: setup 0.049 ns, hold 0.085 ns
    CLOSING before fast: setup 2.981 ns, hold 0.008 ns
    CLOSING setup: 1 cells sized up, slow 0.359 ns
    CLOSING round 1: 6 delay cells, 0 data pins still under 0.05 ns
    CLOSING after slow: setup 0.359 ns, hold 0.145 ns
    CLOSING after fast: setup 2.981 ns, hold 0.051 ns
    NAMES 17 nets renamed

The closing stage's setup at slow is sign-off's to the picosecond (+0.359 ns), and its hold at fast reads 0.016 ns more than sign-off's (+0.051 against +0.035 ns).

.. figure:: barograph_routed.png

   S3's routed chip, without the supply straps and top metals (``make image``).

.. figure:: spare_groups.png

   S3's 51 spare-cell groups, highlighted (``make spare-image``).

Tree of S3 against S2
~~~~~~~~~~~~~~~~~~~~~

Routed and extracted, from ``make clock-groups`` (late at slow, early at fast, with the 5% derate, over the 7,572 ``CLK`` registers), and sign-off's clock arrivals at the same registers from S3's timing run in ``func``, which carry no derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
     - Target
     - Result
   * - tree buffers
     - 3,014 (about 2,490 ``sg13g2_buf_16``, 480 dummy loads)
     - 1,566 (1,195 ``sg13g2_buf_4``, 248 ``_8``, 121 ``_2``, 2 ``_16``)
     - at most 1,600
     - met
   * - tree buffer area (um2)
     - 116,067
     - 24,384
     - at most 40,000
     - met
   * - clock group power at full load (mW)
     - 14.585
     - 6.132
     - at most 9.5
     - met
   * - standard-cell power at full load (mW)
     - 26.143
     - 17.449, 8.694 lower, where the clock fell by 8.453
     - lower by at least the clock's saving
     - met
   * - skew over the ``CLK`` registers at slow (ns)
     - 1.70 (sign-off)
     - 0.588 (own), 0.554 (sign-off)
     - at most 0.6
     - met
   * - clock gates and SRAM clock pins at slow (ns)
     -
     - gates 1.175 to 3.315, SRAM clock pins 2.505 to 2.723
     - given beside
     -
   * - mean insertion at slow (ns)
     - 3.56 (sign-off)
     - 3.253 (own), 3.049 (sign-off)
     - at most 3.0
     - missed
   * - skew and mean at fast (ns)
     -
     - 0.177 and 1.131 (own), 0.190 and 1.216 (sign-off)
     -
     -
   * - hold cells
     - 1,164 (18,902 um2)
     - 441 (7,190 um2)
     - fewer than S2
     - met
   * - balancing cells
     - 237 (2,379 um2)
     - 215 (2,332 um2)
     - fewer than S2
     - met

Sign-off's own clock skew figure in the same run, 0.699 ns, takes in the eight SRAM clock pins, which lead on purpose.

S3's arrivals by group (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow, late mean (min to max)
     - Fast, early mean (min to max)
   * - trunk, at the four pin gates
     - 1.846 (1.782 to 1.974)
     - 0.637 (0.610 to 0.672)
   * - shared logic, 248 registers (``SCLK`` registers among them)
     - 2.655 (1.831 to 3.241)
     - 0.936 (0.639 to 1.151)
   * - pin 0
     - 3.240 (2.988 to 3.451)
     - 1.134 (1.038 to 1.196)
   * - pin 1
     - 3.303 (2.987 to 3.538)
     - 1.139 (1.031 to 1.208)
   * - pin 2
     - 3.216 (3.004 to 3.407)
     - 1.125 (1.044 to 1.188)
   * - pin 3
     - 3.265 (3.061 to 3.435)
     - 1.128 (1.054 to 1.188)
   * - event outputs, ``FCLK_S`` branch
     - 3.178 (3.071 to 3.284)
     - 1.092 (1.061 to 1.124)
   * - event outputs, ``FCLK_N`` branch
     - 3.345 (3.205 to 3.465)
     - 1.160 (1.123 to 1.193)
   * - port registers' own branches, 5 registers
     - 3.159 (3.088 to 3.235)
     - 1.124 (1.098 to 1.151)
   * - SRAM clock pins
     - 2.505 to 2.723
     - 0.853 to 0.933
   * - clock gates
     - 1.175 to 3.315
     - 0.408 to 1.155

The event output registers lie -0.110 to +0.168 ns from their forwarded-clock gate at slow, -0.048 to +0.096 at typical and -0.034 to +0.047 at fast, in ``func``, ``bist`` and ``capture`` (``make check-clock-skew``, limit 0.5 ns), and the SRAM clocks lead their pin's registers by 0.70 to 0.82 ns at slow and 0.27 to 0.33 ns at fast. The earliest ``CLK`` register at slow is ``u_core.run`` at 2.950 ns, and the latest ``u_core.g_pin[1].u_pin/g_sram[1].rdata[8]`` at 3.538 ns.

Mean insertion, the one miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean insertion misses its target by 0.253 ns by the own script and by 0.049 ns by sign-off, whose arrivals carry no derate. The trace of S3's latest register at slow shows where the time goes (output arrival of each cell, ns)::

    u_pad_clk (sg13g2_IOPadIn)          (140, 964)    0.424
    clkbuf_43 (sg13g2_buf_8)            (355, 964)    0.604
    clkbuf_47 (sg13g2_buf_8)            (855, 968)    0.797
    clkbuf_48 (sg13g2_buf_8)            (1355, 960)   0.973
    clkbuf_31 (sg13g2_buf_8)            (1650, 1058)  1.201   centre buffer
    clkbuf_33 (sg13g2_buf_8)            (2150, 1058)  1.411
    clkbuf_34 (sg13g2_buf_8)            (2278, 586)   1.580
    clkbuf_32 (sg13g2_buf_8)            (2198, 563)   1.785   pin 1's tap
    clock_delay_125 (sg13g2_buf_2)      (2269, 582)   1.973
    u_pin_gate.u_gate (sg13g2_slgcp_1)  (2278, 582)   2.166   pin 1's gate
    clkbuf_182 (sg13g2_buf_8)           (2271, 582)   2.446
    clkbuf_181 (sg13g2_buf_8)           (2196, 548)   2.759
    _14128_ (sg13g2_slgcp_1)            (2341, 563)   2.988   a gate under pin 1's gate
    clkbuf_970 (sg13g2_buf_4)           (2338, 563)   3.239
    clkbuf_967 (sg13g2_buf_4)           (2496, 571)   3.533   leaf

The ``CLK`` pad sits on the west edge, and the trunk runs 1,500 um east to the core's centre and out again to each pin's tap, so that the four pins' gates see the clock within 0.2 ns of each other. The pad cell takes 0.42 ns and each ``sg13g2_buf_8`` stage of the trunk about 0.2 ns, 1.8 ns in all before the first gate. Below it the pin registers sit behind two gates, the pin gate and a sub-channel or data gate, each about 0.7 ns with its root and branch, so the pin registers average 3.2 to 3.3 ns. The shared registers and the event output branches are matched to that level, as the plan asks. The tree-stage trials moved the spread but not that level: T16's centre tap evened the pins' gates, and T18 and T21 cut the balancing chains and the leaves' width, and the two routed runs of the plan (R3 and S3) gave 3.232 and 3.253 ns by the own script. What would lower it, and was not tried: ``sg13g2_buf_16`` on the trunk to the centre with fewer stages, or taps fed along the shortest path from the pad with only the nearer pins held back, at the cost of the balancing cells that the plan removes. The miss stood in ``signoff/pending`` with this figure and cause until trial T23 below found the larger cause, the layers that the clock routed on, and run S4 rebuilt the release with it.

Setup and hold of S3 against S2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack by sign-off (ns), from S3's record run with the kit's released cell views. S2's figures come from its whole run with the older cell views that sign-off took then (see Correlations), and S2's typical setup was not recorded.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow S2 / S3
     - Setup typical S3
     - Setup fast S2 / S3
     - Hold slow S2 / S3
     - Hold typical S2 / S3
     - Hold fast S2 / S3
   * - ``func`` and ``bist``
     - +0.170 / +0.359
     - +2.517
     - +2.990 / +2.981
     - +0.127 / +0.145
     - +0.099 / +0.082
     - +0.070 / +0.035
   * - ``capture``
     - +0.170 / +0.359
     - +2.620
     - +3.517 / +3.525
     - +0.127 / +0.145
     - +0.099 / +0.082
     - +0.070 / +0.035
   * - ``shift``
     - +16.235 / +16.562
     - +18.641
     - +18.782 / +18.995
     - +0.127 / +0.145
     - +0.099 / +0.082
     - +0.070 / +0.035

Setup at slow is 0.19 ns better than S2's, although sign-off now reads the released cell views, which cost about 0.15 ns on the same paths. Hold at fast is 0.035 ns lower, since the smaller tree leaves fewer hold cells (441 against 1,164), and the closing stage repairs to 0.05 ns on its own extraction, which reads 0.016 ns more than sign-off here.

Power of S3 against S2
~~~~~~~~~~~~~~~~~~~~~~

Power at typical of every workload (``make power-table`` on the final database, runs, Power of run S3):

.. list-table::
   :header-rows: 1

   * - Workload
     - Logic S2 / S3 (mW)
     - Clock S2 / S3 (mW)
     - Standard cells S2 / S3 (mW)
     - Of full load S2 / S3
     - Limit
   * - full load
     - 11.558 / 11.317
     - 14.585 / 6.132
     - 26.143 / 17.449
     - 100% / 100%
     -
   * - all pins armed
     - 0.196 / 0.196
     - 1.623 / 1.247
     - 1.819 / 1.443
     - 6.96% / 8.27%
     - 15%
   * - one pin running
     - 3.247 / 3.168
     - 4.846 / 2.463
     - 8.093 / 5.632
     - 30.96% / 32.28%
     - 40%
   * - memory BIST
     - 0.796 / 0.771
     - 2.851 / 1.669
     - 3.646 / 2.440
     - 13.95% / 13.98%
     -

Standard-cell power at full load fell by 8.694 mW, more than the clock's 8.453 mW. Both ratios rose, since the full load fell more than the idle workloads, and both stay within their limits. The own static drop at full load is 0.26% on ``VDD`` (3.08 mV) and 0.24% on ``VSS`` (2.82 mV), against sign-off's 0.26% (3.12 mV) and 0.24% (2.84 mV) on the same database (runs, Whole sign-off run).

Area of S3 against S2
~~~~~~~~~~~~~~~~~~~~~

Standard-cell area by class in um2 (cell count), final database (``make area-breakdown``):

.. list-table::
   :header-rows: 1

   * - Class
     - S2
     - S3
   * - logic
     - 232,089 (26,093)
     - 232,022 (26,093)
   * - flops and latches
     - 486,903 (7,668)
     - 486,896 (7,668)
   * - clock gates
     - 8,729 (283)
     - 8,729 (283)
   * - clock tree buffers
     - 116,067 (3,014)
     - 24,384 (1,566)
   * - balancing delay cells
     - 2,379 (237)
     - 2,332 (215)
   * - hold cells
     - 18,902 (1,164)
     - 7,190 (441)
   * - window delay cells
     - 6,944 (502)
     - 7,457 (546)
   * - repair buffers
     - 50,992 (6,428)
     - 51,148 (6,427)
   * - ties
     - 3,796 (523)
     - 3,796 (523)
   * - antenna diodes
     - 1,089 (200)
     - 1,317 (242)
   * - spare cells
     - 0
     - 8,143 (612)
   * - standard cells in all
     - 927,890 (46,112)
     - 833,414 (44,616)

At placement S3 has 785,457 um2 (S2 777,499, the difference being the spare cells) and after the tree 823,961 (S2 917,613). The spare cells take 0.98% of the final standard-cell area, and no standard cell lies farther than 185.1 um from a group's centre (``make check-spare-cells``).

Trial T23, the trunk and the clock's layers
-------------------------------------------

S3 left the mean insertion 0.253 ns over its target by the own script. Trial T23 went after the two causes that the S3 trace shows: the trunk from the pad to the pins' taps took 1.36 ns for about 2,700 um of route, and every clock net was planned on the kit's clock wire estimate, 2.49 ohm per um, which is about Metal2's resistance (2.54 ohm per um), where Metal4 and Metal5 have 0.631 and 0.684 (the kit's layer figures). On S3's global routes the trunk's legs lay mostly on Metal2 and Metal3: the leg from the pad's root to the first repeater had 756 um of Metal2 and 881 um of Metal3 in its guides, and took 0.2 ns of wire delay alone.

Every variant ran the clock tree stage, the window stage and global routing on S3's placed database, with a copy of the flow at 4 threads, and then the clock groups on the global routes (``scripts/clock_groups.tcl`` with the global routes' parasitics in place of the SPEF), late at slow with the 5% derate, over the 7,572 ``CLK`` registers. The trunk column is the mean arrival at the four pin gates.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trunk buffer, spacing
     - Clock layers, and the estimate that the tree stage used
     - Pin means, tree stage (ns)
     - Trunk, global route (ns)
     - Mean insertion, global route (ns)
     - Skew, global route (ns)
   * - S3
     - ``sg13g2_buf_8``, 500 um
     - Metal2 to Metal5, kit's clock estimate
     - 3.434 to 3.542
     - 2.191
     - 3.499
     - 0.676
   * - a
     - ``sg13g2_buf_16``, 1,000 um
     - Metal2 to Metal5, kit's clock estimate
     - 3.518 to 3.637
     - 2.178
     - 3.471
     - 0.633
   * - b
     - ``sg13g2_buf_16``, 750 um
     - Metal2 to Metal5, kit's clock estimate
     - 3.408 to 3.505
     - 2.038
     - 3.334
     - 0.635
   * - c
     - ``sg13g2_buf_8``, 1,000 um
     - Metal2 to Metal5, kit's clock estimate
     - 3.681 to 3.813
     - 2.443
     - 3.738
     - 0.645
   * - f
     - ``sg13g2_buf_16``, 550 um
     - Metal2 to Metal5, kit's clock estimate
     - 3.191 to 3.271
     - 1.886
     - 3.180
     - 0.671
   * - d
     - b's tree
     - Metal4 and Metal5 in global routing only
     - (b's)
     - 1.548
     - 2.795
     - 0.888
   * - e
     - b's tree
     - Metal3 to Metal5 in global routing only
     - (b's)
     - 1.927
     - 3.216
     - 0.677
   * - g3
     - ``sg13g2_buf_16``, 500 um
     - Metal4 and Metal5, their own values
     - 2.661 to 2.792
     - 1.610
     - 2.794
     - 0.481
   * - g1
     - ``sg13g2_buf_16``, 750 um
     - Metal4 and Metal5, their own values
     - 2.577 to 2.691
     - 1.524
     - 2.708
     - 0.477
   * - g2
     - ``sg13g2_buf_16``, 1,000 um
     - Metal4 and Metal5, their own values
     - 2.657 to 2.765
     - 1.780
     - 2.960
     - 0.666

On the old layers the larger trunk buffer gained at most 0.32 ns (f), and a longer spacing lost, since the legs' own wire delay grew with their length on Metal2 and Metal3. Routing b's tree on Metal4 and Metal5 (d) took 0.54 ns more off the mean, but the tree had been matched on the old estimate, and skew rose to 0.888 ns: the event output registers and the shared logic came out up to 0.5 ns early. With the clock nets on Metal4 and Metal5 in every stage and the tree stage estimating them with those layers' values (g1 to g3), the tree was matched on the wire that it routes on, and skew fell below S3's as well. The spacing of 750 um (g1) gave the lowest mean and skew. At the tree stage g1 used 102 balancing cells and 275 hold cells where S3 used 180 and 327, and global routing had no overflow on any layer.

The trace of pin 1's latest register on g1's global routes (output arrival of each cell, ns)::

    u_pad_clk (sg13g2_IOPadIn)          (140, 964)    0.443
    clkbuf_32 (sg13g2_buf_16)           (355, 964)    0.616   pad's root
    clkbuf_35 (sg13g2_buf_16)           (1105, 960)   0.870
    clkbuf_23 (sg13g2_buf_16)           (1650, 1058)  1.069   centre buffer
    clkbuf_25 (sg13g2_buf_16)           (2278, 862)   1.329
    clkbuf_24 (sg13g2_buf_16)           (2198, 563)   1.483   pin 1's tap
    clock_delay_71 (sg13g2_buf_2)       (2269, 582)   1.618
    u_pin_gate.u_gate (sg13g2_slgcp_1)  (2278, 582)   1.808   pin 1's gate
    clkbuf_165 (sg13g2_buf_8)           (2271, 582)   2.048
    clkbuf_164 (sg13g2_buf_8)           (2196, 548)   2.285

and the register at 2.929 ns, against 3.728 ns for S3's latest register at the same stage. The 750 um leg from the pad's root to the first repeater now has 874 um of Metal4 and 937 um of Metal5 in its guides, and 0.07 ns of wire delay. g1 is the tree of commit c15bb1b, whose specification (Clocks, Clock tree) gives the plan. Since the clock's leaf nets now climb to Metal4 at every register, g1's global routes also went through the flow's detailed routing alone (4 threads, 45 minutes beside the release run): the router ended with 0 violations after its antenna rounds, with 2,995,844 um of wire, 359,062 vias and no antenna violation, where S3's routing had 2,976,751 um and 357,551.

Run S4, the trunk and clock layers through the whole flow
---------------------------------------------------------

Run S4 built commit c15bb1b, which carries trial T23's g1 (the trunk of ``sg13g2_buf_16`` every 750 um, and the clock nets on Metal4 and Metal5, estimated with those layers' values at every stage), with ``make -k -j3 signoff`` from an empty build folder in a fresh clone. It was meant as the release run. Every stage, the views and both sign-off runs ran at that commit, in 2 h 13 min, and nothing was stopped or resumed.

The tree stage built what g1 had built (1,522 buffers by the stage's count, 102 balancing cells, 45 SPI port registers), and global routing gave a mean insertion of 2.709 ns and a skew of 0.472 ns over the ``CLK`` registers, with no overflow. After detailed routing and extraction the mean insertion met its target and skew did not:

.. list-table::
   :header-rows: 1

   * - Figure, slow, late
     - S3 (release 1.2)
     - S4
     - Target
   * - mean insertion, own (sign-off)
     - 3.253 (3.049)
     - 2.795 (2.612)
     - at most 3.0
   * - ``CLK`` register skew, own (sign-off)
     - 0.588 (0.554)
     - 0.826 (0.780)
     - at most 0.6
   * - skew and mean at fast, own
     - 0.177 and 1.131
     - 0.323 and 1.031
     -
   * - trunk, at the four pin gates
     - 1.846
     - 1.470
     -
   * - tree buffers and area (um2)
     - 1,566 and 24,384
     - 1,547 and 24,509
     - at most 1,600 and 40,000
   * - balancing and hold cells
     - 215 and 441
     - 133 and 439
     - fewer than 237 and 1,164
   * - clock and standard-cell power at full load (mW)
     - 6.132 and 17.449
     - 5.942 and 17.200
     - clock at most 9.5
   * - all pins armed, one pin running, BIST (of full load)
     - 8.27%, 32.28%, 13.98%
     - 7.91%, 32.12%, 13.69%
     - 15% and 40%
   * - setup at slow in ``func`` (sign-off)
     - +0.359
     - +0.046
     - 0
   * - hold at fast (sign-off)
     - +0.035
     - +0.052
     -

The registers spread from 2.341 ns (``u_core.run`` in the shared logic) to 3.167 ns (``u_core.g_pin[1].u_pin/g_sram[1].rdata[8]``), where the global routes had put them at 2.451 to 2.923 ns. The 1st and 99th percentiles lie at 2.513 and 3.150 ns, so both ends moved, and 276 registers lie more than 0.6 ns before the latest. The trace of the latest register shows where (output arrival, ns, global route then routed): the pin gate's root ``clkbuf_165`` 2.048 then 2.070, its branch ``clkbuf_164`` 2.285 then 2.405, and the leaf at the register's gate 2.906 then 3.164. The pin nets' long legs took up to 0.1 ns more each than estimated, while the shared logic's short nets with their delay cells took less.

The cause lies in the wire that the tree was matched on. The tree stage estimated every clock net at 0.66 ohm and 0.126 fF per um (Metal4 and Metal5 from the kit's layer figures). Over S4's routed and extracted clock nets at slow, the 167 nets longer than 400 um (108 mm, mostly on Metal4 and Metal5) have 1.39 ohm and 0.177 fF per um, vias included, and the 1,353 shorter ones 2.4 to 3.1 ohm and 0.18 fF per um. The RC of the long legs at the slow corner was thus about three times the estimate, and the short nets' five to seven times, in proportions that differ from branch to branch, so the matching at the tree stage did not hold after routing. S3's estimate (2.49 ohm and 0.145 fF per um) erred the other way on the long nets but was close on the short ones, which carry most of the matching, and its routed skew came out below the global route's. S3's long clock nets lay mostly on Metal4 and Metal5 too (141 of 177), so the layer setting itself changed little in detailed routing, and most of the gain in insertion came from the trunk (1.470 ns at the pin gates against 1.846).

S4 passed sign-off: its whole run with the release bars ended SIGNOFF PASS for ``barograph`` with 30 checks, and every own check in the same make passed (make's status 0), but it traded a met target (skew) for the missed one (mean insertion), and its setup margin at slow fell to +0.046 ns (the closing stage had read +0.073 ns on its own extraction). Release 1.2 therefore stays the chip of run S3, main returns to S3's flow, and the mean insertion row stays in ``signoff/pending`` with S4's figures. The next attempt should match the tree on estimates measured from a routed tree (about 1.4 ohm and 0.18 fF per um for the long nets), or trim the branches once more on the routed database's extraction, before it is built again.
