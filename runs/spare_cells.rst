.. ===========================================================================
.. spare_cells.rst
.. Run record of the spare-cell levels
.. ===========================================================================

==================================================
Runs 51 to 70: Spare cells, release 1.2
==================================================

Release 1.2 builds release 1.1's function at 1.0 GHz with spare cells in the tile and
the engine (Monteria-MXU Specification, section 13). The levels are built by ``make
GRADE=spare`` in ``build/mxu_tile_spare`` and ``build/mxu_top_spare`` with the
settings of ``flow/grade_spare/``, and signed off as ``mxu_tile_spare`` and
``mxu_top_spare`` against release 1.1's limits.

1 Placement trial (run 51)
==========================

The spare-cell stage was run on the placed tile of release 1.1 and on the placed
engine of the 1.1 GHz grade, which has release 1.1's sources and floorplan, before the
plan was reviewed. A scratch script measured the largest Manhattan distance from a
register to the nearest spare of each type.

.. code-block:: text

   level   clusters           worst type  distance  cluster spread
   tile    8 columns + 8 fill fa          22.8 um   1.9 um
   tile    16 at columns      buf         33.3 um
   engine  15 units + 5 fill  xor2        20.1 um   (wrong, see below)

The engine's first figure was wrong. The stage took the tile row's extent from every
block of the level, the SRAMs included, so it ran from 24 to 640 um, the five clusters
placed by distance went to the outline's edges, and the scratch script left out the
same registers. The spare-cell check of section 6 found it on the engine's first layout.
With the row taken from the ``mxu_tile`` instances alone, and with the four channel
clusters that the review asked for (finding P2), the trial gave:

.. code-block:: text

   units (clusters)                                        fill  worst
   loader 4, sequencer 2, registers 2, output 3,            5    45.6 um
     launch 2, writer 2, row pipeline 4
   loader 3, sequencer 2, registers 2, output 2,            9    43.8 um
     launch 1, writer 1, row pipeline 4
   loader 2, sequencer 1, registers 2, output 1,            14   40.2 um
     row pipeline 4
   registers 2, row pipeline 4                              18   41.7 um

No mix of unit and distance clusters brought the engine under 39 um, because 20
clusters over about 34,000 um2 of west and east regions cannot come closer. The plan
kept the first set, which crowds the clusters around the units as the plan asks, and
set the engine's limit at 50 um.

2 First tile layouts (runs 52 and 53)
=====================================

The first spare tile (run 52) routed cleanly but filled 58.1% of its core, over the
specification's 58%. A second (run 53), with each cluster at the register nearest its
slice's centroid, came out at 58.7% after global routing. The stage reports against
release 1.1's tile (run 20), in um2 of cell area:

.. code-block:: text

   stage           release 1.1   run 52    run 53
   7_place         2,732.6       2,756.6   2,756.6
   8_clock_tree    2,903.3       2,930.8   2,967.2
   9_global_route  2,930.4       2,961.4   2,989.2
   10_route        57.5%         58.1%     n/r

The spares take 22.9 um2, so the repairs after them added 8 um2 in run 52 and 36 um2
in run 53 over release 1.1's. Hold buffers were 169.4 and 183.8 um2 of it.

3 Area recovery (runs 54 to 56)
===============================

Run 54 built the engine with 20 clusters on run 53's tile. It routed with +23.7 ps of
setup and +13.3 ps of hold, and showed the fault of section 1.

Two hold margins were tried from run 53's placed tile through global routing, in a
scratch folder (run 55). A margin of 12 ps gave 2,973.3 um2 (58.4%) and one of 10 ps
2,941.7 um2 (57.7%), which would leave the flat hold check 0 to 2 ps where the 15 ps
margin of release 1.1 covers the 4 to 6 ps that flat timing loses. Neither was taken.

A scratch script then counted the scan links of release 1.1's routed tile by how the
two flops hang from the tree, with the hold buffers on each link:

.. code-block:: text

   link                           links   hold buffers   per link
   same leaf net                    997       63           0.06
   same clock gate, other leaf       87       28           0.32
   other clock gate or free clock 2,621    2,222           0.85

