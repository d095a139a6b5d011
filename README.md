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
and one pin map, with `clk` at 1.0 GHz (releases 1.1 to 1.3) or at 1.1 GHz
(the grade of release 2.0). Release 1.2 builds the 1.0 GHz engine again with
spare cells in the tile and the engine, so that a fix after tape-out can be
made in the metal layers alone, as a drop-in for release 1.1. Release 1.3 is
the first such fix: it adds LOAD.FULL_WIDTH, which stores a load at width 8,
in the metal layers of release 1.2's engine.

![Engine after routing](doc/images/engine_routed.png)

The routed engine of run 21, with the activation and weight SRAM pairs in the
west region, the eight tiles with the clock tree's buffers in the channels
between them, and the output SRAM pair in the east region.

## Targets and results

The targets are the specification's, with release 1.1's limits, the
spare-cell plan of its section 13 and `clk` at 909 ps for the grade. Measured
figures name their run. Release 1.3's tile is release 1.2's, whose figures its
column repeats, and its engine is release 1.2's after the metal-only change of
specification section 14. The release runs from a clean checkout (run 49 for
the grade, run 69 for release 1.2) gave every figure of those releases again.
Release 1.3's release run has not been made yet.

| Target | Specification | Release 1.3 | Release 2.0 (1.1 GHz) |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz, at 1.1 GHz for the grade | Tile +23.6 ps (run 62)<br>Engine +23.0 ps (run 79) | Tile +6.8 ps (run 35)<br>Engine +23.3 ps (run 43) |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | Tile +10.6 ps (run 62)<br>Engine +13.4 ps (run 79) | Tile +11.2 ps (run 35)<br>Engine +9.2 ps (run 43) |
| aclk | 500 MHz, asynchronous | Engine met (run 79) | Engine met, with the bench's `aclk` at 2.0 ns (run 43) |
| Function | release 1.1's, and LOAD.FULL_WIDTH in release 1.3 | Tile same RTL, 12 bench runs pass (run 62)<br>Engine same RTL with the `irq` and LOAD.FULL_WIDTH patches, 12 bench runs pass, the full-width test in two of them (run 79) | Tile same RTL, 12 bench runs pass (run 35)<br>Engine same RTL, 12 bench runs pass at 0.909 and 2.0 ns (run 43) |
| Spare cells | about 1% of cells, clusters by plan | Tile 16 clusters, 176 spares and 32 tie cells (run 61)<br>Engine 24 clusters, 264 spares and 48 tie cells, 10 spares used by the change (run 80) | n/a |
| Register to nearest spare of each type | tile 25 um, engine 50 um | Tile 22.9 um (run 61)<br>Engine 46.6 um over the free spares (run 80) | n/a |
| Spare inputs tied, outputs open | every spare | Tile 336 inputs tied, 176 outputs open, 16 flops in chains (run 61)<br>Engine 503 free inputs tied, 208 free outputs open, 46 free and 2 used flops in chains (run 80) | n/a |
| Metal-only change | no cell added, removed, moved or resized, base layers and M5 to M9 held | Engine 0, 0, 0, 0, 26 nets rerouted on M1 to M4 (run 79) | n/a |
| Drop-in | release 1.1's outline, pins, pin order, feed points | Tile equal (run 61)<br>Engine equal, and equal to release 1.2's (run 80) | Tile equal (run 39)<br>Engine equal (run 39) |
| Neighbor paths, flat | setup and hold met | Engine setup >= 203.6 ps at SS, hold >= 39.6 ps at FF (run 80) | Engine setup >= 251.2 ps at SS, hold >= 35.0 ps at FF (run 39) |
| Worst register path, flat | slack >= 0 | Engine +26.6 ps at SS, +13.0 ps hold at FF (run 80) | Engine +8.7 ps at SS, +12.7 ps hold at FF (run 39) |
| Plane rate (workload) | >= 0.95 | Engine 4,608 / 4,769 = 0.966 (run 79 goal) | Engine 4,608 / 4,769 = 0.966 (run 43 goal) |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | Engine 9 cycles (run 80) | Engine 9 cycles (run 39) |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | Tile 10.8 ps in a tile<br>Engine 25.2 ps SS, 22.3 ps FF, tile pins 1.5 ps apart, engine -7.7 ps from tiles at SS (run 80) | Tile 11.9 ps in a tile<br>Engine 16.3 ps SS, 15.3 ps FF, tile pins 2.3 ps apart, engine -2.0 ps from tiles at SS (run 39) |
| SRAM clock advance | about 40 ps early | Engine 35.1 to 51.3 ps at SS (run 80) | Engine 18.2 to 44.7 ps at SS (run 39) |
| Hold buffers | < 8% of tile cell area | Tile 2.28% (run 61) | Tile 6.00% (run 39) |
| SLVT share | <= 25% of cells | Tile 0% (run 61)<br>Engine 0% (run 80) | Tile 11.7% (run 39)<br>Engine 1.7%, 10.5% flat (run 39) |
| Utilization | tile 58%, engine 52% | Tile 56.0% (run 61)<br>Engine 51.5% over the west and east regions (run 80) | Tile 58.1% (run 35)<br>Engine 51.3% over the west and east regions (run 39) |
| Outline | tile <= 5,470 um2, engine <= 89,300 um2 | Tile 5,464.4 um2 (run 62)<br>Engine 89,237 um2, 648.05 by 137.7 um (run 79) | Tile 5,464.4 um2 (run 35)<br>Engine 89,237 um2, 648.05 by 137.7 um (run 43) |
| Channels between tiles | <= 10 um | Engine 8.016 um (run 80) | Engine 8.016 um (run 39) |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | Tile within M6 (run 62)<br>Engine signals within M7, supplies to M9, the change on M1 to M4 (run 79) | Tile within M6 (run 35)<br>Engine signals within M7, supplies to M9 (run 39) |
| Static IR drop | 3% (1% tile, 2% engine) | Tile 0.28% (run 62)<br>Engine 1.22% (run 79) | Tile 0.35% (run 35)<br>Engine 1.52% (run 43) |
| Scan | clk chains within 10% | Tile 8 chains of 466 and 467<br>Engine 10 chains, clk chains 4.2% apart, aclk chain 150 (run 80) | Tile 8 chains of 464 and 465<br>Engine 10 chains, clk chains 4.7% apart, aclk chain 146 (run 39) |
| Power on the workload | | Tile 5.37 mW (run 62)<br>Engine 128.8 mW (run 79) | Tile 6.04 mW (run 35)<br>Engine 137.6 mW (run 43) |
| Cells | tile ceiling 40,000, engine 28,000 | Tile 13,583 synthesized, 18,806 routed<br>Engine 10,854 synthesized, 22,395 routed (run 79) | Tile 13,522 synthesized, 19,114 placed (run 35)<br>Engine 10,833 synthesized, 21,435 placed (run 43) |
| Coverage | 90% of lines and branches | Tile 100% and 100% (run 62)<br>Engine 100% and 99.7% (run 79) | Tile 100% and 100% (run 35)<br>Engine 100% and 99.7% (run 43) |
| Mutants | 26 of 30, and 14 of 20 in control | Tile 30 of 30, 20 of 20 (run 62), and 30 of 30, 17 of 20 with the release bars (run 65)<br>Engine 29 of 30, 20 of 20 (run 79) | Tile 30 of 30, 17 of 20 with the release bars (run 47)<br>Engine 29 of 30, 20 of 20 (run 43) |

