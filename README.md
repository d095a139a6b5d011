# Monteria-MXU

Monteria-MXU is a bit-serial, weight-streaming INT8 matrix engine for a
data-center inference accelerator, implemented in the ASAP7 kit. A row of
eight identical hardened tiles (`mxu_tile`) computes one pixel each, with
eight columns of 32 inputs. The engine top (`mxu_top`) holds ten
`fakeram_256x128` SRAMs, the weight loader, the activation writer, the
sequencer, the output buffer and an AXI4-Lite register file on its own clock.
Weights are stored as bit-planes of the smallest width that holds each group,
so a group of width w takes w cycles, and results are bit-exact saturating
INT32 sums. The engine comes in two speed grades of one function, one outline
and one pin map: release 1.4 with `clk` at 1.0 GHz, whose tile and engine
hold spare cells for fixes in the metal layers alone, and release 2.1, the
grade at 1.1 GHz.

![Engine after routing](doc/images/engine_routed.png)

Release 1.4's routed engine (`make spare-top`, its `final.png` reduced to
1,000 pixels wide), with the activation and weight SRAM pairs in the west
region, the eight tiles with the clock tree's buffers in the channels between
them, and the output SRAM pair in the east region.

## Targets and results

The targets are the specification's, with the spare-cell plan of its section
13 for release 1.4 and `clk` at 909 ps for release 2.1. Every figure below
comes from the release run of both releases, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `2822b0a` (run 93).

| Target | Specification | Release 1.4 (1.0 GHz) | Release 2.1 (1.1 GHz) |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | Tile +23.6 ps<br>Engine +23.2 ps | Tile +6.8 ps<br>Engine +31.0 ps |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | Tile +10.6 ps<br>Engine +13.1 ps | Tile +11.2 ps<br>Engine +13.8 ps |
| aclk | 500 MHz, asynchronous | Engine met | Engine met, with the bench's `aclk` at 2.0 ns |
| Function | the interface's | 12 bench runs pass at both levels, the region and stream reset tests in two of them | 12 bench runs pass at both levels, the engine's at 0.909 and 2.0 ns |
| Spare cells | about 1% of cells, clusters by plan | Tile 16 clusters, 176 spares and 32 tie cells<br>Engine 24 clusters, 264 spares and 48 tie cells | n/a |
| Register to nearest spare of each type | tile 25 um, engine 50 um | Tile 22.9 um<br>Engine 42.2 um | n/a |
| Spare inputs tied, outputs open | every spare | Tile 336 inputs tied, 176 outputs open, 16 flops in chains<br>Engine 528 inputs tied, 216 outputs open, 48 flops in chains | n/a |
| Drop-in | release 1.1's outline, pins, pin order, feed points | Tile and engine equal | Tile and engine equal |
| Neighbor paths, flat | setup and hold met | Setup >= 219.4 ps at SS, hold >= 35.7 ps at FF | Setup >= 224.4 ps at SS, hold >= 36.5 ps at FF |
| Worst register path, flat | slack >= 0 | +26.6 ps at SS, +13.0 ps hold at FF | +8.7 ps at SS, +12.7 ps hold at FF |
| Plane rate (workload) | >= 0.95 | 4,608 / 4,769 = 0.966 | 4,608 / 4,769 = 0.966 |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | 9 cycles | 9 cycles |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | 24.9 ps SS, 20.1 ps FF, 10.8 ps in a tile, tile pins 3.5 ps apart, engine -9.8 ps from tiles at SS | 18.2 ps SS, 23.4 ps FF, tile pins 1.1 ps apart, engine +2.5 ps from tiles at SS |
| SRAM clock advance | about 40 ps early | 36.6 to 49.7 ps at SS | 31.5 to 53.9 ps at SS |
| Hold buffers | < 8% of tile cell area | Tile 2.28% | Tile 6.00% |
| SLVT share | <= 25% of cells | Tile 0%, engine 0% | Tile 11.7%, engine 1.3%, 10.4% flat |
| Utilization | tile 58%, engine 52% | Tile 56.0%<br>Engine 51.4% over the west and east regions | Tile 58.1%<br>Engine 51.5% over the west and east regions |
| Outline | tile <= 5,470 um2, engine <= 89,300 um2 | Tile 5,464.4 um2<br>Engine 89,237 um2, 648.05 by 137.7 um | Tile 5,464.4 um2<br>Engine 89,237 um2 |
| Channels between tiles | <= 10 um | 8.016 um | 8.016 um |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | Tile within M6<br>Engine signals within M7, supplies to M9 | Tile within M6<br>Engine signals within M7, supplies to M9 |
| Static IR drop | 3% (1% tile, 2% engine) | Tile 0.28%<br>Engine 1.30% | Tile 0.35%<br>Engine 1.78% |
| Scan | clk chains within 10% | Tile 8 chains of 466 and 467<br>Engine 10 chains, clk chains 4.2% apart, aclk chain 150 | Tile 8 chains of 464 and 465<br>Engine 10 chains, clk chains 4.7% apart, aclk chain 146 |
| Power on the workload | | Tile 5.36 mW<br>Engine 128.6 mW | Tile 6.04 mW<br>Engine 137.7 mW |
| Cells | tile ceiling 40,000, engine 28,000 | Tile 13,583 synthesized<br>Engine 10,845 synthesized | Tile 13,522 synthesized<br>Engine 10,837 synthesized |
| Coverage | 90% of lines and branches | Tile 100% and 100%<br>Engine 100% and 99.7% | Tile 100% and 100%<br>Engine 100% and 99.7% |
| Mutants | 26 of 30, and 14 of 20 in control | Tile 30 of 30, 17 of 20 with the release bars<br>Engine 29 of 30, 20 of 20 | Tile 30 of 30, 17 of 20 with the release bars<br>Engine 29 of 30, 20 of 20 |

