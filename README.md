# Monteria-MXU

Monteria-MXU is a bit-serial, weight-streaming INT8 matrix engine for a
data-center inference accelerator, implemented in the ASAP7 kit. A row of
eight identical hardened tiles (`mxu_tile`) computes one pixel each, with
eight columns of 32 inputs, while the engine top (`mxu_top`) holds ten
`fakeram_256x128` SRAMs, the weight loader, the activation writer, the
sequencer, the output buffer and an AXI4-Lite register file on its own clock.
Weights are stored as bit-planes of the smallest width that holds each group,
so a group of width w takes w cycles, and results are bit-exact saturating
INT32 sums. The engine comes in two speed grades of one function, one
outline and one pin map: `clk` at 1.0 GHz (releases 1.1 and 1.2) and at
1.1 GHz (the grade of release 2.0). Release 1.2 builds the 1.0 GHz engine again with
spare cells in the tile and the engine, so that a fix after tape-out can be
made in the metal layers alone, as a drop-in for release 1.1.

![Engine after routing](doc/images/engine_routed.png)

The picture shows the routed engine of run 21: the activation and weight
SRAM pairs in the west region, the eight tiles with the clock tree's
buffers in the channels between them, and the output SRAM pair in the east
region. Release 1.1's ECO left it as it was but for the three cells and eight
nets in the close-up below (`make eco-closeup`, from `eco/picture.tcl`, on
the changed engine of run 26): the scan flop `SDFHx1` that drives `irq`, the
AND ahead of it and the inverter behind it, highlighted beside the register
file under the `irq` pin at the north edge, with only their signal nets drawn.
The 1.1 GHz grade's engine has the same floorplan (`runs/grade_engine.png`).

![irq ECO close-up](doc/images/eco_irq_closeup.png)

## Status

Release 1.2 (commit `feb2034`, run 69), release 1.1 with spare cells, is
the current 1.0 GHz product, and release 2.0 is the 1.1 GHz grade. Release 1.1
is the signed-off release at 1.0 GHz without spare cells (commit `424b8af`,
run 27). It is release 1.0 with one change: `irq` is driven by a flip-flop on
`aclk`, reset by the synchronized `aresetn`, and follows `IRQ_STATUS &
IRQ_ENABLE` one `aclk` cycle later (Monteria-MXU Interface, section 4.1),
made as an ECO on release 1.0's routed engine, which `make` still rebuilds
from the frozen sources. The RTL and testbench changes are patches in
`eco/`, applied to a copy, and its sign-off configuration is
`signoff/mxu_top_eco.toml`.

The 1.1 GHz grade is built from the same sources as release 1.1 (`rtl/`
with the `irq` patch) with the settings of `flow/grade_1100/`, in release
1.1's outline, pins and pin order at both levels and with the engine's supply
feed points under the same bumps, so that the chip can take either grade in
one place (Monteria-MXU Specification, section 12). Both of its levels gave
SIGNOFF PASS with their figures recorded: the tile `mxu_tile_1100` in run 35
and the engine `mxu_top_1100` in run 43, and every own check of
`make grade-checks` passed, the drop-in comparison with release 1.1's
abstracts included (run 39). Release 2.0 is the signed-off
release of the grade (commit `ca6f62e`, run 49). From a clean checkout of
that commit beside the locked limits, `make signoff SIGNOFF_FLAGS=--release`
rebuilt release 1.1 and the grade from RTL to GDS and gave SIGNOFF PASS
with the release bars at all four levels (`mxu_tile`, `mxu_top_eco`,
`mxu_tile_1100`, `mxu_top_1100`), with `lock` and `record` passing, and
every own check of `make checks` and `make grade-checks` passed, in 3 hours
42 minutes. Every figure of the two tables below that the run measured came
out as given there (`runs/grade_1100.rst`, section 11). The release notes
(`doc/release_notes.rst`) list each release's contents, views, limitations
and open items, and say how to rebuild releases 1.0 and 1.1.

