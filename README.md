# Barograph-ETG

Barograph-ETG is a four-pin event timing generator for tester channel cards. Each pin plays four sub-channels of timed event records out of its own two 1024x32 SRAMs, merges them into at most one event per cycle, and hands the event code and a 7-bit fine residue to the card's vernier on a 100 MHz grid, 400 Mevents/s for the part. Patterns are loaded over SPI, every part of a card starts six cycles after a shared `START`, and a March C- BIST tests the SRAMs. The chip is built in IHP SG13G2 as one flat level, `barograph`, with its pad ring: 68 pads on a 3300 x 2114 um die, about 33,000 logic cells and eight SRAMs.

![Barograph-ETG after routing: pad ring, two SRAM rows, pin bands and the empty northeast keep-out](runs/barograph_routed.png)

The routed chip from the first full pass, streamed with its seal ring (runs/route.rst).

The specification is in `doc/`: the design (Barograph-ETG specification), the ports and registers (Barograph-ETG interface), integration notes for the card, and the review table. Run records are in `runs/`.

## Status

The design is not signed off. The RTL passes its bench, coverage and mutants in CI, and the full-size design has been taken through scan, clock tree, routing and GDS once. The whole sign-off run on that first routed database (all checks but the decks, which ran separately) passed gatesim, equivalence, RTL match, structure, crossings, placement, macros, grid, antenna, power, IR drop, parasitics, corners, constraints, exceptions and LVS. A second run on the final database after the ECO stage passed routing as well and met hold everywhere. Setup on the MOSI input, capture-mode budgets, port-register skew and slew and capacitance limits still fail, and each stands in `signoff/pending` with its figure. DRC has run only on the GDS before fill.

Routed figures come from two sign-off runs without the decks on databases of commit ceca500's flow: the first routed database, and the final database after the ECO stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all pins at one event per cycle | 400 Mevents/s | 400 | bench `workload`, RTL and both netlists (gatesim) |
| Start latency, every run that starts a pin | at most 8 cycles | 6 | bench, all runs |
| Start latency spread between runs | 0 cycles | 0 | bench, all runs |
| Logic cells (planned size, the project's own count) | about 31,000 | 34,052 without buffers, 37,198 with (prefix adders since the first synthesis) | synthesis in CI, runs/synth_size.rst |
| Locked `cells` ceiling (1.5 times 62,000 for synthesis) | 93,000 | 34,038 logic cells | sign-off `size` |
| Utilization at floorplan, core less keep-out | 52% | 52.0% | placement, runs/place.rst |
| Setup at the slow corner, placed, ideal clocks | about -0.5 ns at this stage | WNS 0.000 ns, TNS 0.000 ns | placement in CI of commit ec0cc09, runs/place.rst |
| Setup, routed, slow corner, OCV | 0 ns | -0.889 ns before the ECO stage; after it -1.413 ns in func, on the MOSI input path only (5 endpoints) | final database after the ECO stage |
| Hold, routed, every corner | 0 ns | met in every mode and corner (worst +0.0001 ns, fast) | final database after the ECO stage |
| Static IR drop per rail at full load | at most 1.6% | 0.38% | final database after the ECO stage, `workload` activity |
| Total power at full load (typical) | none | 115.0 mW (first routed database: pads 77.3, SRAMs 12.2) | final database after the ECO stage |
| Standard-cell power, all pins armed | at most 15% of full load | 5.30% (estimate at placement parasitics) | scripts/checks.mk on the clock-tree database |
| Standard-cell power, one pin running | at most 40% of full load | 29.72% (estimate at placement parasitics) | scripts/checks.mk on the clock-tree database |
| `CLK`-domain flops behind clock gates | at least 92% | 99.46% | scripts/gated_flops.tcl on the clock-tree netlist |
| SRAM enabled only when it reads or writes | every cycle | RTL assertion in every bench run | bench |
| Memory BIST on the final netlist | passes | passes on the first routed netlist (gatesim, run `bist`) | first routed database |
| DRC and LVS | clean | LVS clean; DRC clean but for the density rules, which the GDS before fill breaks (83 markers); the filled GDS is not yet checked | first routed GDS, before fill |

The power ratios rest on placement-estimate parasitics and are not yet figures of the routed design. RTL freeze is not declared yet.

Flat timing across a hierarchy does not apply: the chip is one level.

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
| `make checks` | the project's own checks: clock-gated share, four-state reset simulation, power ratios, scan shift |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run and the own checks |
| `make ci` | what CI runs |

`build/` is a link to a cache folder, made by hand and never committed, so a clean checkout builds from empty.
