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
region. Release 1.1's ECO left it as it was but for the three cells and eight
nets in the close-up below (`make eco-closeup`, from `eco/picture.tcl`, on
the changed engine of run 26): the scan flop `SDFHx1` that drives `irq`, the
AND ahead of it and the inverter behind it, highlighted beside the register
file under the `irq` pin at the north edge, with only their signal nets drawn.

![irq ECO close-up](doc/images/eco_irq_closeup.png)

## Status

This is release 1.1. It is release 1.0 with one change: `irq` is driven by
a flip-flop on `aclk`, reset by the synchronized `aresetn`, and follows
`IRQ_STATUS & IRQ_ENABLE` one `aclk` cycle later, so that it never glitches
where a hardware set and a clearing write meet at one edge (Monteria-MXU
Interface, section 4.1). Nothing else changed at the ports or registers.
The release notes (`doc/release_notes.rst`) list its contents, views,
limitations and open items, and say how to rebuild release 1.0.

The change is an ECO on release 1.0's routed engine, which `make` still
rebuilds from the frozen sources. The RTL and testbench changes are
patches in `eco/`, applied to a copy. `eco/irq_register.tcl` takes three
cells from the patched RTL's netlist (the scan flop, an AND with the
synchronized reset and an inverter), places them beside the register file
under the `irq` pin without moving or removing a start cell, clocks the
flop from the nearest `aclk` leaf buffer, stitches it into scan chain 9
(now 146 flops) at the hop that adds the least wire, and routes the 8 nets
that gained or lost a pin (run 24). Its own sign-off configuration,
`signoff/mxu_top_eco.toml`, includes the engine's locked limits and checks
the frozen start.

The figures below come from the design at commit `966fbfa`, which the
sign-off command passed for `mxu_tile` and for the changed engine
`mxu_top_eco` in run 26 (`make signoff SIGNOFF_FLAGS=--record`), with every
main figure recorded in `runs/signoff.csv`, and after which every own check
of `make checks` passed on the changed engine. The release commit is
`424b8af`, which adds this file, the release notes, the run record and the
close-up picture. A clean checkout of it beside the locked limits, with an
empty build folder, was rebuilt by `make signoff SIGNOFF_FLAGS=--release`
in 1 hour 41 minutes (run 27): SIGNOFF PASS for the tile (28 checks) and
the changed engine (31 checks) with the release bars, `lock` and `record`
passing at both levels, every own check passing, and every figure of the
table below matched. Later commits change only records and documents.

The RTL of `rtl/` is frozen at commit `b41a00b`, and release 1.1 changes
the engine's RTL only through `eco/irq_register.patch`.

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
- The `irq` ECO's repair found nothing to repair on this change. It acted
  only on a scratch copy with its hold guard raised to 25 ps (run 25),
  where it added three hold buffers and resized one cell before stopping,
  as written, on ends that failed that guard at the start too.
- The testbench's `irq` checks: an `IRQ_STATUS` bit that a job or load may
  still set is open to the bench until a read settles it, so outside
  `+test=irq` a rise from such a set is held to stay at 1, not checked to
  its edge. `+test=irq` needs a fixed phase between the clocks and runs
  once, after the busy run in the same simulation. The edge at which the
  synchronized `aresetn` clears `irq` is taken from the interface, not
  measured. Of the changes of the new logic that the checks were tried on,
  none made the fall check alone fail.
- CI takes about 40 minutes, not near 20 (see Test command): the patched
  engine bench compiles slowly. Splitting its main test process would
  shorten the build; that change to the testbench was not made in this
  release.
- The changed engine's netlist was simulated at gate level only by the
  sign-off command's own `gatesim` check; the project ran no gate-level
  simulation of it.

## Targets and results

The targets are the specification's. Measured figures name their run. The
tile and the changed engine were signed off in run 26, whose tile figures
equal those of release 1.0 (run 20), and the checks of `make checks` ran on
the changed engine in the same `make signoff`.

| Target | Specification | Tile | Engine |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +34.1 ps (run 26) | +20.3 ps (run 26) |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | +6.4 ps (run 26) | +13.3 ps (run 26) |
| aclk | 500 MHz, asynchronous | n/a | met (run 26) |
| `irq` from a flip-flop | one `aclk` cycle after `IRQ_STATUS & IRQ_ENABLE` | n/a | to the cycle in all 12 bench runs and `+test=irq` (run 26); at the pin 207 ps after `aclk` at SS, 90 ps at FF (views, run 26) |
| ECO on release 1.0's engine | no start cell moved or removed, 3 cells added | n/a | 3 added, 0 moved, 0 removed, 8 nets rerouted, clock tree and pins unchanged but for the new sink (run 26) |
| Neighbor paths, flat | setup and hold met | | setup >= 259.5 ps at SS, hold >= 39.9 ps at FF (make checks) |
| Plane rate (workload) | >= 0.95 | | 4,608 / 4,769 = 0.966 (run 26 goal) |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | | 9 cycles (make checks) |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | 17.3 ps in a tile | 22.6 ps SS, 28.7 ps FF; tile pins 1.4 ps apart; engine -7.1 ps from tiles at SS (make checks) |
| SRAM clock advance | about 40 ps early | | 36.4 to 48.3 ps at SS (make checks) |
| Hold buffers | < 8% of tile cell area | 5.87% (make checks) | |
| SLVT share | <= 25% of cells | 0% | 0% (make checks) |
| Utilization | tile 58%, engine 52% | 57.5% (run 26) | 51.3% over the west and east regions (make checks) |
| Outline | tile <= 5,470 um2, engine <= 89,300 um2 | 5,464.4 um2, 41.47 by 131.76 um (run 26) | 89,237 um2, 648.05 by 137.7 um (run 26) |
| Channels between tiles | <= 10 um | | 8.016 um (make checks) |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | within M6 (run 26) | signals within M7, supplies to M9 (run 26) |
| Static IR drop | 3% (1% tile, 2% engine) | 0.19% (run 26) | 1.34% (run 26) |
| Scan | clk chains within 10% | 8 chains of 464 and 465 | 10 chains, clk chains 4.7% apart, aclk chain 146 (make checks) |
| Power on the workload | | 5.32 mW (run 26) | 128.2 mW (run 26) |
| Cells | tile ceiling 40,000, engine 28,000 | 13,583 synthesized, 20,294 routed | 10,848 synthesized, 21,375 routed (run 26) |
| Coverage | 90% of lines and branches | 100% and 100% (run 26) | 100% and 99.7% (run 26) |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 17 of 20 with the release bars (run 27) | 29 of 30, 20 of 20 (run 26) |

