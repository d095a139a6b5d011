.. ===========================================================================
.. tile_trial_synthesis.rst
.. Tile trial synthesis and the column count
.. ===========================================================================

=====================================
Run 1: Tile trial synthesis
=====================================

The tile RTL was synthesized at the slow corner with the RVT, LVT and
SLVT libraries, a clock-only constraint of 1000 ps and four threads, at
each column count that the memories allow. The purpose was to set
``COLUMNS`` and to check the planned size of 20,000 cells a tile.

The results are given in the table below.

======= ======= ====== =========== =======================
COLUMNS Cells   Flops  Area (um2)  Period (estimate)
======= ======= ====== =========== =======================
8       13,065  3,713  2,033.9     met, +4 ps
7       11,726  3,349  1,818.1     met, +4 ps
6       10,225  2,985  1,599.2     met, +3 ps
======= ======= ====== =========== =======================

The flops split into 788 in the three chains, 512 in the activation
buffers, 2,048 in the accumulators and result store, 352 in the column
pipeline and 13 in flags and reset, close to the plan's 3,800.

Decision. ``COLUMNS`` stays at 8, the largest value that one 256-bit bank
word can carry, so no column count comes nearer the planned 20,000 cells.
The synthesized netlist is about 35% under the estimate, but the routed
tile of run 3 holds 20,294 cells once taps, port buffers, the clock tree
and 2,849 hold buffers are counted, so the specification keeps the planned
size for the routed tile and states both figures. No function was added or
removed to reach a size.

The worst paths before layout were all inside the column: stage 1 (the
carry-save tree, 18 cells) at -59.7 ps, stage 3 (saturating add) at
-37.7 ps and stage 2 (shift-accumulator) at -23.0 ps, each met once the
layout's repair ran (run 2). Not run here: scan, clock tree and hold.
