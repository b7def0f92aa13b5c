# Barograph-ETG

Barograph-ETG is a four-pin event timing generator for tester channel cards. Each pin plays four sub-channels of timed event records out of its own two 1024x32 SRAMs, merges them into at most one event per cycle, and hands the event code and a 7-bit fine residue to the card's vernier on a 100 MHz grid, 400 Mevents/s for the part. Patterns are loaded over SPI, every part of a card starts six cycles after a shared `START`, and a March C- BIST tests the SRAMs. The chip is built in IHP SG13G2 as one flat level, `barograph`, with its pad ring: 68 pads on a 3300 x 2114 um die, about 33,000 logic cells and eight SRAMs.

![Barograph-ETG after routing: pad ring, two SRAM rows, pin bands and the empty northeast keep-out](runs/barograph_routed.png)

The routed chip of release 1.5 (the final database of run S10), without the supply straps and top metals; its spare-cell groups, which stand where they stood in release 1.4, are in the integration notes (Spare cells) and in runs/spare_groups.png (release 1.4).

The specification is in `doc/`: the design (Barograph-ETG specification), the ports and registers (Barograph-ETG interface), integration notes for the card with the pad order and the spare-cell groups, the review table and the release note. Run records are in `runs/`.

## Status

Release 1.5 is signed off. It is commit f8f18db, release 1.4's design in a new layout with an antenna diode beside every input of an SRAM or pad cell and beside every gate that their outputs drive, and the two core rings 5.0 um apart (Barograph-ETG specification, Antenna diodes and Power). Release 1.4's layout broke two kit rules that sign-off's DRC does not show: three SRAM inputs stood over the cumulative antenna ratio of 200 by the kit's antenna deck made strict, which counts the wire and gates inside the SRAMs, and the rings broke the kit's recommended TopMetal2 space beside wide lines (TM2.bR) along the south and north sides. Run S10's final layout has no marker of the strict antenna deck (`make check-antenna`), a diode within 55.5 um of each of its 1,574 such pins (`make check-diodes`), and no marker of the kit's TopMetal1 and TopMetal2 tables or of the own check of TM2.bR (`make check-topmetal`), which finds the two places of release 1.4 on a copy of the GDS with the rings moved back (runs, Antenna diodes and the ring space). Run S10 built the stages at commit a4186d4 from an empty build folder in a fresh clone; its closing stage ran again in that folder at commits feb7330 and 4172843, and `make -k -j3 signoff` then ran there at commit 4172843. Its whole sign-off run with the release bars ends SIGNOFF PASS for `barograph` with 30 checks, and every own check of the make passed but the strict antenna check and its bad-input test, whose script gave KLayout a relative report path that it could not write; commit f8f18db makes that script's paths absolute and changes nothing else, and both then passed in the same folder (runs, Whole sign-off run, Run S10). Its figures against release 1.4 are in the release note (Release 1.5).

Release 1.4 (commit 71d4350, run S9) keeps every SRAM's pins steady between the edges of its clock in reset too (Barograph-ETG specification, Resets; runs, SRAM pins in reset).

Release 1.3 (commit 4e506b4, run S8) was release 1.2.1 (commit 2965c90, runs R8 and R9) with bit 17 of `ERROR_ENABLE` made in metal on 17 spare cells. Release 1.4 builds that bit from the RTL and uses no spare cell. The scripts of that metal-only change (the change stage, the base checksums, its make rules and the layer difference) are kept in `metal_change/`, outside the build and CI, and run at commit 4e506b4, where they stand in `flow/`, `scripts/` and the Makefile.

The clock tree meets its targets except two at slow, which stand in `signoff/pending`: the mean insertion, 3.257 ns by the own clock-arrival script and 3.052 ns by sign-off's mean `CLK` arrival in run S10, against 3.0 ns (runs, Clock tree to a plan, Mean insertion), and the `CLK` register skew, 0.636 ns by the own script against 0.6 ns, where release 1.4's layout read 0.596 ns on the same tree design. A fourth tree design (run S4, commit c15bb1b) met the mean insertion and missed the `CLK` register skew, so main keeps S3's tree.