The release bars count the engine testbench alone, which tile mutants 93, 102
and 106 survive. Timing through `fakeram_256x128` rests on its typical-only
view with a 10% derate, so its slack is an estimate.

## Status

Release 1.4 (1.0 GHz) and release 2.1 (1.1 GHz) are the current products,
commit `2822b0a` (run 93). They are releases 1.2 and 2.0 laid out again from
sources with two faults fixed (Monteria-MXU Design Review, section 8): an
output region returned twice after an `aresetn` abort of a set whose final
K-block has one plane, and stream handshakes that followed the raw `rst_n`
between `clk` edges. Their tiles have the RTL and the figures of releases 1.2
and 2.0, and their engines keep release 1.1's outline, pins, pin order and
feed points. At the ports only the stream handshakes' timing in an `rst_n`
reset changes (Monteria-MXU Integration Notes, section 10). In their release
run, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that
commit, all four levels gave SIGNOFF PASS with the release bars and the
recorded figures, and every own check of both products passed. The documents
were corrected after that commit, and `make checks` gained a check of the
crossing paths (Monteria-MXU Release Notes, section 2.6). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `c17dd9f`, with that check,
gave the same verdicts and layouts (run 99).

Release 1.3, LOAD.FULL_WIDTH made in the metal layers of release 1.2's
engine, was signed off in the working build (runs 79 to 83) but not
released, and the current engines do not contain it. Its patches, ECO script
and make rules (`eco/full_width.patch`, `eco/full_width_tb.patch`,
`eco/full_width.tcl`, `eco/width.mk`, `eco/width_picture.tcl`) and its
sign-off configuration stay in the tree outside the build and CI, and run at
commit `01c8f4d` on release 1.2's sources. The `irq` ECO of release 1.1
(`eco/irq_register.tcl`, `make eco`) is no longer in `make signoff` either. It
runs as released at commit `424b8af`, and as last signed off at `01c8f4d`.

Release 1.2 (commit `feb2034`, run 69) and release 2.0 (commit `ca6f62e`, run
49) are superseded by releases 1.4 and 2.1, release 1.1 (commit `424b8af`, run
27) by release 1.2, and release 1.0 (commit `6dc9063`, run 23) by release 1.1.
Each rebuilds from its own commit. Monteria-MXU Release Notes give each
release's history.

## Open items

