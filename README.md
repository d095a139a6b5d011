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

![Engine after routing](doc/images/engine_routed.png)

The picture shows the routed engine of run 6: the activation and weight
SRAM pairs in the west region, the eight tiles with the clock tree's
buffers in the channels between them, and the output SRAM pair in the east
region.

## Status

Both levels are signed off. The sign-off command gave SIGNOFF PASS for
`mxu_tile` (runs 8 and 11) and for `mxu_top` (runs 9 and 12, with the
tile's run as its `levels` check); runs 11 and 12 used the final testbench
and compared every main figure with `runs/signoff.csv`. A clean checkout
rebuilt both levels and passed `make signoff`, sign-off and every own check
included, in 53 minutes (run 10). The project's own checks (`make checks`:
flat timing across all eight tiles at SS and FF, flat skew, SRAM clock
advance, hold-buffer area, Vt mix, plane latency, scan shift through every
chain, the four-state reset check, floorplan) all pass. The figures below
come from the runs named in `runs/runs.rst`.

The RTL is frozen at commit `b41a00b`. Later RTL changes need a reason from
a report, a review or a failing test.

Timing paths through `fakeram_256x128` rest on its typical-only view with a
10% derate, so their slack is an estimate. No ECO was needed: the routed
databases had no violation left.

## Open items

Nothing stands in `signoff/pending`. These weaknesses are known and not yet
closed:

- No testbench run checks the stretched cycle counts of K-blocks under 8
  planes (design review R9); those jobs are checked bit-exact only.
- Six mutants that the sign-off runs drew survive. Each was reasoned to
  change no engine port in functional mode (test-mode reset bypass of the
  tile, invalid activation words, tile reset held, gaps inside a group,
  activation bank flag after a job); the reasons are in the run records.
- The engine's clock tree has about 340 ps of insertion at SS (run 9), set by the
  H-tree's 400 um trunks from the middle pin.
- Scan chain 8 was stitched by clock-gate group, which leaves some long
  hops across the die through repair buffers.

## Targets and results

The targets are the specification's. Measured figures name their run.

| Target | Specification | Tile | Engine |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +34.1 ps (run 8) | +23.0 ps (run 9) |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | +6.4 ps (run 8) | +14.2 ps (run 9) |
| aclk | 500 MHz, asynchronous | n/a | met (run 9) |
| Neighbor paths, flat | setup and hold met | | setup >= 258.1 ps at SS, hold >= 52.9 ps at FF (make checks) |
| Plane rate (workload) | >= 0.95 | | 4,608 / 4,769 = 0.966 (run 9 goal) |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | | 9 cycles (make checks) |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | 17.3 ps in a tile | 25.7 ps SS, 32.0 ps FF; tile pins 1.8 ps apart; engine +9.9 ps from tiles (make checks) |
| SRAM clock advance | about 40 ps early | | 33.2 to 42.3 ps at SS (make checks) |
| Hold buffers | < 8% of tile cell area | 5.87% (make checks) | |
| SLVT share | <= 25% of cells | 0% | 0% (make checks) |
| Utilization | tile 58%, engine 52% | 57.5% (run 8) | 51.4% over the west and east regions (make checks) |
| Channels between tiles | <= 10 um | | 8.016 um (make checks) |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | within M6 (run 8) | signals within M7, supplies to M9 (run 9) |
| Static IR drop | 3% (1% tile, 2% engine) | 0.19% (run 8) | 1.35% (run 9) |
| Power on the workload | | 5.32 mW (run 8) | 128.35 mW (run 9) |
| Cells | tile ceiling 40,000, engine 28,000 | 13,583 synthesized, 20,294 routed | 10,846 synthesized |
| Coverage | 90% of lines and branches | | 100% and 99.4% (run 9) |

## Building

The flow is the project's own Tcl, one script per stage with a database saved
after each, driven by make. Stages are redone when the content of their
inputs changes.

| Command | What it does |
|---|---|
| `make tile` | Tile from RTL to GDS, LEF and SS, TT and FF Liberty in `build/mxu_tile/` |
| `make tile-place` | Tile through placement only |
| `make top` | Engine from RTL to GDS, with the tile's views, in `build/mxu_top/` |
| `make views` | Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure |
| `make signoff` | Both levels from RTL to GDS, `signoff run` on the tile and the engine, then `make checks` |
| `make ci` | The test command that CI runs (see below) |
| `scripts/run_bench.sh` | The testbench's twelve runs in Verilator |
| `python3 model/mxu_model.py tests/cases/NAME` | Replays a test case through the reference model |

`build/` may be a link to a folder elsewhere; a fresh checkout creates it.

## Test command

The test command is `make ci`, which CI runs through `.ci/run`. It runs, in
order and stopping at the first failure: the reference model's tests; the
sign-off command's lock, design, bench, mutant and coverage checks of the tile
and of the engine, the two levels side by side; the tile's flow through global placement and scan stitching, and the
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