Most of the tile's hold buffers serve shift mode on scan links between branches,
because the chains are stitched in stripes across each band regardless of the clock
gate. Run 56 stitched run 53's spare-cell database with each chain walking from its
``scan_in`` pin to the nearest flop, a flop behind another clock gate counting 20 um
further away (``TILE_SCAN_BRANCH_PENALTY``), and ran it through global routing:

.. code-block:: text

   stage           cells    area um2  util   setup ps  hold ps  hold buffers
   7_place         17,501   2,750.9   54.0%  +31.4     +12.8
   8_clock_tree    18,259   2,822.6   55.4%  +5.4      +11.3    487
   9_global_route  18,806   2,853.1   56.0%  +23.1     +15.0    1,034 (65.2 um2)

Each chain kept 466 or 467 flops, and global routing had no overflow.

4 Spare levels (runs 57 and 58)
===============================

Run 57 built both levels with the walk, and run 58 rebuilt the engine with the channel
clusters and the stage's fault mended. The tile of run 58 is that of run 57, byte for
byte. Each stage's report gives:

.. code-block:: text

   tile           cells   area um2  util   setup ps  hold ps  hold buffers
   7_place        17,501  2,750.9   54.0%  +31.4     +12.8
   8_clock_tree   18,259  2,822.6   55.4%  +5.4      +11.3    487
   9_global_route 18,806  2,853.1   56.0%  +23.1     +15.0    1,034
   10_route       18,806  2,853.1   56.0%  +25.3     +7.9     1,034
   11_eco         repaired nothing: func_slow +23.2, func_fast hold +9.8

   engine         cells   area um2  setup ps  hold ps  hold buffers
   7_place        33,130  61,196.9  +19.7     +15.0
   8_clock_tree   33,934  61,220.9  +1.1      +13.8
   9_global_route 36,524  61,400.1  +22.9     +15.1    1,559
   10_route       36,524  61,400.1  +22.8     +14.2    1,559
   11_eco         repaired nothing: func_slow +22.8, func_fast hold +14.2

Both routed with no router marker and no antenna violation. The tile's scan links
after the walk split 3,036 on one leaf (205 hold buffers), 567 on one gate (87) and
118 between branches (96). Every one of the tile's 32 tie nets has short M1 stubs at
the cells' pins (review finding P11).

The picture below (``make spare-top-spare-picture``) shows the spare engine of run 58
with its 24 clusters numbered. They stand at the loader, sequencer and register file
along the north of the west region, at the launch registers and activation writer, at
the four row pipeline stages in the channels and at the output stage in the east
region, and five are placed where the registers were farthest from a cluster.

.. image:: spare_engine.png

5 Sign-off of the spare levels (runs 59, 60, 62, 64, 65)
========================================================

Run 59 ran the tile with the release bars before any figure of it was recorded. Every
check but ``record`` passed:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mxu_tile_spare: run once with --record, and commit it
   SIGNOFF FAIL mxu_tile_spare (not signed off): 27 passed; failed: record

Run 60 recorded the engine. Its one failure was ``levels``, because the tile's report
of run 59 said FAIL:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mxu_tile: build/signoff/mxu_tile_spare/report.json says FAIL
   figures: synth_cells=10844 cell_area_um2=3229 power_mw=128.8 setup_slack_ns=0.022984 hold_slack_ns=0.013409 plane_rate=0.96624
   SIGNOFF FAIL mxu_top_spare (not signed off): 28 passed; failed: levels

The tile's classes, from the endpoint slacks of the sign-off sessions at SS and FF in
func mode, against release 1.1's tile (release run 49), in ps. A class is named by its
ends: the carry-save tree ends at ``row_unsigned_q``, the loop at the column's
``acc``, the saturating add at ``accumulator_q`` and ``store_q``, and the port classes
start or end at their ports.

.. code-block:: text

   class                       setup 1.1  setup 1.2  hold 1.1  hold 1.2
   stage 1, carry-save tree    +46.8      +38.0      +54.0     +56.5
   stage 2, accumulator loop   +55.0      +53.9      +19.3     +24.1
   stage 3, saturating add     +67.2      +82.8      +34.9     +45.4
   w_ pins to registers        +58.3      +54.0      +7.8      +11.0
   registers to e_ pins        +125.9     +143.3     +26.5     +27.4
   scan_en (600 ps)            +44.8      +37.3      +26.5     +21.8
   rst_n (600 ps)              +185.5     +150.5     +23.1     +34.2
   scan_in                     +34.1      +23.6      +6.4      +10.6
   every end                   +34.1      +23.6      +6.4      +10.6