Nothing stands in `signoff/pending`. The open items are listed below.
Monteria-MXU Release Notes, sections 10 and 11, give each in full.

| Area | Open item |
|---|---|
| Spare cells | A spare costs a fix its wire, about 100 ps at SS for an RVT x1 gate 18 um away, so a fix inside a tile column (38 to 83 ps of slack) can use only a spare within a few um. |
| Spare cells | The engine's registers lie up to 42.2 um from the nearest spare of a type (run 93), against the plan's 50 um limit. |
| Spare cells | The spare engine's activation hop into tile 0 keeps 219.4 ps of flat setup (run 93), against 259.5 ps in release 1.1. |
| Grade | The first layouts (runs 31 and 32) were made before the closure plan was written and reviewed. Runs 36 and 38 mended the engine's pins. |
| Grade | The tile fills 58.1% of its core against the plan's 58%, and its accumulator loop keeps +13.5 ps and its scan enables +6.8 ps at SS (run 35). |
| Grade | The engine's SRAM clock pins are 31.5 to 53.9 ps early at SS (run 93), against about 40 ps planned. Sign-off met hold at FF on every SRAM input. |
| Grade | The tile leaks 44.8 uW at TT against 10.4 uW at 1.0 GHz, from its 2,237 SLVT cells (run 35). |
| Verification | Engine mutant 1 (`act_has_block` kept after a job) survives, because no activation bank is full between one job's last read and the next start. |
| Verification | Tile mutants 93, 102 and 106 are caught only by the tile testbench, which sign-off counts without `--release`. |
| Verification | The output stage's latencies (Monteria-MXU Specification, section 4.2) come from the RTL's port timing and were not derived independently, and jobs whose sets are shorter than `16*C` cycles have no stated count. The latency table of Monteria-MXU Interface, section 3.4, was measured in RTL simulation (`scripts/latency_probe.sh`, run 95), and no bench run checks it. |
| Verification | The `irq` checks hold some rises only to stay at 1 and take the reset edge from the interface, and three of them no RTL change can fail. |
| Verification | The stream reset test checks that the handshakes hold between `clk` edges in its twelve trials only, and does not check the content of beats and words that move at the two edges before the ports close. The region test takes the plane's cycle from the specification and checks its words against the bench's own sums, which were compared with the reference model once, outside sign-off. |
| Verification | The latency table counts edges at the registers. At the ports, the clocks' insertion delays let a request be taken one `clk` edge earlier and a done event be seen one `aclk` edge later (Monteria-MXU Interface, section 3.4). This is derived from the offsets that the crossing check reports (run 97), and no simulation with the layout's delays shows it. |
| Verification | The engines' netlists were simulated at gate level only by the sign-off command's own `gatesim` check. |
| Layout | The engine's clock insertion is about 356 ps at SS, set by the H-tree's 400 um trunks from the middle pin. |
| Layout | The ECO stage counts a hold end as failing below 3 ps, because its extraction read FF hold up to 2.5 ps more optimistic than sign-off's (run 17). Its slew, capacitance and fanout repair in the mode scenes has not yet met a layout that needed it. |

## Building

The flow is the project's own Tcl, one script per stage with a database saved
after each, driven by make, and a stage is redone when the content of its
inputs changes. Every level ends in a scripted ECO stage, which times the
routed database in both modes at SS and FF on extracted wires and repairs
what fails. The current engines are synthesized from a copy of `rtl/` and
`tb/` with the patches of `eco/` applied (`irq_register.patch`,
`irq_register_tb.patch` and `stream_reset_tb.patch`), which `make eco-src`
writes to `build/mxu_top_eco/src/`.

