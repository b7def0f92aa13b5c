# Barograph-ETG

Barograph-ETG is a four-pin event timing generator for tester channel cards. Each pin plays four sub-channels of timed event records out of its own two 1024x32 SRAMs, merges them into at most one event per cycle, and hands the event code and a 7-bit fine residue to the card's vernier on a 100 MHz grid, 400 Mevents/s for the part. Patterns are loaded over SPI, every part of a card starts six cycles after a shared `START`, and a March C- BIST tests the SRAMs. The chip is built in IHP SG13G2 as one flat level, `barograph`, with its pad ring: 68 pads on a 3300 x 2114 um die, about 33,000 logic cells and eight SRAMs.

![Barograph-ETG after routing: pad ring, two SRAM rows, pin bands and the empty northeast keep-out](runs/barograph_routed.png)

The routed chip of release 1.3 (the final database of run S7, which equals run S8's), without the supply straps and top metals; its spare cells are in the integration notes (Spare cells) and in runs/spare_groups.png.

The specification is in `doc/`: the design (Barograph-ETG specification), the ports and registers (Barograph-ETG interface), integration notes for the card with the pad order and the spare-cell groups, the review table and the release note. Run records are in `runs/`.

## Status

Release 1.3 is signed off. It is commit 4e506b4: release 1.2.1 with bit 17 of `ERROR_ENABLE` (BIST fail), which puts a memory fault on `ERROR` (Barograph-ETG interface, Registers), made in metal on 17 spare cells. Run S8 built it by one `make -k -j3 signoff` from an empty build folder: the make built release 1.2.1 again at its commit, checked its final database and DEF against `flow/base.txt`, made the change (`flow/change.tcl`), and signed off with `--record` and `--release`: SIGNOFF PASS for `barograph` with 31 checks, `frozen` among them with 0 cells added, removed, resized or moved and the base layers, pins, pin order and outline kept, and every own check passing (runs, Whole sign-off run, Run S8). Only Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 differ from release 1.2.1's GDS (`make layer-diff`). Firmware that wants the fault on `ERROR` writes `ERROR_ENABLE` with bit 17 set (0x0003FFFF keeps every flag enabled). Its figures against release 1.2.1 are in the release note (Release 1.3).

Release 1.2.1 is signed off. It is commit 2965c90, release 1.2's design and RTL with a flow that rebuilds bit for bit, and run R8 built it by `make -k -j3 signoff` from an empty build folder (one make that stopped at the seal ring, when another KLayout run removed the kit's temporary file, and went on in the same folder): SIGNOFF PASS for `barograph` with the release bars and 29 checks, and every own check passing (runs, Whole sign-off run, Run R8). Run R9 built it again by one uninterrupted make in another clone with the same verdict and figures. Six builds of 2965c90 in six folders on two machines gave one final database and DEF, whose checksums are in `flow/base.txt` (runs R7, S6, R8 and R9, and the base builds of runs S7 and S8); R7 and S6, and R8 and R9, also gave one GDS by an XOR on every layer (`scripts/compare_builds.sh`). The flow had ordered the clock tree stage's gates by their memory addresses, which is what parted two builds of release 1.2 (runs, A layout that rebuilds). Release 1.2.1 replaces release 1.2 (run S3, commit c85c760) as the layout whose base layers a metal-only fix keeps.

The clock tree of releases 1.2 and 1.2.1 meets its targets except the mean insertion at slow (3.245 ns by the own clock-arrival script and 3.041 ns by sign-off's arrivals in runs R8 and S8, against 3.0 ns), which stands in `signoff/pending` with its cause (runs, Clock tree to a plan, Mean insertion). In releases 1.2.1 and 1.3 the `CLK` register skew at slow is 0.613 ns by the own script against 0.6 (0.580 ns by sign-off's arrivals, S3 0.588 and 0.554), which stands in `signoff/pending` too. A fourth tree design (run S4, commit c15bb1b) met it and missed the `CLK` register skew, so main keeps S3's tree.