The spares sit at the column registers and among the chain and activation registers,
and the tile's worst end moved to ``scan_in[0]`` into the first flop of chain 0, which
the walk now reaches from the pin in one hop across the band (+23.6 ps against the
730 ps budget). Hold improved everywhere but on ``scan_en``. The tile leaks 10.3 uW at
TT against 10.4 uW, because its 1,800 fewer hold buffers leak more than its spares, and
takes 5.37 mW on the workload against 5.32 mW. Its static IR drop is 0.28% against
0.19%.

Run 62 recorded the tile, with every check passing:

.. code-block:: text

   figures: synth_cells=13583 cell_area_um2=2818.1 power_mw=5.3651 setup_slack_ns=0.023555 hold_slack_ns=0.010572
   SIGNOFF PASS mxu_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The levels were then run with the release bars, the engine first, whose ``levels``
check reads the tile's report of run 62:

.. code-block:: text

   SIGNOFF PASS mxu_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults      (run 64)
   SIGNOFF PASS mxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (run 65)

The engine's mutant score with the release bars is 29 of 30, 20 of 20 in control, and
its coverage 100% of lines and 99.7% of branches. The tile's is 30 of 30 and 17 of 20
in control, with tile mutants 93, 102 and 106 surviving the engine testbench as in
release 1.1; without the release bars the tile testbench catches them (run 62). Each sign-off run took 32 to 38 min
on this machine at 6 or 8 cores (runs 60, 62 and 64).

6 Checks (run 61)
=================

``make spare-checks`` passed every check on run 58's layouts:

.. code-block:: text

   flat-ss  flat-ff  skew-ss  skew-ff  hold-buffers  vt-mix  plane-latency  scan-shift
   reset-four-state  floorplan-tile  floorplan-top  drop-in  spare-cells   CHECKS PASS

   PASS  setup worst neighbor path   203.6 ps  (act, launch -> tile 0)
   PASS  setup worst flat path        26.6 ps  tile 5 plane_q -> row_unsigned_q
   PASS  hold  worst neighbor path    39.6 ps  (plane, launch -> tile 0)
   PASS  hold  worst flat path        13.0 ps  tile 0 accumulator_q[20] -> accumulator_q[21]/SI
   PASS  SS total skew         25.2 ps  (limit 100) over 34329 registers
   PASS  hold buffer share 2.28% of the cell area (limit under 8%)
   PASS  utilization            56.0% (plan 58%, limit 58%)
   PASS  utilization            51.5% (plan 52%, limit 52%)
   PASS  scan_chains            10 chains, clk chains 4.2% apart (limit 10.0%)
   PASS  tile     pin shapes   0 pins differ in layer or place
   PASS  engine   pin shapes   0 pins differ in layer or place
   PASS  engine   feed VDD     120 points (release 120)
   PASS  distance  largest 22.92 um from a register to the nearest spare of a type (limit 25 um), 3713 registers
   PASS  distance  largest 41.82 um from a register to the nearest spare of a type (limit 50 um), 4599 registers

The neighbor setup of the activation hop from the launch registers into tile 0 fell
from 259.5 to 203.6 ps, because the launch registers moved around the two clusters at
the launch unit. The SRAM clock pins are 35.1 to 51.3 ps ahead of the engine's
registers at SS. The spare-cell check counted 16 clusters of 208 cells in the tile and 24 of 312 in
the engine as planned, every cell within 1.84 um of its cluster's centroid, 336 and 528
spare inputs on their own tie nets, every logic spare's output open, and the 16 and 48
spare flops stitched, 4 of the engine's on ``aclk``. The engine's farthest register
from a spare is in the activation writer's data (41.4 um to an inverter), and its
``aclk`` registers lie within 12.2 um of an ``aclk`` spare flop. The check failed, with
exit 1, on a copy of the tile's DEF with one inverter moved 30 um, and, in its first
version, on copies with a spare removed, an output connected and an input moved off its
tie net.

The stitched spare tile's netlist was proven equal to the RTL with scan held off, as
CI does (``make GRADE=spare ci-tile-equivalence``), the spare flops counting as free
registers, and the tile's CI checks of both modes found no unconstrained end and no
unmatched constraint. ``make spare-views-compare`` held the engine's Liberty models
to its routed netlist within 2.8 ps at every boundary path, never more optimistic.

