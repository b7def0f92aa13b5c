# Barograph-ETG

Barograph-ETG is a four-pin event timing generator for tester channel cards. Each pin plays four sub-channels of timed event records out of its own two 1024x32 SRAMs, merges them into at most one event per cycle, and hands the event code and a 7-bit fine residue to the card's vernier on a 100 MHz grid, 400 Mevents/s for the part. Patterns are loaded over SPI, every part of a card starts six cycles after a shared `START`, and a March C- BIST tests the SRAMs. The chip is built in IHP SG13G2 as one flat level, `barograph`, with its pad ring: 68 pads on a 3300 x 2114 um die, about 33,000 logic cells and eight SRAMs.

![Barograph-ETG after routing: pad ring, two SRAM rows, pin bands and the empty northeast keep-out](runs/barograph_routed.png)

The routed chip of run S2, streamed with its seal ring (runs/closure.rst).

The specification is in `doc/`: the design (Barograph-ETG specification), the ports and registers (Barograph-ETG interface), integration notes for the card with the pad order, the review table and the release note. Run records are in `runs/`.

## Status

The design is signed off: the whole `signoff run` of run S2 gives SIGNOFF PASS for `barograph` (28 checks pass, none fails, none is pending; lock, frozen, rebuilt, levels, faults and record do not apply to this level). Run S2 rebuilt the whole chip from an empty build folder in a fresh clone of main with `make -k -j3 signoff`:

* The make started at commit 71fde93 and was stopped during the ECO stage. The clone was then brought forward to commit f8f6a48, which adds the closing stage after the ECO, and the same `make -k -j3 signoff` ran again in the same folder. No input of a stage up to routing changed between the two commits, so make kept synthesis to routing, and the ECO and every later stage ran at f8f6a48.
* Before the sign-off run began, commits aa67d10 and 18081df emptied `signoff/pending`, since trial T9 and S2's own timing showed that none of its rows would fail. They change no stage input.
* Every own check in that make passed, and each failing case failed as it must, except one record: `area-breakdown` failed because the closing stage's one buffer fitted none of its classes. Commit 3212786 adds that class, and `make area-breakdown test-area-breakdown-fails` then passed on S2's databases.

runs/closure.rst gives the causes and fixes by class, from W1 through S1 to S2, and the trials that led to them. runs/signoff.rst holds the run's lines.

Release 1.1 is declared from this run (doc/release.rst): the hand-off views are built by `make views` from S2's final database.

Main has moved on since release 1.1, towards release 1.2, and its flow is not signed off yet. The clock tree is now built by the flow itself to the plan in the specification (Clocks, Clock tree), 51 spare-cell groups stand in the layout for metal-only fixes, sign-off reads the kit's released cell views, and the own static-drop figure uses the technology LEF's resistances. Trial run R3 (runs/tree_plan.rst) took the new tree through the whole flow: 1,515 tree buffers (23,502 um2) where S2 had 3,014 (116,067 um2), clock power at full load 5.96 mW where S2 had 14.59, and 488 hold cells where S2 had 1,164. R3 also showed what still fails: one setup path at slow by 0.031 ns with the released cell views, 66 register clock pins over sign-off's 150 ps slew limit at typical, and one SPI register 0.543 ns from the mean clock arrival in capture, each fixed in the flow since and not yet run. The figures below are S2's, for release 1.1.

RTL freeze: the RTL is frozen at commit 8b333cf, and has not changed since. Flat timing across a hierarchy does not apply, since the chip is one level.