The release bars count the engine testbench alone, which tile mutants 93, 102
and 106 survive. With the tile testbench as well, the grade's tile catches 20
of 20 in control (run 35). Timing through `fakeram_256x128` rests on its
typical-only view with a 10% derate, so its slack is an estimate.

## Status

Release 1.3 adds LOAD.FULL_WIDTH to release 1.2's engine as its first
metal-only change (Monteria-MXU Specification, section 14), built from ten spare
cells on M1 to M4 with every cell, the base layers, M5 to M9, the grid and the
clock tree held. Its level `mxu_top_width_eco` gave SIGNOFF PASS with the
release bars in the working build (run 81), with 0 cells added, removed, moved
or resized, and `make width-signoff SIGNOFF_FLAGS=--release` passed the level
and every own check of its part (run 83). Its release run, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of a release commit, is
still to be made, so release 1.2 remains the released 1.0 GHz product until
then.

Release 1.2 (commit `feb2034`, run 69) is the released 1.0 GHz product, release
1.1 with 16 spare clusters in the tile and 24 in the engine (Monteria-MXU
Specification, section 13). Its release run from a clean checkout rebuilt
every level byte for byte, gave SIGNOFF PASS with the release bars at all six
levels and passed every own check.

Release 2.0 (commit `ca6f62e`, run 49) is the 1.1 GHz grade, built from
release 1.1's sources with the settings of `flow/grade_1100/` in release
1.1's outline, pins, pin order and feed points (Monteria-MXU Specification,
section 12).