RTL freeze: the RTL was frozen at commit 8b333cf, and that RTL is release 1.2.1's. The freeze was lifted for the BIST fail enable of release 1.3 alone (commit dc846fc) and holds again after it. Flat timing across a hierarchy does not apply, since the chip is one level.

Figures from run S3 (release 1.2) unless a row names another run; release 1.2.1's figures against them, and release 1.3's against 1.2.1's, are in the release note (Releases 1.3 and 1.2.1). Sign-off's own figures come from its whole run in `make signoff` (`build/flow/signoff_full`) and its record run (`build/flow/signoff_full_record`, recorded in runs/signoff.csv), the others from the project's own checks in the same `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all pins at one event per cycle | 400 Mevents/s | 400 | S3 bench `workload`, and gatesim on both netlists |
| Start latency, every run that starts a pin | at most 8 cycles | 6 | S3 bench, all runs |
| Start latency spread between runs | 0 cycles | 0 | S3 bench, all runs |
| Logic cells (planned size, the project's own count) | about 31,000 | 34,052 without buffers, 37,198 with | S3 synthesis (`COUNT` lines) |
| Locked `cells` ceiling | 93,000 | 34,038 logic cells, 44,616 placed cells | S3 `size`, `placement` |
| Die area (locked outline) | at most 6,976,200 um2 | 6,976,200 (3300 x 2114 um) | S3 `goals` |
| Utilization at floorplan, core less keep-out | 52% | 52.4% | S3 `check-floorplan` |
| Setup, slow corner, extracted, 5% OCV | 0 ns | func, bist and capture +0.359, shift +16.562 | S3 `slack` |
| Setup, typical and fast corners | 0 ns | func +2.517 and +2.981, capture +2.620 and +3.525 | S3 `slack` |
| Hold, every mode, slow / typical / fast | 0 ns | +0.145 / +0.082 / +0.035 | S3 `slack` |
| Event outputs against `FCLK`, func, every corner | 0.55 to 5.2 ns window | output setup +1.030 ns at slow (`P3_FINE[0]`), output hold +0.105 ns at fast (`P0_FINE[3]`) | S3 `slack` (integration notes) |
| Capture-mode scan-out | strobe at the next `CLK` edge | all 38 outputs met at slow, worst +0.967 ns (`P2_CODE[0]`); `ERROR` +2.142, `P0_CODE[0]` +1.039 | S3 `slack` |
| Port-register skew, slow / typical / fast | 0.5 ns | 0.197 / 0.122 / 0.076 in func and bist; capture 0.452 / 0.282 / 0.162 (`u_spi_slave.shift[0]`) | S3 `clocks` |
| Clock-pin slew at typical | 150 ps | 117.6 ps, no pin over | S3 `clocks` |
| Slew and capacitance limits | none over | none over at any corner | S3 `electrical` |
| Event output registers against their forwarded-clock gate | 0.5 ns | -0.110 to +0.168 ns at slow, -0.048 to +0.096 at typical, -0.034 to +0.047 at fast | S3 `check-clock-skew` |
| Clock tree buffers and their area | at most 1,600 and 40,000 um2 | 1,566 and 24,384 um2 | S3 `clock-groups`, `area-breakdown` |
| Clock group power at full load | at most 9.5 mW | 6.132 mW (S2 14.585) | S3 `power-table` |
| `CLK` register skew at slow | at most 0.6 ns | 0.588 ns own, 0.554 ns sign-off | S3 `clock-groups`, sign-off arrivals |
| Mean clock insertion at slow | at most 3.0 ns | 3.253 ns own, 3.049 ns sign-off, missed and pending (S4's tree: 2.795 ns own, with 0.826 ns of skew) | S3 and S4 `clock-groups`, sign-off arrivals |
| Hold and balancing delay cells | fewer than S2's 1,164 and 237 | 441 and 215 | S3 `area-breakdown` |
| Spare cells | a group within 200 um of every cell, under 1.5% of the area | 51 groups, 612 cells, 8,143 um2 (0.98%), farthest cell 185.1 um | S3 `check-spare-cells` |
| Static IR drop per rail at full load | at most 1.6% | `VDD` 0.26% (3.12 mV), `VSS` 0.24% (2.84 mV) | S3 `ir` |
| Static drop per rail, own grid analysis, at full load and at 1.25 times it | 2% at 1.25 times | `VDD` 0.26% and 0.32%, `VSS` 0.24% and 0.29% | S3 `power-table` |
| Static IR drop with the BIST running | at most 1.6% | 0.083% (1.00 mV) | S3 `check-bist-ir` |
| Total power at full load (typical) | none | 107.1 mW (pads 77.2, SRAMs 12.2, clock 6.13) | S3 `power` |
| Standard-cell power, all pins armed | at most 15% of full load | 8.27% (1.443 of 17.449 mW) | S3 `power-table`, routed SPEF |
| Standard-cell power, one pin running | at most 40% of full load | 32.28% (5.632 mW) | S3 `power-table`, routed SPEF |
| `CLK`-domain flops behind clock gates | at least 92% | 99.46% | S3 `check-gating` |
| No unknown control output after reset | none | 0 on the RTL and the final netlist | S3 `check-xprop` |
| Scan shift through every chain | no error | 4 chains of 1,916 to 1,917 flops, 256 bits each, no error | S3 `scan-shift` |
| SRAM enabled only in cycles that read or write | 0 idle enabled cycles | 0 on the RTL and both netlists, every bench run | S3 `check-sram-enable`, `check-sram-enable-netlists` |
| Memory BIST | passes, and flags a faulty macro | passes on the final netlist; one inverted read bit flags exactly that macro on the RTL and the final netlist | S3 `bist-fault` |
| LVS | clean | clean (24 of 24 items; 169,749 instances, 44,690 nets and 52 ports compared) | S3 `lvs` |
| DRC | clean | clean, 0 violations (914 markers where bond pads meet their I/O cells, inside the kit's black boxes, are not counted by the command) | S3 `drc` |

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
| `make check-sram-enable`, `check-sram-enable-netlists`, `sram-monitor-figures` | the bench with monitors at every SRAM's pins, on the RTL or on both netlists: no macro enabled in a cycle without a read or write, no macro input changed between rising edges of its clock, every macro enable low in the cycle before, of and after a change of `A_BIST_EN`, and the workload's enabled and accessed cycles. `MONITOR_TESTS="sram_write_reset bist"` runs only those `+test=` names |
| `make bist-fault`, `bist-record` | the BIST run with one SRAM read bit inverted, on the RTL and the final netlist, which must flag exactly that macro, and its record in runs/bist.rst |
| `make area-breakdown` | standard-cell area by class at placement, after the tree and in the final database |
| `make check-spare-cells`, `spare-list`, `spare-image` | spare-cell groups in the final database: a group within 200 um of every standard cell, every function in each group, supplies connected; unused cells with inputs on tie cells, outputs open, none on a clock net or in a chain; cells in use with every input on a functional net and a loaded output; their table for the integration notes and their picture |
| `make clock-groups` | clock arrivals by group, skew and insertion of the CLK registers and the tree's cells by size, on the final database at slow and fast |
| `make test-checks`, `test-*-fails` | each own check on a bad input, which must fail |
| `make signoff` | every stage from a clean checkout, a sign-off run of the checks whose figures runs/signoff.csv records (with `--record`), the whole sign-off run with the release bars, and every own check. With `flow/base.txt` present it builds the release as a metal-only change: the base release at its commit in `build/base`, its checksums, then the change stage |
| `make base`, `change` | the base release alone (final database and GDS), and the change stage on it (`flow/change.tcl`) |
| `make layer-diff` | the GDS layers on which the change differs from its base, by shapes; fails on any layer but metal and via |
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