7 Release levels and CI (runs 63, 66 and 68)
============================================

The scripts that release 1.2 changes and that release 1.1 and the 1.1 GHz grade share
are the tile's stitch stage, whose walk runs only where ``TILE_SCAN_BRANCH_PENALTY`` is
set, and the tile and engine make files, where the stitch stage now reads the database
that ``TILE_STITCH_INPUT`` or ``TOP_STITCH_INPUT`` names. Run 63 rebuilt release 1.1's
tile and the grade's tile in the working build with these scripts: the stitched DEF,
the final DEF, the GDS, the netlist and the three Liberty views of each came out byte
for byte as before. The engines read those views and no changed script, so their
stages were not rerun. The release run (run 69) showed the same through the
``record`` check of every configuration.

CI on commit ``f502859`` in a fresh clone with an empty HOME passed every step in
1,135 s (run 66), beside the engine's sign-off run of run 64. The function checks took
1,038 s, the grade's flow steps 732 s and the spare levels' 356 s, the spare tile's
stitched netlist proven equal to the RTL in 9 s:

.. code-block:: text

   spare-tile-flow        PASS     20 s
   spare-top-flow         PASS    105 s
   spare-tile-equivalence PASS      9 s
   spare-tile-early       PASS     80 s
   spare-top-early        PASS    113 s
   spare-floorplan        PASS     29 s
   function               PASS   1038 s
   ci: 15 passed, 0 failed
   CI PASS

CI on commit ``5b71c6b``, which changed only documents since, passed again in a fresh
clone in 858 s on an otherwise idle machine (run 68).

8 The spare part of make signoff (run 67)
=========================================

``make spare-signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` ran the spare part of
``make signoff`` on the working build, with its build under the build lock and its two
sign-off runs under the sign-off lock, in 1 hour 11 minutes:

.. code-block:: text

   mxu_tile_spare   SIGNOFF PASS mxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_spare    SIGNOFF PASS mxu_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks           PASS
   DESIGN SIGNED OFF

9 The release run (run 69)
==========================

Release 1.2's commit ``feb2034`` was cloned beside the locked limits, the locked files
were copied in with ``rsync -rl --exclude pending``, which changed no tracked file, and
``make signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` ran from an empty build folder.
It built release 1.0's tile and engine, release 1.1's ECO, the grade's tile and engine
and the spare tile and engine from RTL to GDS, then ran the three parts side by side,
one build and one sign-off run at a time, in 3 hours 43 minutes on this machine (wall
time 3:42:47). CI ran on the same commit during
its first 17 minutes (run 70).

.. code-block:: text

   mxu_tile         SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_eco      SIGNOFF PASS mxu_top_eco: 32 passed; not applicable: antenna, rebuilt
   mxu_tile_1100    SIGNOFF PASS mxu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_1100     SIGNOFF PASS mxu_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   mxu_tile_spare   SIGNOFF PASS mxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_spare    SIGNOFF PASS mxu_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks           CHECKS PASS
   checks_1100      CHECKS PASS
   checks_spare     CHECKS PASS
   DESIGN SIGNED OFF

``lock`` and ``record`` passed at all six levels, so release 1.1's levels gave the
figures of run 26, the grade's those of runs 35 and 43, and the spare levels those of
runs 60 and 62. The changed engine's ``faults`` check caught all five ``irq`` faults
(654 s) and its ``frozen`` check held the ECO to release 1.0's engine (6 of 6 items).
The figures of the sign-off command for the spare levels, as it printed them:

.. code-block:: text

   mxu_tile_spare setup_slack_ns=0.023555 hold_slack_ns=0.010572 power_mw=5.3651 synth_cells=13583 cell_area_um2=2818.1
   mxu_top_spare  setup_slack_ns=0.022984 hold_slack_ns=0.013409 power_mw=128.8  synth_cells=10844 plane_rate=0.96624