Release 1.1 (commit `424b8af`, run 27), which drives `irq` from a flip-flop
added by an ECO on release 1.0's routed engine, is superseded by release 1.2.
Release 1.0 (commit `6dc9063`, run 23) is superseded by release 1.1.
Monteria-MXU Release Notes give each release's history, and section 5.5 says
how to rebuild releases 1.0 and 1.1.

## Open items

Nothing stands in `signoff/pending`. The open items are listed below.
Monteria-MXU Release Notes, sections 9 and 10, give each in full.

| Area | Open item |
|---|---|
| Spare cells | A spare costs a fix its wire, about 100 ps at SS for an RVT x1 gate 18 um away, so a fix inside a tile column (38 to 83 ps of slack) can use only a spare within a few um. |
| Release 1.3 | The release run from a clean checkout has not been made, and `make signoff` with the release 1.3 part has not run as a whole. |
| Release 1.3 | The full-width test runs inside two of the twelve bench runs, and leaves out full-width loads with stream gaps or fewer than 32 groups, `rst_n` in mid-load, test mode and bank 1 in its reset trials. |
| Release 1.3 | The ECO holds its nets to M2 to M4 with the layout tool's own layer-range command (`tools/tools.mk`), which OpenROAD lacks. |
| Release 1.3 | One gate of the change sits 73 um from its register, which keeps 192.2 ps of setup at SS (run 77), and four spare input faults are redundant. |
| Spare cells | The engine's registers lie up to 41.8 um from the nearest spare of a type (run 61), and 46.6 um from a free one after release 1.3 (run 80), against the plan's 50 um limit. |
| Spare cells | The spare engine's activation hop into tile 0 keeps 203.6 ps of flat setup, against 259.5 ps in release 1.1. |
| Grade | The first layouts (runs 31 and 32) were made before the closure plan was written and reviewed. Runs 36 and 38 mended the engine's pins. |
| Grade | The tile fills 58.1% of its core against the plan's 58%, and its accumulator loop keeps +13.5 ps and its scan enables +6.8 ps at SS (run 35). |
| Grade | The engine's SRAM clock pins are 18.2 to 44.7 ps early at SS (run 39), against about 40 ps planned. Sign-off met hold at FF on every SRAM input. |
| Grade | The tile leaks 44.8 uW at TT against 10.4 uW at 1.0 GHz, from its 2,237 SLVT cells (run 35). |
| Verification | Engine mutant 1 (`act_has_block` kept after a job) survives, because no activation bank is full between one job's last read and the next start. |
| Verification | Tile mutants 93, 102 and 106 are caught only by the tile testbench, which sign-off counts without `--release`. |
| Verification | The output stage's latencies (Monteria-MXU Specification, section 4.2) come from the RTL's port timing and were not derived independently, and jobs whose sets are shorter than `16*C` cycles have no stated count. |
| Verification | The `irq` checks hold some rises only to stay at 1 and take the reset edge from the interface, and three of them no RTL change can fail. |
| Verification | The changed engine's and the grade engine's netlists were simulated at gate level only by the sign-off command's own `gatesim` check. |
| Layout | The engine's clock insertion is about 345 ps at SS (run 19) and 357 ps in the grade (run 38), set by the H-tree's 400 um trunks from the middle pin. |
| Layout | The ECO stage counts a hold end as failing below 3 ps, because its extraction read FF hold up to 2.5 ps more optimistic than sign-off's (run 17). Its slew, capacitance and fanout repair in the mode scenes has not yet met a layout that needed it. |
| Layout | The `irq` ECO's repair found nothing to repair. It acted only on a scratch copy with its hold guard raised to 25 ps (run 25). |

## Building

The flow is the project's own Tcl, one script per stage with a database saved
after each, driven by make, and a stage is redone when the content of its
inputs changes. Every level ends in a scripted ECO stage, which times the
routed database in both modes at SS and FF on extracted wires and repairs
what fails.

