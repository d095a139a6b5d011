# Monteria-MXU

Monteria-MXU is a bit-serial, weight-streaming INT8 matrix engine for a
data-center inference accelerator, implemented in the ASAP7 kit at 1.0 GHz. A
row of eight identical hardened tiles (`mxu_tile`) computes one pixel each,
with eight columns of 32 inputs, while the engine top (`mxu_top`) holds ten
`fakeram_256x128` SRAMs, the weight loader, the activation writer, the
sequencer, the output buffer and an AXI4-Lite register file on its own clock.
Weights are stored as bit-planes of the smallest width that holds each group,
so a group of width w takes w cycles, and results are bit-exact saturating
INT32 sums.

![Engine after placement](doc/images/engine_placed.png)

The picture shows the placed engine of run 5: the activation and weight SRAM
pairs in the west region, the eight tiles, and the output SRAM pair in the
east region.

## Status

The design is **not signed off**. The tile has a routed layout, a GDS and
hand-off views, and its first whole sign-off run passed every check except
`record`, which needs the recorded figures of a later run. The engine is
placed; its clock tree, routing and sign-off are open. The open items stand
in `signoff/pending` with their figures. The figures below come from commit
`fd7673a` and the runs named in `runs/runs.rst`.

## Targets and results

The targets are the specification's. Measured figures name their run.

| Target | Specification | Tile | Engine |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +34.1 ps (run 4, sign-off) | +17.4 ps, ideal clocks (run 5, placement) |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | +6.4 ps (run 4) | open |
| aclk | 500 MHz, asynchronous | n/a | met at placement (run 5) |
| Plane rate (workload) | >= 0.95 | 4,608 / 4,769 = 0.966 (RTL bench) | same run |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | 9 cycles (design) | |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | 18.2 ps (run 4) | open |
| Hold buffers | < 8% of tile cell area | 5.87% (run 3) | |
| SLVT share | <= 25% of cells | 0% (run 3) | open |
| Utilization | tile 58%, engine 52% | 57.5% (run 4) | 51.2% over the west and east regions (run 5) |
| Channels between tiles | <= 10 um | | 8.016 um (run 5) |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | M2-M6 used (run 4) | open |
| Static IR drop | 3% (1% tile, 2% engine) | 0.19% (run 4) | open |
| Cells | tile ceiling 40,000, engine 28,000 | 13,583 synthesized, 20,294 routed | 11,018 synthesized |

## Building

The flow is the project's own Tcl, one script per stage with a database saved
after each, driven by make. Stages are redone when the content of their
inputs changes.

| Command | What it does |
|---|---|
| `make tile` | Tile from RTL to GDS, LEF and SS, TT and FF Liberty in `build/mxu_tile/` |
| `make tile-place` | Tile through placement only |
| `make top-place` | Engine through placement, with the tile's views |
| `make ci` | The test command that CI runs (see below) |
| `scripts/run_bench.sh` | The testbench's twelve runs in Verilator |
| `python3 model/mxu_model.py tests/cases/NAME` | Replays a test case through the reference model |

`build/` may be a link to a folder elsewhere; a fresh checkout creates it.

## Test command

The test command is `make ci`, which CI runs through `.ci/run`. It runs, in
order and stopping at the first failure: the reference model's tests; the
sign-off command's lock, design, bench and mutant checks of the tile and the
engine; the tile's flow through global placement and scan stitching, and the
engine's flow to the same point on the tile's views; a check of each stitched
level in both modes for unconstrained endpoints, constraints that match
nothing, illegal or overlapping macros and unconnected supply pins; an
equivalence proof of the stitched tile netlist against the RTL with scan held
off; the sign-off command's early run on each stitched DEF; and
`scripts/check_floorplan.tcl`, which holds the tile and the engine to the
utilization, pin-side, chain-track, macro-orientation, channel, routing-layer,
keep-out and scan-chain targets. A run took 17 minutes on four threads.

## Tools

Synthesis, place and route, simulation and equivalence checking use the
programs named in `tools/README.rst`, which also gives their versions and the
step each one runs. The sign-off command `signoff` judges every level; only
its SIGNOFF PASS counts as signed off. Verilator, OpenROAD and KLayout do the
rest.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, to verify from.
- `doc/integration.rst`: hand-off views and integration notes.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `runs/runs.rst`: every run with its figures, and a record of each run that
  decided something.
- `model/mxu_model.py`: the bit-exact reference model, a hand-off item.