Every level came out of the clean build byte for byte as in the working build: the
synthesized netlist, final DEF, GDS and final netlist of all seven layouts, and 97 of
the 98 views, parasitics and constraint files in the level folders. The one that
differed was the copy of release 1.0's engine constraints in ``build/mxu_top/``, where
the working build still held the copy made before the period was taken from
``CLK_PERIOD_PS``. It sets the same 1,000 ps, and the engine's DEF and GDS were equal.
Every log of ``make checks``, ``make grade-checks`` and ``make spare-checks`` equalled
the working build's but for its times.

Each figure of the README's three targets tables was compared with this run's reports
and check logs. The figures of releases 1.1 and 2.0 came out as run 49 gave them. The
table below gives release 1.2's, with the README's value and this run's.

.. code-block:: text

   figure                                   README               run 69
   tile setup, hold                         +23.6, +10.6 ps      +23.6, +10.6 ps
   engine setup, hold                       +23.0, +13.4 ps      +23.0, +13.4 ps
   spare and tie cells, tile                16, 176, 32          16 clusters, 208 cells
   spare and tie cells, engine              24, 264, 48          24 clusters, 312 cells
   register to nearest spare                22.9, 41.8 um        22.92, 41.82 um
   inputs tied, outputs open, flops         336, 176, 16         336, 176, 16
                                            528, 216, 48         528, 216, 48
   drop-in                                  equal                equal
   neighbor paths, setup and hold           203.6, 39.6 ps       203.6, 39.6 ps
   worst flat path, setup and hold          +26.6, +13.0 ps      +26.6, +13.0 ps
   plane rate, plane latency                0.966, 9             0.96624, 9
   skew in a tile, flat SS, FF              10.8, 25.2, 22.3     10.8, 25.2, 22.3 ps
   tile pins, engine from tiles             1.5, -7.7 ps         1.5, -7.7 ps
   SRAM clock advance                       35.1 to 51.3 ps      35.1 to 51.3 ps
   hold buffers, SLVT                       2.28%, 0%, 0%        2.28%, 0%, 0%
   utilization tile, engine                 56.0%, 51.5%         56.0%, 51.5%
   outline                                  5,464.4, 89,237 um2  5,464.4, 89,237 um2
   channels                                 8.016 um             8.016 um
   IR drop tile, engine                     0.28%, 1.23%         0.2826%, 1.2247%
   scan chains                              466/467, 4.2%, 150   466/467, 4.2%, 150
   power                                    5.37, 128.8 mW       5.3651, 128.8 mW
   cells synthesized, routed                13,583, 18,806;      13,583, 17,605 + 1,201 taps;
                                            10,844, 22,395       10,844, 22,395
   coverage                                 100/100, 100/99.7    100/100, 100/99.69
   mutants                                  30, 17; 29, 20       30, 17; 29, 20

Every figure compared came out as the README gives it but one. The engine's IR drop
was 1.2247% here as in runs 60 and 67, so the README, the integration notes and the
release notes had rounded it wrongly to 1.23%; they now give 1.22%. The tile's mutant
figure is that of the release bars, which count the engine testbench alone, so tile
mutants 93, 102 and 106 survive as in release 1.1. The README's figures that this run
did not give again are the CI times and, in the status text, the time of run 67.

10 CI on the release commit (run 70)
====================================

In a fresh clone of ``feb2034`` with an empty HOME, started one minute after the
release run and beside its builds and first sign-off runs, ``.ci/run`` passed every
step in 983 s:

.. code-block:: text

   spare-tile-flow        PASS     16 s
   spare-top-flow         PASS    131 s
   spare-tile-equivalence PASS     11 s
   spare-tile-early       PASS     81 s
   spare-top-early        PASS    128 s
   spare-floorplan        PASS     28 s
   function               PASS    940 s
   ci: 15 passed, 0 failed
   CI PASS

11 Not run, and limits
======================

No metal-only change was made on a spare level in these runs, so the rules of
Monteria-MXU Specification, section 13.6, and the check's ``SPARE_USED`` input were
untried on a real fix. Release 1.3 made the first (Monteria-MXU Runs, record of release
1.3). The trial's engine distance was first read wrong (section 1), and the hold margin
trials of run 55 ran in a scratch folder only. ``make views``, ``make grade-views`` and
``make spare-views`` were not run as such from the clean checkout. The views that the
release run built for sign-off and the checks (the tiles' LEF, Liberty and parasitics,
and the spare engine's Liberty) equalled the working build's, and the spare-cell maps
were written by the checks.