| Command | What it does |
|---|---|
| `make tile`, `make tile-place` | Tile from RTL to GDS, LEF and SS, TT and FF Liberty in `build/mxu_tile/`, or through placement only |
| `make top` | Release 1.0's engine from RTL to GDS, with the tile's views, in `build/mxu_top/`, which is the ECO's start |
| `make eco` | The `irq` ECO, which patches a copy of the sources, synthesizes it and changes release 1.0's routed engine, in `build/mxu_top_eco/` |
| `make grade-TARGET` | Any tile or engine target above (`grade-tile`, `grade-top`, `grade-top-place`, ...) for the 1.1 GHz grade, in `build/mxu_tile_1100/` and `build/mxu_top_1100/`, from release 1.1's sources |
| `make spare-TARGET` | Any tile or engine target for release 1.2's spare-cell levels (`spare-tile`, `spare-top`, `spare-views`, `spare-checks`, `spare-views-compare`), in `build/mxu_tile_spare/` and `build/mxu_top_spare/`, from release 1.1's sources, and `make spare-tile-spare-picture` and `make spare-top-spare-picture` for pictures of the routed spare levels with their clusters marked |
| `make views`, `make top-views` | Hand-off views of the tile and of the changed engine (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC for each mode and corner), `make grade-views` those of the grade, and `make top-views` those of release 1.0's engine in `build/mxu_top/` |
| `make views-compare`, `make top-views-compare` | The changed engine's Liberty models against its routed netlist at boundary paths, `irq` included, `make grade-views-compare` for the grade, and `make top-views-compare` for release 1.0's engine |
| `make width-TARGET` | Release 1.3's level `mxu_top_width_eco` in `build/mxu_top_width_eco/`: `width-eco` (the metal-only ECO on release 1.2's routed spare engine), `width-views` (views, with the spare map marking the used spares), `width-views-compare`, `width-checks`, `width-signoff`, `width-picture` and `width-closeup` |
| `make eco-picture`, `make eco-closeup` | The changed engine's layout picture, and a close-up of the ECO's cells and nets |
| `make scan-hops` | Buffers, hold buffers, latches and lengths of the engine's scan hops |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure, on the changed engine (`CHECK_ENGINE=release` for release 1.0's), and `make grade-checks` on the grade, with the drop-in comparison |
| `make signoff` | The tile, release 1.0's engine and the ECO from RTL to GDS, then three parts side by side, each with its log in its checks folder: `signoff run` on the tile and the changed engine with `make checks`, the same for the grade's levels with `make grade-checks`, and for the spare levels with `make spare-checks` and then for release 1.3's engine with `make width-checks`. The parts build one at a time and run one sign-off at a time. `SIGNOFF_FLAGS=--release` applies the release bars, and `make grade-signoff`, `make spare-signoff` or `make width-signoff` runs one part alone |
| `make ci` | The test command that CI runs (see below) |
| `scripts/run_bench.sh` | The engine testbench's twelve runs in Verilator, on the sources of `rtl/` and `tb/` |
| `python3 model/mxu_model.py tests/cases/NAME` | Replays a test case through the reference model |

`build/` may be a link to a folder elsewhere. A fresh checkout creates it.

## Test command

The test command is `make ci`, which CI runs through `.ci/run`.

```
make ci
```

It starts the sign-off command's lock, design, bench, mutant and coverage
checks of the tile and of release 1.3's engine (`signoff/mxu_top_width_eco.toml`,
on the sources with the `irq` and LOAD.FULL_WIDTH patches) in the background. Meanwhile it runs the reference model's tests and then the steps
below for the grade's levels and then for the spare-cell levels, stopping at
the first failure:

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

Release 1.0's levels are frozen and left to `make signoff`. CI passed on
`874e7aa` in a fresh clone with an empty HOME in 1,240 s, beside a sign-off
run (run 84), and Monteria-MXU Release Notes give the earlier CI runs.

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
  grades' differences at the chip (section 7) and those of releases 1.2 and
  1.3 (sections 8 and 9).
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/release_notes.rst`: each release's history, contents, targets and
  results, views, limitations and open items, and how to rebuild the earlier
  releases.
- `runs/runs.rst`: every run with its figures, and a record of each run that
  decided something (`runs/eco_irq.rst` for release 1.1, `runs/grade_1100.rst`
  for the grade, `runs/spare_cells.rst` for release 1.2 and `runs/width_eco.rst`
  for release 1.3).
- `model/mxu_model.py`: the bit-exact reference model, a hand-off item.