The tile's mutant figure is that of the release bars, with which the
release is signed off: they count the engine testbench alone, and tile
mutants 93, 102 and 106 survive it (see the open items). Without them the
tile testbench also counts, and the tile catches 20 of 20 in control (run
26).

## Building

The flow is the project's own Tcl, one script per stage with a database saved
after each, driven by make. Stages are redone when the content of their
inputs changes.

| Command | What it does |
|---|---|
| `make tile` | Tile from RTL to GDS, LEF and SS, TT and FF Liberty in `build/mxu_tile/` |
| `make tile-place` | Tile through placement only |
| `make top` | Release 1.0's engine from RTL to GDS, with the tile's views, in `build/mxu_top/`; the ECO's start |
| `make eco` | The `irq` ECO: patches a copy of the sources, synthesizes it and changes release 1.0's routed engine, in `build/mxu_top_eco/` |
| `make views` | Hand-off views of the tile and of the changed engine: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC for each mode and corner |
| `make views-compare` | The changed engine's Liberty models against its routed netlist at boundary paths, `irq` included |
| `make top-views`, `make top-views-compare` | The same for release 1.0's engine, in `build/mxu_top/` |
| `make eco-picture`, `make eco-closeup` | The changed engine's layout picture, and a close-up of the ECO's cells and nets |
| `make scan-hops` | Buffers, hold buffers, latches and lengths of the engine's scan hops |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure, on the changed engine (`CHECK_ENGINE=release` for release 1.0's) |
| `make signoff` | The tile, release 1.0's engine and the ECO from RTL to GDS, `signoff run` on the tile and the changed engine, then `make checks`; `SIGNOFF_FLAGS=--release` applies the release bars, and `CHECK_ENGINE=release` signs off release 1.0's engine instead |
| `make ci` | The test command that CI runs (see below) |
| `scripts/run_bench.sh` | The engine testbench's twelve runs in Verilator, on the sources of `rtl/` and `tb/` |
| `python3 model/mxu_model.py tests/cases/NAME` | Replays a test case through the reference model |

`build/` may be a link to a folder elsewhere; a fresh checkout creates it.

## Test command

The test command is `make ci`, which CI runs through `.ci/run`. It runs, in
order and stopping at the first failure: the reference model's tests; the
sign-off command's lock, design, bench, mutant and coverage checks of the tile
and of the changed engine (`signoff/mxu_top_eco.toml`, on the patched sources
that release 1.1 releases), the two levels side by side; the tile's flow
through global placement and scan stitching, and release 1.0's engine flow to
the same point on the tile's views (CI does not route, so it runs no ECO); a check of each stitched
level in both modes for unconstrained endpoints, constraints that match
nothing, illegal or overlapping macros and unconnected supply pins; an
equivalence proof of the stitched tile netlist against the RTL with scan held
off; the sign-off command's early run on each stitched DEF; and
`scripts/check_floorplan.tcl`, which holds the tile and the engine to the
utilization, pin-side, chain-track, macro-orientation, channel, routing-layer,
keep-out and scan-chain targets.

CI does not stay near 20 minutes in release 1.1. In a fresh clone of
`966fbfa` with an empty HOME, `.ci/run` passed every step in 2,373 s, of
which the function step took 2,020 s (the tile's part 748 s, the changed
engine's 2,018 s); release 1.0's took 828 s. On the release commit
`424b8af` it passed in 2,207 s, the function step in 1,869 s. The engine's bench with the
release's `irq` testbench patch builds its main test process into one C++
function of 115,125 lines, whose compilation alone took 16 minutes, and the
bench, coverage and mutant checks each build it. This is listed under the
open items. Since commit `ec5414c` the patch runs the `irq` test and its
trials in processes of their own, and the main process compiles to 70,195
lines, as release 1.0's does to 70,145. With the sign-off command's Verilator
command line and its make step (`-j 4`), one build at a time beside other work on the
machine, the patched bench built in 278 s and 202 s in two rounds, against
814 s and 701 s with the release's patch and 253 s and 200 s for release
1.0's sources, and `signoff run signoff/mxu_top_eco.toml --only
bench,coverage,mutants -j 4` passed in 18 minutes, against 38 minutes with
the release's patch (`runs/eco_irq.rst`, section 10). CI has not been run on
it, so its time with the new patch is not measured.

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
- `doc/release_notes.rst`: releases 1.0 and 1.1, their contents, views,
  limitations and open items, and how to rebuild release 1.0.
- `runs/runs.rst`: every run with its figures, and a record of each run that
  decided something; `runs/eco_irq.rst` is release 1.1's.
- `model/mxu_model.py`: the bit-exact reference model, a hand-off item.