| Command | What it does |
|---|---|
| `make spare-TARGET` | Release 1.4: any tile or engine target in the spare-cell levels' folders `build/mxu_tile_spare/` and `build/mxu_top_spare/` (`spare-tile`, `spare-top`, `spare-views`, `spare-views-compare`, `spare-checks`, `spare-signoff`), and `make spare-tile-spare-picture` and `make spare-top-spare-picture` for pictures with the spare clusters marked |
| `make grade-TARGET` | Release 2.1: the same targets for the 1.1 GHz grade, in `build/mxu_tile_1100/` and `build/mxu_top_1100/` (`grade-tile`, `grade-top`, `grade-views`, `grade-views-compare`, `grade-checks`, `grade-signoff`) |
| `make tile`, `make top` | Release 1.0's tile and engine, built from the current sources, whose pins the current engines take and whose views the drop-in check compares with; `make top-views` and `make top-views-compare` for their views |
| `make views` | Hand-off views of a level pair (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC for each mode and corner), with the spare-cell maps for release 1.4 (`make spare-views`, `make grade-views`) |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure (`make spare-checks`, `make grade-checks`), the crossing paths against half a `clk` period, the drop-in comparison and, for release 1.4, the spare-cell check included |
| `make signoff` | Release 1.0's tile and engine from RTL to GDS, then the two current products side by side, each with its log in its checks folder: `signoff run` on both levels with the product's checks. The parts build one at a time and run one sign-off at a time. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make scan-hops` | Buffers, hold buffers, latches and lengths of the engine's scan hops |
| `make ci` | The test command that CI runs (see below) |
| `scripts/run_bench.sh` | The engine testbench's twelve runs in Verilator, on the patched copy of `build/mxu_top_eco/src/` |
| `scripts/latency_probe.sh` | Counts by value the latencies of Monteria-MXU Interface, section 3.4, over the twelve runs at 1.0 GHz and 1.1 GHz, with a probe in a copy of the testbench |
| `python3 model/mxu_model.py tests/cases/NAME` | Replays a test case through the reference model |

`build/` may be a link to a folder elsewhere. A fresh checkout creates it.

## Test command

The test command is `make ci`, which CI runs through `.ci/run`.

```
make ci
```

It starts the sign-off command's lock, design, bench, mutant and coverage
checks of release 1.4's tile and engine (`signoff/mxu_tile_spare.toml` and
`signoff/mxu_top_spare.toml`, on the patched sources) in the background.
Meanwhile it runs the reference model's tests and then the steps below for
the grade's levels and then for the spare-cell levels, stopping at the first
failure:

- the tile's flow through global placement and scan stitching, and the
  engine's to the same point on the tile's views (CI does not route the
  engine, so it runs no ECO)
- a check of each stitched level in both modes for unconstrained endpoints,
  constraints that match nothing, illegal or overlapping macros and
  unconnected supply pins
- an equivalence proof of the stitched tile netlist against the RTL with
  scan held off, and the sign-off command's early run on each stitched DEF
- `scripts/check_floorplan.tcl`, which holds both levels to the utilization,
  pin-side, chain-track, macro-orientation, channel, routing-layer, keep-out
  and scan-chain targets

CI passed on `2822b0a` in a fresh clone with an empty HOME in 780 s (run 94),
and Monteria-MXU Release Notes give the earlier CI runs.

## Tools

Synthesis, place and route, simulation and equivalence checking use the
programs named in `tools/README.rst`, with their versions and the step each
one runs. The sign-off command `signoff` judges every level, and only its
SIGNOFF PASS counts. Verilator, OpenROAD and KLayout do the rest.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, the
  grade's closure plan (section 12), the spare-cell plan (section 13) and
  release 1.3's metal-only change (section 14).
- `doc/interface.rst`: ports, registers and behaviour, to verify from.
- `doc/integration.rst`: hand-off views and integration notes, with the
  grade's differences at the chip (section 7), those of releases 1.2 and 1.3
  (sections 8 and 9) and those of releases 1.4 and 2.1 (section 10).
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/release_notes.rst`: each release's history, contents, targets and
  results, views, limitations and open items.
- `runs/runs.rst`: every run with its figures, and a record of each run that
  decided something (`runs/eco_irq.rst` for release 1.1, `runs/grade_1100.rst`
  for the grade, `runs/spare_cells.rst` for release 1.2, `runs/width_eco.rst`
  for release 1.3, `runs/reset_fixes.rst` for releases 1.4 and 2.1, and
  `runs/latency_table.rst` for the latency table and the crossing paths).
- `model/mxu_model.py`: the bit-exact reference model, a hand-off item.
