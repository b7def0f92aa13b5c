# Barograph-ETG

Barograph-ETG is a four-pin event timing generator for tester channel cards. Each pin plays four sub-channels of timed event records out of its own two 1024x32 SRAMs, merges them into at most one event per cycle, and hands the event code and a 7-bit fine residue to the card's vernier on a 100 MHz grid, 400 Mevents/s for the part. Patterns are loaded over SPI, every part of a card starts six cycles after a shared `START`, and a March C- BIST tests the SRAMs. The chip is built in IHP SG13G2 as one flat level, `barograph`, with its pad ring: 68 pads on a 3300 x 2114 um die, about 33,000 logic cells and eight SRAMs.

![Barograph-ETG after routing: pad ring, two SRAM rows, pin bands and the empty northeast keep-out](runs/barograph_routed.png)

The final routed chip, streamed with its seal ring (runs/eco.rst, runs/signoff.rst).

The specification is in `doc/`: the design (Barograph-ETG specification), the ports and registers (Barograph-ETG interface), integration notes for the card, and the review table. Run records are in `runs/`.

## Status

The design is not signed off. The whole sign-off run on the sealed and filled GDS of the full-size chip passes 25 checks, among them the bench on the final netlist, equivalence, RTL match, crossings, routing, antennas, power, IR drop and LVS. It fails one capture-mode output path by 0.01 ns, and leaves port skew, a few slew and capacitance limits and one Metal1 density window open. Each miss stands in `signoff/pending` with its figure, and runs/signoff.rst lists them by class.

RTL freeze: the RTL is frozen at commit 8b333cf, and has not changed since. Coverage passes the command's bars in CI. An RTL change from here on names the report, review row or failing test that calls for it.

Flat timing across a hierarchy does not apply: the chip is one level.

The routed figures below come from the whole run W1 (`signoff run signoff/barograph.toml`, all checks) on the final database and filled GDS of commit d422d45's flow, whose clean rebuild (stopped in the ECO stage) gave the same netlist, clock tree and routes. The project's own checks ran on the same database (C1: `make checks test-checks check-bist-ir scan-shift`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all pins at one event per cycle | 400 Mevents/s | 400 | bench `workload` on the RTL, and gatesim on both netlists, W1 |
| Start latency, every run that starts a pin | at most 8 cycles | 6 | bench, all runs, W1 |
| Start latency spread between runs | 0 cycles | 0 | bench, all runs, W1 |
| Logic cells (planned size, the project's own count) | about 31,000 | 34,052 without buffers, 37,198 with | synthesis, runs/synth_size.rst |
| Locked `cells` ceiling | 93,000 | 34,038 logic cells | W1 `size` |
| Utilization at floorplan, core less keep-out | 52% | 52.0% | `make check-floorplan`, runs/place.rst |
| Setup, every mode, slow corner, extracted, 5% OCV | 0 ns | func and bist +0.197, shift +17.03, capture -0.010 (`ERROR` scan-out) | W1 |
| Setup, fast corner | 0 ns | func +3.013, capture +3.547 | W1 |
| Hold, every mode, slow / fast corner | 0 ns | +0.134 / +0.012 | W1 |
| Event outputs against `FCLK`, func, every corner | 0.55 to 5.2 ns window | output setup +0.997 ns at slow, output hold +0.132 ns at fast | W1 |
| Port-register skew, slow / typical / fast | 0.5 ns | 0.748 / 0.488 / 0.316 | W1 `clocks` |
| Clock-pin slew at typical | 150 ps | 119 ps | W1 `clocks` |
| Slew and capacitance limits | none over | 4 pins over slew and 3 over capacitance at slow | W1 `electrical` |
| Event output registers against their forwarded-clock gate | 0.5 ns | 1.90 to 2.41 ns at slow, 0.73 to 0.94 ns at fast | C1 `check-clock-skew` |
| Static IR drop per rail at full load | at most 1.6% | 0.38% (4.57 mV) | W1 `ir` |
| Static IR drop with the BIST running | at most 1.6% | 0.137% | C1 `check-bist-ir` |
| Total power at full load (typical) | none | 115.0 mW (pads 77.3, SRAMs 12.2) | W1 `power` |
| Standard-cell power, all pins armed | at most 15% of full load | 6.43% (1.646 of 25.613 mW) | C1 `check-power`, routed SPEF |
| Standard-cell power, one pin running | at most 40% of full load | 30.48% (7.807 mW) | C1 `check-power`, routed SPEF |
| `CLK`-domain flops behind clock gates | at least 92% | 99.46% | C1 `check-gating` |
| No unknown control output after reset | none | 0 on the RTL and the final netlist | C1 `check-xprop` |
| Scan shift through every chain | no error | 4 chains of 1,916 to 1,917 flops, 256 bits each, no error | C1 `scan-shift` |
| Memory BIST on the final netlist | passes | passes | W1 `gatesim`, run `bist` |
| LVS | clean | clean | W1 `lvs` |
| DRC | clean | M1Fil.h in one 800 um window under 25% Metal1; every other rule clean (W1's GDS, filled before the fill was corrected, also broke GFil.j 94,221 times) | D2: `signoff run --only drc` on the final database refilled by flow/fill.py of commit 3e275e4 |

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
| `make cts`, `route`, `eco`, `gds`, `views` | clock tree, routing, ECO, sealed and filled GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make check-floorplan` | utilization, keep-out, pad sides and order, macro orientation and place, routing layers, scan swap |
| `make checks` | the project's own checks: clock-gated share, four-state reset simulation, power ratios, clock arrivals of the routed tree |
| `make scan-shift`, `check-bist-ir` | scan shift simulation of the final netlist, and static drop with the BIST running |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run and the own checks |
| `make ci` | what CI runs |

`build/` is a link to a cache folder, made by hand and never committed, so a clean checkout builds from empty.