Sign-off's mutant run names three survivors in the RTL of release 1.4. A collar that never reads its macro (survivor 104) and a pin clock gate held open (survivor 95) pass every bench run, since neither changes a port, and each is now caught by an own check with a bad input of its kind (`make test-bist-fault-fails`, `make test-sram-monitor-fails`). A FIFO read pointer without reset (survivor 103) is equivalent, because every ARM flushes the FIFO before it is read, and stays a survivor (runs, SRAM pins in reset, Mutants).

RTL freeze: the RTL was frozen at commit 8b333cf. The freeze was lifted for the BIST fail enable of release 1.3 (commit dc846fc) and for the SRAM pins in reset of release 1.4 (commit b93c46f) alone, and holds again after it. Flat timing across a hierarchy does not apply, since the chip is one level.

Figures from run S10 (release 1.5) unless a row names another run. Sign-off's own figures come from its whole run in `make signoff` (`build/flow/signoff_full`) and its record run (`build/flow/signoff_full_record`, recorded in runs/signoff.csv), the others from the project's own checks in the same `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all pins at one event per cycle | 400 Mevents/s | 400 | S10 bench `workload`, and gatesim on both netlists |
| Start latency, every run that starts a pin | at most 8 cycles | 6 | S10 bench, all runs |
| Start latency spread between runs | 0 cycles | 0 | S10 bench, all runs |
| Logic cells (planned size, the project's own count) | about 31,000 | 34,065 without buffers, 37,259 with | S10 synthesis (`COUNT` lines) |
| Locked `cells` ceiling | 93,000 | 34,051 logic cells, 46,512 placed cells | S10 `size`, `placement` |
| Die area (locked outline) | at most 6,976,200 um2 | 6,976,200 (3300 x 2114 um) | S10 `goals` |
| Utilization at floorplan, core less keep-out | 52% | 52.5% | S10 `check-floorplan` |
| Setup, slow corner, extracted, 5% OCV | 0 ns | func, bist and capture +0.113, shift +16.620 | S10 `slack` |
| Setup, typical and fast corners | 0 ns | func +2.430 and +2.918, capture +2.570 and +3.499 | S10 `slack` |
| Hold, every mode, slow / typical / fast | 0 ns | +0.177 / +0.100 / +0.051 | S10 `slack` |
| Event outputs against `FCLK`, func, every corner | 0.55 to 5.2 ns window | output setup +0.994 ns at slow (`P0_FINE[3]`), output hold +0.102 ns at fast (`P3_FINE[3]`) | S10 `slack` |
| Capture-mode scan-out | strobe at the next `CLK` edge | every capture output met at slow, worst +0.876 ns (`P2_CODE[0]`); S3: all 38 outputs met, `ERROR` +2.142, `P0_CODE[0]` +1.039, `P2_CODE[0]` +0.967 (integration notes) | S10 and S3 `slack` |
| Port-register skew, slow / typical / fast | 0.5 ns | 0.202 / 0.132 / 0.094 in func and bist; capture 0.374 / 0.236 / 0.132 (`u_spi_slave.shift[0]`) | S10 `clocks` |
| Clock-pin slew at typical | 150 ps | 130.8 ps, no pin over | S10 `clocks` |
| Slew and capacitance limits | none over | none over at any corner | S10 `electrical` |
| Event output registers against their forwarded-clock gate | 0.5 ns | -0.073 to +0.159 ns at slow, -0.050 to +0.095 at typical, -0.051 to +0.038 at fast | S10 `check-clock-skew` |
| Clock tree buffers and their area | at most 1,600 and 40,000 um2 | 1,568 and 24,371 um2 | S10 `clock-groups`, `area-breakdown` |
| Clock group power at full load | at most 9.5 mW | 6.071 mW (S2 14.585) | S10 `power-table` |
| `CLK` register skew at slow | at most 0.6 ns | 0.636 ns own, missed and pending (S9: 0.596) | S10 and S9 `clock-groups` |
| Mean clock insertion at slow | at most 3.0 ns | 3.257 ns own, 3.052 ns sign-off, missed and pending (S4's tree: 2.795 ns own, with 0.826 ns of skew) | S10 and S4 `clock-groups`, sign-off's `CLK` arrival |
| Hold and balancing delay cells | fewer than S2's 1,164 and 237 | 389 and 225 | S10 `area-breakdown` |
| Spare cells | a group within 200 um of every cell, under 1.5% of the area | 51 groups, 612 cells, 8,143 um2 (0.96%), farthest cell 186.4 um, none in use | S10 `check-spare-cells` |
| Static IR drop per rail at full load | at most 1.6% | `VDD` 0.26% (3.15 mV), `VSS` 0.24% (2.89 mV) | S10 `ir` |
| Static drop per rail, own grid analysis, at full load and at 1.25 times it | 2% at 1.25 times | `VDD` 0.26% and 0.33%, `VSS` 0.24% and 0.30% | S10 `power-table` |
| Static IR drop with the BIST running | at most 1.6% | 0.089% (1.07 mV) | S10 `check-bist-ir` |
| Total power at full load (typical) | none | 107.2 mW (pads 77.3, SRAMs 12.2, clock 6.07) | S10 `power` |
| Standard-cell power, all pins armed | at most 15% of full load | 7.42% (1.299 of 17.512 mW) | S10 `power-table`, routed SPEF |
| Standard-cell power, one pin running | at most 40% of full load | 31.65% (5.543 mW) | S10 `power-table`, routed SPEF |
| `CLK`-domain flops behind clock gates | at least 92% | 99.46% | S10 `check-gating` |
| No unknown control output after reset | none | 0 on the RTL and the final netlist | S10 `check-xprop` |
| Scan shift through every chain | no error | 4 chains of 1,918 to 1,920 flops, 256 bits each, no error | S10 `scan-shift` |
| SRAM enabled only in cycles that read or write | 0 idle enabled cycles | 0 on the RTL and both netlists, every bench run | S10 `check-sram-enable`, `check-sram-enable-netlists` |
| SRAM inputs change only at a rising edge of the macro's clock, enables low around a change of `A_BIST_EN` | no change between edges, no switch with an enable high | none on the RTL and both netlists, every bench run, `RST_N` falling 3 ns before an edge in SRAM writes and in a BIST among them | S10 `check-sram-enable`, `check-sram-enable-netlists` |
| Memory BIST | passes, and flags a faulty macro | passes on the final netlist; one inverted read bit flags exactly that macro on the RTL and the final netlist | S10 `bist-fault` |
| LVS | clean | clean (24 of 24 items; 170,937 instances, 45,071 nets and 52 ports compared) | S10 `lvs` |
| DRC | clean | clean, 0 violations (914 markers where bond pads meet their I/O cells, inside the kit's black boxes, are not counted by the command) | S10 `drc` |
| Antenna ratios with the wire and gates inside the SRAMs, a diode or driver protecting a gate only from the metal that joins it | cumulative ratio at most 200 (the technology LEF's) | none over: 0 markers in the deck's 31 antenna rules (release 1.4's layout: three SRAM inputs at 225 to 240) | S10 `check-antenna` |
| A diode beside every input of an SRAM or pad cell and every gate that their outputs drive | one for each pin | 1,574 pins, each with its own diode within 55.5 um; 1,757 diodes in all, 9,564 um2 | S10 `check-diodes`, `area-breakdown` |
| TopMetal2 space beside lines wider than 5 um over more than 50 um (TM2.bR, recommended) | at least 5.0 um | no marker by the kit's TopMetal1 and TopMetal2 tables or by the own check; the core rings stand 5.0 um apart | S10 `check-topmetal` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The flow is the project's own Yosys and OpenROAD Tcl in `flow/`, driven by `make`.

## Test command

```
bash .ci/run
```

It runs `make ci`: `signoff run signoff/barograph.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its floorplan and constraint checks (each also run once on a bad input, which must fail), and `signoff run --early` on the placed database.

