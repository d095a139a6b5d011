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

The picture shows the routed engine of run 21: the activation and weight
SRAM pairs in the west region, the eight tiles with the clock tree's
buffers in the channels between them, and the output SRAM pair in the east
region.

## Status

This is release 1.0. Both levels are signed off, and the release notes
(`doc/release_notes.rst`) list its contents, views, limitations and open
items. The figures below come from the design at commit `e7f6f7a`, which
the sign-off command passed for `mxu_tile` in run 20 and for `mxu_top` in
run 21 (with the tile's run as its `levels` check), each with every main
figure recorded in `runs/signoff.csv`. The release commit is `6dc9063`.
It adds to `e7f6f7a` the README, the release notes, and a fix of the
engine's scan stitch stage that connects the lock-up latches' supplies at
once, after which the routed engine is byte-identical to that of run 21.
A clean checkout of it, with an empty build folder, was rebuilt by `make
signoff SIGNOFF_FLAGS=--release` (run 23), which gave SIGNOFF PASS at both
levels with the release bars and every figure as recorded, and passed
every own check, as run 22 had on the commit before. Later commits change
only records and documents. The project's own checks (`make checks`: flat
timing across all eight tiles at SS and FF, flat skew, SRAM clock advance,
hold-buffer area, Vt mix, plane latency, scan shift through every chain,
the four-state reset check, floorplan) all pass.

The RTL is frozen at commit `b41a00b`, and nothing since has changed it.
Later RTL changes need a reason from a report, a review or a failing test.

Every level ends its flow in a scripted ECO stage, which times the routed
database in both modes at SS and FF on extracted wires and repairs what
fails. On the released layouts it repaired nothing and left them as they
were (runs 15 and 16); on a tile routed without hold repair it mended FF
hold from -31.3 to +15.0 ps (run 17). Timing paths through
`fakeram_256x128` rest on its typical-only view with a 10% derate, so
their slack is an estimate.

## Open items

Nothing stands in `signoff/pending`. These items are open:

- Engine mutant 1 of the sign-off draw (`act_has_block` kept after a job)
  survives. The issuer also needs a full activation bank, and no bank is
  full between a job's last read and the next job's start. Back-to-back
  jobs with odd and even set counts, resets, aborts and eight more seeds
  of the backpressure and resets runs were tried, with the mutant copied
  in by hand, and a probe counted no cycle in which it acts.
- Tile mutants 93 (invalid activation words), 102 (the tile's reset
  register held) and 106 (gaps inside a group) are caught only by the tile
  testbench on the tile's own ports, which sign-off counts without
  `--release`. The engine testbench cannot reach them: the engine sends no
  invalid activation word with a hop into tile 0, no gap inside a group,
  and no chain word in the cycle after the tile's reset rises.
- The output stage's latencies in the specification's cycle counts
  (section 4.2) were taken from the RTL's port timing. The testbench holds
  them to the cycle but did not derive them independently, and jobs whose
  sets are shorter than `16*C` cycles have no stated count.
- The engine's clock tree has about 345 ps of insertion at SS (run 19), set
  by the H-tree's 400 um trunks from the middle pin.
- The ECO stage counts a hold end as failing below 3 ps, because its
  extraction read FF hold up to 2.5 ps more optimistic than sign-off's
  (run 17). Its slew, capacitance and fanout repair has not yet met a
  layout that needed it.

## Targets and results

The targets are the specification's. Measured figures name their run; the
checks of `make checks` ran in the same `make signoff` as runs 20 and 21.

| Target | Specification | Tile | Engine |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +34.1 ps (run 20) | +20.3 ps (run 21) |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | +6.4 ps (run 20) | +13.3 ps (run 21) |
| aclk | 500 MHz, asynchronous | n/a | met (run 21) |
| Neighbor paths, flat | setup and hold met | | setup >= 259.5 ps at SS, hold >= 39.9 ps at FF (make checks) |
| Plane rate (workload) | >= 0.95 | | 4,608 / 4,769 = 0.966 (run 21 goal) |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | | 9 cycles (make checks) |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | 17.3 ps in a tile | 22.6 ps SS, 28.7 ps FF; tile pins 1.4 ps apart; engine -7.1 ps from tiles at SS (make checks) |
| SRAM clock advance | about 40 ps early | | 36.4 to 48.3 ps at SS (make checks) |
| Hold buffers | < 8% of tile cell area | 5.87% (make checks) | |
| SLVT share | <= 25% of cells | 0% | 0% (make checks) |
| Utilization | tile 58%, engine 52% | 57.5% (run 20) | 51.2% over the west and east regions (make checks) |
| Outline | tile <= 5,470 um2, engine <= 89,300 um2 | 5,464.4 um2, 41.47 by 131.76 um (run 20) | 89,237 um2, 648.05 by 137.7 um (run 21) |
| Channels between tiles | <= 10 um | | 8.016 um (make checks) |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | within M6 (run 20) | signals within M7, supplies to M9 (run 21) |
| Static IR drop | 3% (1% tile, 2% engine) | 0.19% (run 20) | 1.34% (run 21) |
| Scan | clk chains within 10% | 8 chains of 464 and 465 | 10 chains, clk chains 4.7% apart, aclk chain 145 (make checks) |
| Power on the workload | | 5.32 mW (run 20) | 128.2 mW (run 21) |
| Cells | tile ceiling 40,000, engine 28,000 | 13,583 synthesized, 20,294 routed | 10,846 synthesized, 21,372 routed |
| Coverage | 90% of lines and branches | 100% and 100% (run 20) | 100% and 99.7% (run 21) |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (run 20) | 29 of 30, 20 of 20 (run 21) |

## Building

The flow is the project's own Tcl, one script per stage with a database saved
after each, driven by make. Stages are redone when the content of their
inputs changes.

| Command | What it does |
|---|---|
| `make tile` | Tile from RTL to GDS, LEF and SS, TT and FF Liberty in `build/mxu_tile/` |
| `make tile-place` | Tile through placement only |
| `make top` | Engine from RTL to GDS, with the tile's views, in `build/mxu_top/` |
| `make views` | Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC for each mode and corner |
| `make views-compare` | The engine's Liberty models against the routed engine at boundary paths |
| `make scan-hops` | Buffers, hold buffers, latches and lengths of the engine's scan hops |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure |
| `make signoff` | Both levels from RTL through the ECO stage to GDS, `signoff run` on the tile and the engine, then `make checks`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make ci` | The test command that CI runs (see below) |
| `scripts/run_bench.sh` | The engine testbench's twelve runs in Verilator |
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
keep-out and scan-chain targets. A run on a clean clone of the release
commit took 828 s, of which the function step took 622 s.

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
- `doc/release_notes.rst`: contents, views, limitations and open items of
  release 1.0.
- `runs/runs.rst`: every run with its figures, and a record of each run that
  decided something.
- `model/mxu_model.py`: the bit-exact reference model, a hand-off item.