Since release 1.1 the tree gained the grade's settings, sign-off
configurations and checks, a testbench patch that builds in about the time
release 1.0's bench does and checks the same, five deliberate faults of the
`irq` register that every sign-off run of the changed engine plants, and
changes to scripts that release 1.1 shares with the grade: the constraints
take the period from `CLK_PERIOD_PS`, the engine's floorplan can fix the
loader strip and copy its pins from a DEF, and the ECO stage can time the
slew of nets that case analysis holds constant. Rebuilt with them, release
1.0's tile and engine and release 1.1's changed engine came out byte for
byte as before, synthesized netlists, DEFs and GDS alike (run 42).

Release 1.2 is built from release 1.1's sources at 1.0 GHz with 16 spare
clusters in the tile and 24 in the engine (Monteria-MXU Specification,
section 13), in `build/mxu_tile_spare/` and `build/mxu_top_spare/`, and
signed off as `mxu_tile_spare` and `mxu_top_spare` against release 1.1's
limits. Its tile fits its spares inside the specification's 58% because its
scan chains follow the clock tree's branches, which took its hold buffers
from 5.87% to 2.28% of its cell area. Both levels keep release 1.1's
outlines, pins, pin order and feed points, which the drop-in check of
`make spare-checks` holds, and every own check passed on them (run 61).
Both spare levels gave SIGNOFF PASS with the release bars in the working
build: the engine in run 64 (30 checks) and the tile in run 65 (28), with their
figures recorded in runs 60 and 62, and `make spare-signoff
SIGNOFF_FLAGS=--release` passed both levels and every check of the spare
part in 1 hour 11 minutes (run 67). CI with the spare levels' flow steps
passed in a fresh clone in 1,135 s (run 66). From a clean checkout of
release 1.2's commit `feb2034` beside the locked limits, `make signoff
SIGNOFF_FLAGS=--release` rebuilt release 1.1, the grade and the spare levels
from RTL to GDS, each level byte for byte as in the working build, and gave
SIGNOFF PASS with the release bars at all six levels (`mxu_tile`,
`mxu_top_eco`, `mxu_tile_1100`, `mxu_top_1100`, `mxu_tile_spare`,
`mxu_top_spare`), with `lock` and `record` passing, and every own check of
`make checks`, `make grade-checks` and `make spare-checks` passed, in 3 hours
43 minutes (run 69). Every figure of the three tables below that the run
measured came out as given there, but for the spare engine's IR drop of
1.2247%, which the table had rounded to 1.23% and now gives as 1.22%
(`runs/spare_cells.rst`, section 9). CI passed on
the same commit in 983 s (run 70).

![Engine with its spare clusters](runs/spare_engine.png)

The picture (`make spare-top-spare-picture`) shows the spare engine of run
58 with its 24 clusters numbered:
at the loader, sequencer and register file along the north of the west
region, at the launch registers and activation writer, at the four row
pipeline stages in the channels, at the output stage in the east region,
and five placed where the registers were farthest from a cluster.

The RTL of `rtl/` is frozen at commit `b41a00b`, and releases 1.1, 1.2
and the grade change the engine's RTL only through `eco/irq_register.patch`.

Every level ends its flow in a scripted ECO stage, which times the routed
database in both modes at SS and FF on extracted wires and repairs what
fails. Timing paths through `fakeram_256x128` rest on its typical-only view
with a 10% derate, so their slack is an estimate.

## Open items

Nothing stands in `signoff/pending`. These items are open:

- A spare costs a fix its wire: about 100 ps at SS for an RVT x1 gate 18 um
  away. The tile's column paths keep 38 to 83 ps, so a fix inside a column
  can use a spare only within a few um of the path (Monteria-MXU
  Specification, section 13.2, and Design Review, finding P1).
- The engine's registers lie up to 41.8 um from the nearest spare of a type
  (run 61). The plan's limit is 50 um, set from the trial, because 20
  clusters cannot come closer over the west and east regions.
- The spare engine's activation hop from the launch registers into tile 0
  keeps 203.6 ps of setup in flat timing, against 259.5 ps in release 1.1.

- The grade's first layouts (runs 31 and 32) were made before its closure
  plan (Monteria-MXU Specification, section 12) was written and reviewed.
  The review's findings (Monteria-MXU Design Review, section 5) asked for
  no change of the plan's approach, and the drop-in check then found the
  engine's pins moved, which runs 36 and 38 mended.
- The grade's tile fills 58.1% of its core against the plan's 58%, inside
  the floorplan check's bar of 60%, because the outline may not grow. Its
  accumulator loop keeps +13.5 ps and its scan enables +6.8 ps at SS (run 35).
- The grade engine's SRAM clock pins lead its registers by 18.2 to 44.7 ps
  at SS (run 39), against about 40 ps planned, because its tree was built
  anew; sign-off met hold at FF on every SRAM input.
- The grade's tile leaks 44.8 uW at TT against 10.4 uW at 1.0 GHz, from its
  2,237 SLVT cells (run 35).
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
- The engine's clock tree has about 345 ps of insertion at SS (run 19) and
  357 ps in the grade (run 38), set by the H-tree's 400 um trunks from the
  middle pin.
- The ECO stage counts a hold end as failing below 3 ps, because its
  extraction read FF hold up to 2.5 ps more optimistic than sign-off's
  (run 17). Its repair of slew on the nets that case analysis holds
  constant acted once, in the grade (run 38); its repair of slew,
  capacitance and fanout in the mode scenes has not yet met a layout that
  needed it.
- The `irq` ECO's repair found nothing to repair on this change. It acted
  only on a scratch copy with its hold guard raised to 25 ps (run 25),
  where it added three hold buffers and resized one cell before stopping,
  as written, on ends that failed that guard at the start too.
- The testbench's `irq` checks: an `IRQ_STATUS` bit that a job or load may
  still set is open to the bench until a read settles it, so outside
  `+test=irq` a rise from such a set is held to stay at 1, not checked to
  its edge. The edge at which the synchronized `aresetn` clears `irq` is
  taken from the interface, not measured. Three checks of the bench's own
  stimulus cannot be made to fail by an RTL change, and about half of the
  others were seen failing only with the checks ahead of them let pass in
  a scratch copy of the bench (`runs/eco_irq.rst`, section 10).
- The changed engine's and the grade engine's netlists were simulated at
  gate level only by the sign-off command's own `gatesim` check; the
  project ran no gate-level simulation of them.

## Targets and results at 1.0 GHz (release 1.1)

The targets are the specification's. Measured figures name their run. The
tile and the changed engine were signed off in run 26, whose tile figures
equal those of release 1.0 (run 20), and the checks of `make checks` ran on
the changed engine in the same `make signoff`. Run 42 rebuilt all three
release layouts byte for byte with this tree's scripts, and release 2.0's
release run (run 49) and release 1.2's (run 69) rebuilt and signed off
both levels again with the release bars, every figure below that they
measured as given.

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

## Targets and results at 1.0 GHz with spare cells (release 1.2)

The targets are the specification's, with release 1.1's limits and the
spare-cell plan of its section 13. The levels are those of run 58, with the
tile of run 57. Both levels gave SIGNOFF PASS with the release bars (runs
64 and 65), and the release run from a clean checkout of `feb2034` gave
every figure below again (run 69).

| Target | Specification | Tile | Engine |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +23.6 ps (run 62) | +23.0 ps (run 60) |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | +10.6 ps (run 62) | +13.4 ps (run 60) |
| aclk | 500 MHz, asynchronous | n/a | met (run 60) |
| Function | release 1.1's | same RTL, 12 bench runs pass (run 62) | same RTL and `irq` patch, 12 bench runs pass (run 60) |
| Spare cells | about 1% of cells, clusters by plan | 16 clusters, 176 spares and 32 tie cells (run 61) | 24 clusters, 264 spares and 48 tie cells (run 61) |
| Register to nearest spare of each type | tile 25 um, engine 50 um | 22.9 um (run 61) | 41.8 um (run 61) |
| Spare inputs tied, outputs open | every spare | 336 inputs tied, 176 outputs open, 16 flops in chains (run 61) | 528 inputs tied, 216 outputs open, 48 flops in chains (run 61) |
| Drop-in | release 1.1's outline, pins, pin order, feed points | equal (run 61) | equal (run 61) |
| Neighbor paths, flat | setup and hold met | | setup >= 203.6 ps at SS, hold >= 39.6 ps at FF (run 61) |
| Worst register path, flat | slack >= 0 | | +26.6 ps at SS, +13.0 ps hold at FF (run 61) |
| Plane rate (workload) | >= 0.95 | | 4,608 / 4,769 = 0.966 (run 60 goal) |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | | 9 cycles (run 61) |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | 10.8 ps in a tile | 25.2 ps SS, 22.3 ps FF; tile pins 1.5 ps apart; engine -7.7 ps from tiles at SS (run 61) |
| SRAM clock advance | about 40 ps early | | 35.1 to 51.3 ps at SS (run 61) |
| Hold buffers | < 8% of tile cell area | 2.28% (run 61) | |
| SLVT share | <= 25% of cells | 0% | 0% (run 61) |
| Utilization | tile 58%, engine 52% | 56.0% (run 61) | 51.5% over the west and east regions (run 61) |
| Outline | tile <= 5,470 um2, engine <= 89,300 um2 | 5,464.4 um2 (run 62) | 89,237 um2, 648.05 by 137.7 um (run 60) |
| Channels between tiles | <= 10 um | | 8.016 um (run 61) |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | within M6 (run 62) | signals within M7, supplies to M9 (run 60) |
| Static IR drop | 3% (1% tile, 2% engine) | 0.28% (run 62) | 1.22% (run 60) |
| Scan | clk chains within 10% | 8 chains of 466 and 467 | 10 chains, clk chains 4.2% apart, aclk chain 150 (run 61) |
| Power on the workload | | 5.37 mW (run 62) | 128.8 mW (run 60) |
| Cells | tile ceiling 40,000, engine 28,000 | 13,583 synthesized, 18,806 routed | 10,844 synthesized, 22,395 routed (run 60) |
| Coverage | 90% of lines and branches | 100% and 100% (run 62) | 100% and 99.7% (run 60) |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (run 62); 30 of 30, 17 of 20 with the release bars (run 65) | 29 of 30, 20 of 20 (run 60) |

## Targets and results at 1.1 GHz (the grade)

The targets are the specification's, with `clk` at 909 ps. The tile was
signed off in run 35 and the engine in run 43, both with their
figures recorded, `make grade-checks` passed in run 39 on the same
layouts, run 47 repeated all three with the release bars, and the release
run 49 rebuilt both levels from a clean checkout and gave every figure
below again, as did release 1.2's release run (run 69).

| Target | Specification | Tile | Engine |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.1 GHz | +6.8 ps (run 35) | +23.3 ps (run 43) |
| clk hold at FF, 10 ps uncertainty | slack >= 0 | +11.2 ps (run 35) | +9.2 ps (run 43) |
| aclk | 500 MHz, asynchronous | n/a | met, with the bench's `aclk` at 2.0 ns (run 43) |
| Function | release 1.1's | same RTL, 12 bench runs pass (run 35) | same RTL, 12 bench runs pass at 0.909 and 2.0 ns (run 43) |
| Drop-in | release 1.1's outline, pins, pin order, feed points | equal (run 39) | equal (run 39) |
| Neighbor paths, flat | setup and hold met | | setup >= 251.2 ps at SS, hold >= 35.0 ps at FF (run 39) |
| Worst register path, flat | slack >= 0 | | +8.7 ps at SS, +12.7 ps hold at FF (run 39) |
| Plane rate (workload) | >= 0.95 | | 4,608 / 4,769 = 0.966 (run 43 goal) |
| Plane latency, SRAM read to tile 7 | <= 11 cycles | | 9 cycles (run 39) |
| Skew on clk, flat | 100 ps (45 tile, 20 between tiles, 35 engine) | 11.9 ps in a tile | 16.3 ps SS, 15.3 ps FF; tile pins 2.3 ps apart; engine -2.0 ps from tiles at SS (run 39) |
| SRAM clock advance | about 40 ps early | | 18.2 to 44.7 ps at SS (run 39) |
| Hold buffers | < 8% of tile cell area | 6.00% (run 39) | |
| SLVT share | <= 25% of cells | 11.7% (run 39) | 1.7%, 10.5% flat (run 39) |
| Utilization | tile 58%, engine 52% | 58.1% (run 35) | 51.3% over the west and east regions (run 39) |
| Outline | tile <= 5,470 um2, engine <= 89,300 um2 | 5,464.4 um2 (run 35) | 89,237 um2, 648.05 by 137.7 um (run 43) |
| Channels between tiles | <= 10 um | | 8.016 um (run 39) |
| Routing layers | tile M1-M6, engine M1-M7, power M8-M9 | within M6 (run 35) | signals within M7, supplies to M9 (run 39) |
| Static IR drop | 3% (1% tile, 2% engine) | 0.35% (run 35) | 1.52% (run 43) |
| Scan | clk chains within 10% | 8 chains of 464 and 465 | 10 chains, clk chains 4.7% apart, aclk chain 146 (run 39) |
| Power on the workload | | 6.04 mW (run 35) | 137.6 mW (run 43) |
| Cells | tile ceiling 40,000, engine 28,000 | 13,522 synthesized, 19,114 placed (run 35) | 10,833 synthesized, 21,435 placed (run 43) |
| Coverage | 90% of lines and branches | 100% and 100% (run 35) | 100% and 99.7% (run 43) |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 17 of 20 with the release bars (run 47) | 29 of 30, 20 of 20 (run 43) |

As at 1.0 GHz, the release bars count the engine testbench alone, which
tile mutants 93, 102 and 106 survive; with the tile testbench the tile
catches 20 of 20 in control (run 35).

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
| `make grade-TARGET` | Any tile or engine target above (`grade-tile`, `grade-top`, `grade-top-place`, ...) for the 1.1 GHz grade, in `build/mxu_tile_1100/` and `build/mxu_top_1100/`, from release 1.1's sources |
| `make spare-TARGET` | Any tile or engine target for release 1.2's spare-cell levels (`spare-tile`, `spare-top`, `spare-views`, `spare-checks`, `spare-views-compare`), in `build/mxu_tile_spare/` and `build/mxu_top_spare/`, from release 1.1's sources |
| `make spare-tile-spare-picture`, `make spare-top-spare-picture` | Pictures of the routed spare levels with their clusters marked |
| `make views` | Hand-off views of the tile and of the changed engine: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC for each mode and corner; `make grade-views` those of the grade |
| `make views-compare` | The changed engine's Liberty models against its routed netlist at boundary paths, `irq` included; `make grade-views-compare` for the grade |
| `make top-views`, `make top-views-compare` | The same for release 1.0's engine, in `build/mxu_top/` |
| `make eco-picture`, `make eco-closeup` | The changed engine's layout picture, and a close-up of the ECO's cells and nets |
| `make scan-hops` | Buffers, hold buffers, latches and lengths of the engine's scan hops |
| `make checks` | The project's own checks of the targets that the sign-off command does not measure, on the changed engine (`CHECK_ENGINE=release` for release 1.0's); `make grade-checks` on the grade, with the drop-in comparison |
| `make signoff` | The tile, release 1.0's engine and the ECO from RTL to GDS, then three parts side by side, each with its log in its checks folder: `signoff run` on the tile and the changed engine with `make checks`, the same for the grade's levels with `make grade-checks`, and for the spare levels with `make spare-checks`; the parts build one at a time and run one sign-off at a time. `SIGNOFF_FLAGS=--release` applies the release bars, and `make grade-signoff` or `make spare-signoff` runs one part alone |
| `make ci` | The test command that CI runs (see below) |
| `scripts/run_bench.sh` | The engine testbench's twelve runs in Verilator, on the sources of `rtl/` and `tb/` |
| `python3 model/mxu_model.py tests/cases/NAME` | Replays a test case through the reference model |

`build/` may be a link to a folder elsewhere; a fresh checkout creates it.

## Test command

The test command is `make ci`, which CI runs through `.ci/run`. It starts
the sign-off command's lock, design, bench, mutant and coverage checks of
the tile and of the changed engine (`signoff/mxu_top_eco.toml`, on the
patched sources that release 1.1, the grade and release 1.2 share) in the
background, and meanwhile runs the reference model's tests and then, for
the 1.1 GHz grade's levels and then for release 1.2's spare-cell levels,
stopping at the first failure: the tile's flow through
global placement and scan stitching, and the engine's to the same point on
the tile's views (CI does not route the engine, so it runs no ECO); a check
of each stitched level in both modes for unconstrained endpoints,
constraints that match nothing, illegal or overlapping macros and
unconnected supply pins; an equivalence proof of the stitched tile netlist
against the RTL with scan held off; the sign-off command's early run on
each stitched DEF; and `scripts/check_floorplan.tcl`, which holds the tile
and the engine to the utilization, pin-side, chain-track,
macro-orientation, channel, routing-layer, keep-out and scan-chain targets.
Release 1.0's levels are frozen and left to `make signoff`.

With release 1.2's spare levels added to its flow steps, CI passed in a
fresh clone of `f502859` with an empty HOME in 1,135 s (run 66), beside a
sign-off run: the function checks took 1,038 s, and the grade's and the
spare levels' flow steps 732 s and 356 s beside them. On `5b71c6b`, on an
otherwise idle machine, it passed in 858 s (run 68), and on release 1.2's
commit `feb2034` in 983 s beside the release run's builds (run 70).

In a fresh clone of `5281248` with an empty HOME, on a machine that ran
nothing else, `.ci/run` passed every step in 888 s (run 48): the function
checks took 888 s and the flow steps 555 s beside them. A fresh clone of
release 2.0's commit `ca6f62e` passed in 1,026 s beside the release run's
flows (run 50). A clone of
`9493547` had passed in 962 s on a loaded machine (run 41). The testbench patch runs the `irq` test and its
trials in processes of their own (`runs/eco_irq.rst`, section 10), so
the engine bench builds in about the time release 1.0's does: 278 s and
202 s in two rounds, against 814 s and 701 s with release 1.1's patch and
253 s and 200 s for release 1.0's sources. With the checks in a row and both
grades' flow steps, a clone of `95e3e27` had passed in 1,933 s (run 40).

## Tools

Synthesis, place and route, simulation and equivalence checking use the
programs named in `tools/README.rst`, which also gives their versions and the
step each one runs. The sign-off command `signoff` judges every level; only
its SIGNOFF PASS counts as signed off. Verilator, OpenROAD and KLayout do the
rest.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, the
  1.1 GHz grade's closure plan (section 12) and the spare-cell plan
  (section 13).
- `doc/interface.rst`: ports, registers and behaviour, to verify from.
- `doc/integration.rst`: hand-off views and integration notes, with the
  grades' differences at the chip (section 7).
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/release_notes.rst`: releases 1.0, 1.1, 1.2 and 2.0, their
  contents, views, limitations and open items, and how to rebuild the
  earlier releases.
- `runs/runs.rst`: every run with its figures, and a record of each run that
  decided something; `runs/eco_irq.rst` is release 1.1's,
  `runs/grade_1100.rst` the grade's and `runs/spare_cells.rst` release
  1.2's.
- `model/mxu_model.py`: the bit-exact reference model, a hand-off item.