## Make targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | flow stages, each redone when its inputs' content changes |
| `make cts`, `grt`, `route`, `eco`, `closing` | clock tree and event output window, global and detailed routing, the ECO stage on the routed database, and the closing stage (last slew, capacitance and hold misses on the ECO database's own extraction) that writes the final database |
| `make views` | every hand-off view below |
| `make check-floorplan` | utilization, keep-out, pad sides and order, macro orientation and place, routing layers, scan swap, on the placed database |
| `make check-floorplan-final` | keep-out free of cells and signal wires on Metal1 to Metal5, the four empty east pad sites, core supply pads on every edge, on the final database |
| `make pad-order`, `pad-order-doc` | pad order of the final database against the integration notes and the flow's pad lists, and its table for the notes |
| `make checks` | clock-gated share, four-state reset simulation, power ratios, clock arrivals of the routed tree |
| `make power-table` | power of the four workloads at typical from the final database, and static drop per rail at full load and at 1.25 times it |
| `make check-bist-ir` | static drop with the BIST running |
| `make scan-shift` | scan shift simulation of the final netlist through every chain |
| `make check-sram-enable`, `check-sram-enable-netlists`, `sram-monitor-figures` | the bench with monitors at every SRAM's pins, on the RTL or on both netlists: no macro enabled in a cycle without a read or write, no macro input changed between rising edges of its clock, every macro enable low in the cycle before, of and after a change of `A_BIST_EN`, on the RTL every pin clock stopped while all pins wait ARMED in the `idle` run, and the workload's enabled and accessed cycles. `MONITOR_TESTS="sram_write_reset bist"` runs only those `+test=` names |
| `make bist-fault`, `bist-record` | the BIST run without a fault, where every macro must see the BIST's 5,120 writes and 5,120 reads, and with one SRAM read bit inverted, which must flag exactly that macro, on the RTL and the final netlist, and its record in runs/bist.rst |
| `make check-antenna`, `check-diodes`, `check-topmetal` | kit rules that sign-off's DRC does not show, on the final layout: antenna ratios on the filled GDS by the kit's antenna deck made strict (the wire and gates inside the SRAMs counted, a diode or driver protecting a gate only from the metal layer that joins them; about half an hour), an own diode beside every input of an SRAM or pad cell and every gate that their outputs drive in the final database, the kit's TopMetal1 and TopMetal2 tables with their recommended rules, and an own check of the recommended TopMetal2 space beside wide lines (TM2.bR) by its text, since the kit's deck does not flag two wide lines side by side (`scripts/tm2_wide_space.drc`) |
| `make area-breakdown` | standard-cell area by class at placement, after the tree and in the final database |
| `make check-spare-cells`, `spare-list`, `spare-image` | spare-cell groups in the final database: a group within 200 um of every standard cell, every function in each group, supplies connected; unused cells with inputs on tie cells, outputs open, none on a clock net or in a chain; cells in use with every input on a functional net and a loaded output; their table for the integration notes and their picture |
| `make clock-groups` | clock arrivals by group, skew and insertion of the CLK registers and the tree's cells by size, on the final database at slow and fast |
| `make test-checks`, `test-*-fails` | each own check on a bad input, which must fail |
| `make signoff` | every stage from a clean checkout, a sign-off run of the checks whose figures runs/signoff.csv records (with `--record`), the whole sign-off run with the release bars, and every own check. |
| `make compare-builds OTHER=FLOW_DIR` | the final DEF and filled GDS against another build's (`scripts/compare_builds.sh`) |
| `make test-compare-builds-fails` | the same comparison against a copy with one cell moved by one site, which must fail |
| `make ci` | what CI runs |

Hand-off views, built from the final database by `make views` into `build/flow/final/` and never committed:

| View | File | Target |
|---|---|---|
| Sealed and filled GDS | `barograph_chip.gds` | `make gds` |
| LEF abstract | `barograph_chip.lef` | `make lef` |
| Liberty, one per corner | `barograph_chip_{slow,typ,fast}.lib` | `make lib` |
| Netlist, without and with supply pins | `barograph_chip.v`, `barograph_chip_pg.v` | `make netlist`, `make netlist-pg` |
| SPEF, one per corner | `barograph_chip_{slow,typ,fast}.spef` | `make spef` |
| SDC, one per mode | `barograph_chip_{func,bist,shift,capture}.sdc` | `make sdc` |

`build/` is a link to a cache folder, made by hand and never committed, so a clean checkout builds from empty.