Figures from run S2 (commits 71fde93 and f8f6a48, above) unless a row names another run. Sign-off's own figures come from its whole run in `make signoff` (`build/flow/signoff_full`, recorded in runs/signoff.csv), the others from the project's own checks in the same `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all pins at one event per cycle | 400 Mevents/s | 400 | S2 bench `workload`, and gatesim on both netlists |
| Start latency, every run that starts a pin | at most 8 cycles | 6 | S2 bench, all runs |
| Start latency spread between runs | 0 cycles | 0 | S2 bench, all runs |
| Logic cells (planned size, the project's own count) | about 31,000 | 34,052 without buffers, 37,198 with | S2 synthesis (`COUNT` lines) |
| Locked `cells` ceiling | 93,000 | 34,038 logic cells, 46,112 placed cells | S2 `size` |
| Die area (locked outline) | at most 6,976,200 um2 | 6,976,200 (3300 x 2114 um) | S2 `goals` |
| Utilization at floorplan, core less keep-out | 52% | 52.1% | S2 `check-floorplan` |
| Setup, slow corner, extracted, 5% OCV | 0 ns | func, bist and capture +0.170 (pin 1's state to a sub-channel gate enable), shift +16.235 | S2 `slack` |
| Setup, typical and fast corners | 0 ns | func +2.502 and +2.990, capture +2.619 and +3.517 | S2 `slack` |
| Hold, every mode, slow / typical / fast | 0 ns | +0.127 / +0.099 / +0.070 | S2 `slack` |
| Event outputs against `FCLK`, func, every corner | 0.55 to 5.2 ns window | output setup +0.917 ns at slow (`P0_FINE[4]`), output hold +0.112 ns at fast (`P1_FINE[0]`) | S2 `slack` (integration notes) |
| Capture-mode scan-out | strobe at the next `CLK` edge | all 38 outputs met at slow, worst +0.917 ns; `ERROR` +1.742, `P0_CODE[0]` +1.033, `P2_CODE[0]` +1.143 | S2 `slack` |
| Port-register skew, slow / typical / fast | 0.5 ns | 0.342 / 0.235 / 0.148 (`core_rst_n` the furthest, in func and bist); capture 0.285 / 0.172 / 0.104 | S2 `clocks` |
| Clock-pin slew at typical | 150 ps | 100.6 ps | S2 `clocks` |
| Slew and capacitance limits | none over | none over at any corner | S2 `electrical` |
| Event output registers against their forwarded-clock gate | 0.5 ns | +0.11 to +0.35 ns at slow, +0.06 to +0.21 at typical, +0.02 to +0.11 at fast | S2 `check-clock-skew` |
| Static IR drop per rail at full load | at most 1.6% | `VDD` 0.38% (4.56 mV), `VSS` 0.31% (3.67 mV) | S2 `ir` |
| Static drop per rail, own grid analysis, at full load and at 1.25 times it | 2% at 1.25 times | `VDD` 1.18% and 1.47%, `VSS` 0.61% and 0.77% | S2 `power-table` |
| Static IR drop with the BIST running | at most 1.6% | 0.134% (1.61 mV) | S2 `check-bist-ir` |
| Total power at full load (typical) | none | 115.5 mW (pads 77.3, SRAMs 12.2, clock 14.4) | S2 `power` |
| Standard-cell power, all pins armed | at most 15% of full load | 6.96% (1.819 of 26.143 mW) | S2 `power-table`, routed SPEF |
| Standard-cell power, one pin running | at most 40% of full load | 30.96% (8.093 mW) | S2 `power-table`, routed SPEF |
| `CLK`-domain flops behind clock gates | at least 92% | 99.46% | S2 `check-gating` |
| No unknown control output after reset | none | 0 on the RTL and the final netlist | S2 `check-xprop` |
| Scan shift through every chain | no error | 4 chains of 1,916 to 1,917 flops, 256 bits each, no error | S2 `scan-shift` |
| SRAM enabled only in cycles that read or write | 0 idle enabled cycles | 0 (8,872 enabled, all accessed, in `workload`) on the RTL and both netlists | S2 `check-sram-enable`, `check-sram-enable-netlists` |
| Memory BIST | passes, and flags a faulty macro | passes on the final netlist; one inverted read bit flags exactly that macro on the RTL and the final netlist | S2 gatesim run `bist`, `bist-fault` (runs/bist.rst) |
| LVS | clean | clean (24 of 24 items) | S2 `lvs` |
| DRC | clean | clean, 0 violations (914 markers where bond pads meet their I/O cells, inside the kit's black boxes, are not counted by the command) | S2 `drc` |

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
| `make check-sram-enable`, `check-sram-enable-netlists`, `sram-monitor-figures` | the bench with a monitor at every SRAM's pins, on the RTL or on both netlists: no macro enabled in a cycle without a read or write, and the workload's enabled and accessed cycles |
| `make bist-fault`, `bist-record` | the BIST run with one SRAM read bit inverted, on the RTL and the final netlist, which must flag exactly that macro, and its record in runs/bist.rst |
| `make area-breakdown` | standard-cell area by class at placement, after the tree and in the final database |
| `make check-spare-cells`, `spare-list`, `spare-image` | spare-cell groups in the final database: a group within 200 um of every standard cell, every function in each group, supplies connected, inputs on tie cells, outputs open, none on a clock net or in a chain; their table for the integration notes and their picture |
| `make clock-groups` | clock arrivals by group, skew and insertion of the CLK registers and the tree's cells by size, on the final database at slow and fast |
| `make test-checks`, `test-*-fails` | each own check on a bad input, which must fail |
| `make signoff` | every stage from a clean checkout, a sign-off run of the checks whose figures runs/signoff.csv records (with `--record`), the whole sign-off run with the release bars, and every own check |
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
