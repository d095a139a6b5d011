.. ===========================================================================
.. grade_1100.rst
.. Run record of the 1.1 GHz grade
.. ===========================================================================

==============================================
Runs 30 to 50: The 1.1 GHz grade, release 2.0
==============================================

The grade closes the tile and the engine with ``clk`` at 909 ps, in release 1.1's
outline and pins (Monteria-MXU Specification, section 12). It is built by ``make
GRADE=1100`` in ``build/mxu_tile_1100`` and ``build/mxu_top_1100`` with the settings of
``flow/grade_1100/``, and signed off as ``mxu_tile_1100`` and ``mxu_top_1100``.

1 Trial synthesis (run 30)
==========================

The tile was synthesized with the constraints at 1,000 ps and at 909 ps, both with
LVT and RVT, and at 909 ps with SLVT added, each with the flow's 10% late derate and
ideal clocks. The engine was synthesized at 909 ps with SLVT, on the grade tile's views.

.. code-block:: text

   run                       cells   registers  area um2   worst ps   TNS ps
   tile 1,000 ps, L R        13,583  3,713      2,216.7    -59.0      -2,714
   tile 909 ps, L R          13,809  3,713      2,251.9    -73.3      -3,834
   tile 909 ps, L R SL       13,522  3,713      2,216.1    -61.8      -7,873
   engine 909 ps, L R SL     10,851  4,599      n/r        -18.1      -18.1

At 1.0 GHz the same estimate of -59.0 ps became +34.4 ps once placed, so the 12.8 ps
that the tile lost at 909 ps with SLVT pointed at closure by layout and not by a
change of the RTL. Synthesis took 861 SLVT cells in the tile. Its worst path was the
column's carry-save tree, ``plane_q`` through eight ``FAx1`` cells into
``row_unsigned_q``.

2 Flows (runs 31 and 32)
========================

``make grade-tile`` and ``make grade-top grade-top-views`` ran the flows with the grade's
settings. Each stage's report gives, for the tile and then the engine:

.. code-block:: text

   tile           cells   area um2  util %  setup ps  TNS ps  hold ps  hold buffers
   7_place        18,094  2,818.0   55.3    -6.3      -6.3    +1.8     n/a
   8_clock_tree   19,821  2,934.8   57.6    -6.2      -36.9   +8.9     2,355
   9_global_route 20,315  2,957.9   58.1    -9.7      -41.1   +15.1    2,849
   10_route       20,315  2,957.9   58.1    +3.3      0       +12.3    2,849
   11_eco         repaired nothing: func_slow +4.8, func_fast hold +12.0

   engine         cells   area um2  setup ps  hold ps  hold buffers
   7_place        32,684  61,155.3  +21.3     +15.1    n/a
   8_clock_tree   33,021  61,163.9  +19.4     +12.6    662
   9_global_route 35,555  61,338.0  +21.2     +15.2    1,425
   10_route       35,555  61,338.0  +28.3     +10.9    1,425
   11_eco         repaired nothing: func_slow +26.7, func_fast hold +14.2

Both routed with no router marker and no antenna violation, and global routing had no
overflow. The engine's floorplan reported the release's outline, 648.054 um by 137.7
um with the loader strip at 24.048 um, and the engine's cells in it come to 21,426
without taps and fillers.

The tile's placement had 4,005 SLVT cells, 23.7% of its logic cells, close to the 25%
limit, and the routed tile 2,237, or 11.7%. The later stages' repairs, on better
estimates of the wires and the tree, gave time back and took SLVT cells out again.
The engine took 331 SLVT cells (1.5%).

The flows ran before the closure plan was written and reviewed. The review's findings
(Monteria-MXU Design Review, section 5) asked for no change of the layout, and the runs
below are on these databases.

3 Tile sign-off (runs 33 and 35)
================================

``signoff run signoff/mxu_tile_1100.toml`` passed every check but ``record`` in run 33,
which failed only because ``runs/signoff.csv`` held no row for the grade yet. Run 35
repeated it with ``--record`` on the same databases:

.. code-block:: text

   SIGNOFF PASS mxu_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=13522 cell_area_um2=2922.9 power_mw=6.0428 period_ns=0.909 setup_slack_ns=0.006792 hold_slack_ns=0.011244

The tile's classes, timed again in the sessions that sign-off wrote, closed as below.
Each 1.0 GHz figure is release 1.1's tile at 1,000 ps, and each 1.1 GHz figure the
grade's at 909 ps, in ps.

.. code-block:: text

   class                       setup 1.0 GHz  setup 1.1 GHz  hold 1.0 GHz  hold 1.1 GHz
   stage 1, carry-save tree    +46.8          +22.0          +54.0         +50.2
   stage 2, accumulator loop   +55.0          +13.5          +19.3         +14.4
   stage 3, saturating add     +67.2          +40.8          +34.9         +40.6
   w_ pins to registers        +58.3          +31.1          +7.8          +11.2
   registers to e_ pins        +125.9         +124.4         +26.5         +29.7
   scan_en (600 ps)            +44.8          +6.8           +26.5         +25.1
   rst_n (600 ps)              +88.2          +43.8          +23.1         +23.4
   scan_in                     +34.1          +18.4          +6.4          +12.9
   every end                   +34.1          +6.8           +6.4          +11.2

The classes closed by SLVT cells on their worst paths, not by fewer levels: the
accumulator loop still has 23 levels and the saturating add 19 to 21. The carry-save
tree's worst path at 1.0 GHz now holds 5 SLVT cells among 15 and takes 166 ps less,
and the ``w_`` class's 7 among 10 and 90 ps less. The accumulator loop's worst path
gained least, 18 ps in its logic, and is the tile's tightest class now. The tile has 2,237 SLVT cells, 11.7% of its logic
cells, leaks 44.8 uW at TT against 10.4 uW at 1.0 GHz, and takes 6.04 mW on the
workload at 1.1 GHz against 5.32 mW. Its hold buffers take 6.00% of its cell area
and its cells and taps 58.1% of its core, which section 5 of the design review
lists.

4 Checks and the drop-in pins (runs 34, 36 and 39)
==================================================

``make grade-checks`` of run 34 passed every check but the drop-in comparison, which
found the engine's LEF different from release 1.1's:

.. code-block:: text

   FAIL  engine   pin shapes   91 pins differ in layer or place: ['aclk', 'aresetn', 'irq', 's_axi_araddr[0]']
   DROP-IN FAIL

The engine's floorplan places the north-west pins (AXI4-Lite, ``irq``, ``aclk``,
``aresetn`` and the engine's scan ports) with the pin placer inside regions, and its
choice follows the netlist, which the grade's synthesis changed. The floorplan stage
now takes every signal pin's layer and shape from release 1.0's floorplan DEF where a
grade names it (``TOP_PIN_SOURCE``), and fails on a pin that the DEF lacks or places
otherwise than facing north. Run 36 ran the engine again from the floorplan: the
floorplan's PINS section equals release 1.0's line for line, and the routed engine
met +22.6 ps of setup and +13.4 ps of hold on the ECO stage's extraction.

Run 39 ran every check again on the engine of run 38 (section 5) and passed:

.. code-block:: text

   PASS  setup worst neighbor path   251.2 ps  (act, launch -> tile 0)
   PASS  setup worst flat path         8.7 ps  g_tile[0].u_tile/stage1_first$_DFF_P_/QN -> g_tile[0].u_tile/g_column[0].u_column.acc[20]$_DFFE_PP_/D
   PASS  hold  worst neighbor path    35.0 ps  (plane, launch -> tile 0)
   PASS  hold  worst flat path        12.7 ps  (FF, scan input of tile 1's accumulator)
   PASS  SS total skew         16.3 ps  (limit 100) over 34157 registers
   PASS  FF total skew         15.3 ps  (limit 100) over 34157 registers
   PASS  hold buffer share 6.00% of the cell area (limit under 8%)
   PASS  tile   SLVT  11.7% of 19114 cells (limit 25%): 5271 LVT, 11606 RVT, 2237 SLVT
   PASS  top    SLVT   1.7% of 21435 cells (limit 25%): 1492 LVT, 19578 RVT, 365 SLVT
   PASS  flat   SLVT  10.5% of 174347 cells (limit 25%): 43660 LVT, 112426 RVT, 18261 SLVT
   PASS  plane latency 9 cycles to tile 7 (limit 11)
   PASS  utilization            58.1% (plan 58%, limit 60%)
   PASS  utilization            51.3% (plan 52%, limit 54%)
   DROP-IN PASS
   CHECKS PASS

The SRAM clock pins are 18.2 to 44.7 ps ahead of the engine's registers at SS and 16.4
to 35.1 ps at FF, against about 40 ps planned and 36.4 to 48.3 ps at SS in release 1.1,
because the engine's tree was built anew at the grade.

5 The engine's first sign-off and the constant-net slew (runs 37 and 38)
========================================================================

Run 37 signed off the engine of run 36 with ``--record`` and was stopped after these
findings, so it wrote no figures:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 41 pins over; worst rebuffer361/A 0.3253 ns (at most 0.32)
   FAIL  bench        14 of 16 items passed
         fail run/test=busy,irq_after: ... JOB_DONE: irq seen 32 aclk edges after the anchor in one trial and 33 in another
         fail clock/aclk: period_ns is 2.0; the runs applied 1.81, 1.812, 1.814, 1.818, 1.822 and 1 more ns
   FAIL  power        3 of 4 items passed
         fail period/aclk: the workload test=workload runs aclk at 1.824 ns, and the mode func signs it off at 2 ns

The slew miss is on one net, the loader's scan enable, which a ``BUFx2`` drives into 31
scan-enable pins and ten buffers. Case analysis holds ``scan_en`` constant in both
modes, so the layout tool's repairs and its slew report pass such nets over, while
sign-off times their slew. The ECO stage now builds, where a level asks
(``TOP_ECO_CASE_SLEW``, 310 ps in the grade), a slow scene without case analysis,
counts the pins over the limit there and steps up their drivers. In run 38 it stepped
up one buffer and rerouted two nets, from 41 pins over to none, with timing
unchanged:

.. code-block:: text

   outcome                  repaired, layout changed
   cells_resized            1
   nets_rerouted            2
   router_markers           0
   constant_net_slew        41 before, 0 after, 1 drivers stepped up

The bench and power findings came from the testbench, whose ``irq`` trials assumed a
fixed clock phase and whose ``aclk`` followed ``clk``. The testbench patch now aligns
every trial to the first one's phase and takes ``+aclk_ns`` (run 46, in the record of
runs 24 to 29 and 46, section 11), and the grade's twelve runs take ``+aclk_ns=2.0``.

6 The engine's sign-off (run 43)
================================

Run 43 signed off the engine of run 38 with ``--record``, with the testbench patch of
run 46 and the grade's runs at ``+aclk_ns=2.0``:

.. code-block:: text

   SIGNOFF PASS mxu_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=10833 die_area_um2=89237 cell_area_um2=3179 wire_length_um=3.3417e+05 power_mw=137.62 period_ns=0.909 setup_slack_ns=0.023285 hold_slack_ns=0.009207 plane_rate=0.96624

The engine's classes, timed again in the sessions that sign-off wrote, are listed
below in ps against release 1.1's engine at 1,000 ps (setup at SS, hold at FF).
Figures through the SRAMs rest on their typical-only view and are estimates.

.. code-block:: text

   class                            setup 1.0 GHz  setup 1.1 GHz  hold 1.0 GHz  hold 1.1 GHz
   SRAM reads into launch registers +357.6         +226.4         +143.3        +150.0
   registers into SRAM inputs       +293.7         +234.5         +20.7         +23.4
   loader and activation writer     +134.4         +112.5         +16.0         +19.7
   sequencer                        +129.1         +103.9         +28.3         +18.0
   launch registers from logic      +150.8         +161.4         +33.7         +24.2
   output stage                     +177.9         +160.7         +22.9         +25.6
   wt_ inputs (450 ps)              +106.1         +35.4          +16.5         +9.2
   act_ inputs (450 ps)             +26.8          +61.4          +21.3         +15.9
   res_ready (500 ps)               +85.5          +30.9          +31.9         +26.7
   wt_ready, act_ready, res_ out     +136.1         +76.4          +59.0         +54.0
   AXI4-Lite in and out (aclk)      +756.5         +751.6         +14.6         +14.6
   aresetn to the AXI ready outputs +20.3          +23.3          n/a           n/a
   every end                        +20.3          +23.3          +13.3         +9.2

The ``act_valid`` input that the plan found 64.2 ps short now keeps +61.4 ps, and the
``wt_`` inputs, which kept 106.1 ps at 1.0 GHz, are the engine's tightest clk class
with +35.4 ps of setup and its tightest hold end with +9.2 ps.

The layout picture below is the routed grade engine of run 38, drawn by the flow's
own picture stage.

.. image:: grade_engine.png

7 Views (run 44)
================

``make grade-views-compare`` compared the grade engine's Liberty models with its routed
netlist at the boundary ports and ``irq``, with the functional hand-off constraints.
Every port agreed within 5.3 ps, the model the more pessimistic wherever the two
differed by more than 0.1 ps. The rows that bound the grade were:

.. code-block:: text

   Port             Dir  Check     Liberty     Routed Difference
   res_ready        in   setup        52.6       52.5       +0.1
   wt_data[127]     in   setup        53.7       53.9       -0.2
   act_valid        in   setup        68.1       73.4       -5.3
   irq              out  setup       907.3      907.4       -0.2
   wt_data[127]     in   hold         12.7       12.7       -0.0
   s_axi_awvalid    in   hold         19.1       21.9       -2.8
   VIEWS COMPARE PASS

8 Release 1.1 rebuilt with the shared scripts (run 42)
======================================================

The grade changed scripts that release 1.1 shares: the constraints read the period
from ``CLK_PERIOD_PS``, the engine's floorplan can fix the loader strip and copy its
pins, and the ECO stage can time constant nets. Each change keeps release 1.1's
behaviour where its setting is unset, and the constraints written back by the timer
were byte-identical to the old ones for the tile in both modes and the engine in
func mode. ``make tile top eco-gds`` then rebuilt release 1.0's tile and engine and
release 1.1's changed engine with the new scripts, and every file compared came out
byte for byte as before:

.. code-block:: text

   same mxu_tile/1_synth.v       same mxu_tile/final.def       same mxu_tile/final.gds
   same mxu_top/1_synth.v        same mxu_top/2_floorplan.def  same mxu_top/final.def
   same mxu_top/final.gds        same mxu_top_eco/1_synth.v    same mxu_top_eco/final.def
   same mxu_top_eco/final.gds

Run 45 ran the changed engine's function checks and its five faults with the new
testbench patch, ``signoff run signoff/mxu_top_eco.toml --only
design,bench,coverage,mutants,faults -j 4``, in 33 minutes on a loaded machine:

.. code-block:: text

   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 422 s
   PASS  coverage     3 of 3 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 928 s
   PASS  faults       5 of 5 items passed, 1032 s

The faults check had taken 3,691 s with the testbench patch of release 1.1 (run 28).

9 CI (runs 40, 41 and 48)
=========================

In a fresh clone of ``95e3e27`` with an empty HOME, ``.ci/run`` ran the function
checks and then the flow steps of release 1.0's levels and of the grade's, one after
another, and passed in 1,933 s (run 40), with the function step at 1,019 s, on a
machine that was also running the engine's first sign-off. CI then gained its present
form: the function checks run in the background from the start, and only the grade's
levels run the flow steps. A fresh clone of ``9493547`` passed in 962 s (run 41):

.. code-block:: text

   tools                  PASS      3 s
   model                  PASS     23 s
   grade-tile-flow        PASS     22 s
   grade-top-flow         PASS    313 s
   grade-tile-equivalence PASS     11 s
   grade-tile-early       PASS     85 s
   grade-top-early        PASS    117 s
   grade-floorplan        PASS     28 s
   function               PASS    962 s
   CI PASS

The machine was running the grade's checks and a testbench verification at the same
time. A fresh clone of ``5281248``, on a machine that ran nothing else, passed in 888 s
(run 48), with the flow steps done in 555 s beside the function checks.

10 The grade with the release bars (run 47)
===========================================

``make grade-signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` signed off both grade
levels with the release bars on the working build, where nothing was rebuilt but the
tile's hand-off constraints, and ran ``make grade-checks`` on them, in 78 minutes:

.. code-block:: text

   mxu_tile_1100    SIGNOFF PASS mxu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_1100     SIGNOFF PASS mxu_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks           PASS
   DESIGN SIGNED OFF

``lock`` and ``record`` passed at both levels. With the release bars the tile's mutants
count the engine testbench alone, and tile mutants 93, 102 and 106 survive it, as in
release 1.1, so the tile catches 30 of 30 and 17 of 20 in control. The engine's one
survivor is release 1.0's ``act_has_block`` mutant.

11 The release run (run 49)
===========================

Release 2.0's commit ``ca6f62e`` was cloned beside the locked limits, the locked files
were copied in with ``rsync -rl --exclude pending``, which changed no tracked file, and
``make signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` ran from an empty build folder. It built
release 1.0's tile and engine, release 1.1's ECO and the grade's tile and engine from
RTL to GDS, signed off release 1.1's two levels and the grade's two with the release
bars, and ran ``make checks`` and ``make grade-checks``, in 3 hours 42 minutes on
this machine (1 hour 52 minutes for release 1.1's part). CI ran on the same commit
during the first 17 minutes (run 50).

.. code-block:: text

   mxu_tile         SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_eco      SIGNOFF PASS mxu_top_eco: 32 passed; not applicable: antenna, rebuilt
   mxu_tile_1100    SIGNOFF PASS mxu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_1100     SIGNOFF PASS mxu_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks           CHECKS PASS
   checks_1100      CHECKS PASS
   DESIGN SIGNED OFF

``lock`` and ``record`` passed at all four levels, so release 1.1's rebuilt levels gave
the figures of run 26 and the grade's those of runs 35 and 43. The changed engine's
``faults`` check caught all five ``irq`` faults (406 s), and its ``frozen`` check held
the ECO to release 1.0's engine. The figures of the sign-off command, as it printed
them:

.. code-block:: text

   mxu_tile       setup_slack_ns=0.03407  hold_slack_ns=0.006369 power_mw=5.3246 synth_cells=13583 cell_area_um2=2895.4
   mxu_top_eco    setup_slack_ns=0.020283 hold_slack_ns=0.013287 power_mw=128.2  synth_cells=10848 plane_rate=0.96624
   mxu_tile_1100  setup_slack_ns=0.006792 hold_slack_ns=0.011244 power_mw=6.0428 synth_cells=13522 cell_area_um2=2922.9
   mxu_top_1100   setup_slack_ns=0.023285 hold_slack_ns=0.009207 power_mw=137.62 synth_cells=10833 plane_rate=0.96624

Each figure of the README's two targets tables was compared with this run's reports.
The table below gives the figures that the run measured again, the README's value and
this run's.

.. code-block:: text

   figure                                   README             run 49
   1.0 GHz tile setup, hold                 +34.1, +6.4 ps     +34.1, +6.4 ps
   1.0 GHz engine setup, hold               +20.3, +13.3 ps    +20.3, +13.3 ps
   1.0 GHz neighbor paths, setup and hold   259.5, 39.9 ps     259.5, 39.9 ps
   1.0 GHz flat skew SS, FF                 22.6, 28.7 ps      22.6, 28.7 ps
   1.0 GHz tile skew, pin spread, engine    17.3, 1.4, -7.1    17.3, 1.4, -7.1 ps
   1.0 GHz SRAM clock advance               36.4 to 48.3 ps    36.4 to 48.3 ps
   1.0 GHz hold buffers, SLVT               5.87%, 0%, 0%      5.87%, 0%, 0%
   1.0 GHz utilization tile, engine         57.5%, 51.3%       57.5%, 51.3%
   1.0 GHz channels, plane latency          8.016 um, 9        8.016 um, 9
   1.0 GHz scan chains                      464/465, 4.7%, 146 464/465, 4.7%, 146
   1.0 GHz power, plane rate                5.32, 128.2 mW     5.32, 128.2 mW, 0.966
   1.0 GHz synthesized cells                13,583, 10,848     13,583, 10,848
   1.0 GHz IR drop tile, engine             0.19%, 1.34%       0.19%, 1.34%
   1.0 GHz coverage, mutants                100/100, 100/99.7  100/100, 100/99.7
                                            30, 17; 29, 20     30, 17; 29, 20
   1.1 GHz tile setup, hold                 +6.8, +11.2 ps     +6.8, +11.2 ps
   1.1 GHz engine setup, hold               +23.3, +9.2 ps     +23.3, +9.2 ps
   1.1 GHz neighbor paths, setup and hold   251.2, 35.0 ps     251.2, 35.0 ps
   1.1 GHz worst flat path, setup and hold  +8.7, +12.7 ps     +8.7, +12.7 ps
   1.1 GHz flat skew SS, FF                 16.3, 15.3 ps      16.3, 15.3 ps
   1.1 GHz tile skew, pin spread, engine    11.9, 2.3, -2.0    11.9, 2.3, -2.0 ps
   1.1 GHz SRAM clock advance               18.2 to 44.7 ps    18.2 to 44.7 ps
   1.1 GHz hold buffers                     6.00%              6.00%
   1.1 GHz SLVT tile, engine, flat          11.7, 1.7, 10.5%   11.7, 1.7, 10.5%
   1.1 GHz utilization tile, engine         58.1%, 51.3%       58.1%, 51.3%
   1.1 GHz channels, plane latency          8.016 um, 9        8.016 um, 9
   1.1 GHz drop-in                          equal              equal, 14 items
   1.1 GHz power, plane rate                6.04, 137.6 mW     6.04, 137.6 mW, 0.966
   1.1 GHz IR drop tile, engine             0.35%, 1.52%       0.35%, 1.52%
   1.1 GHz cells synthesized, placed        13,522, 19,114;    13,522, 19,114;
                                            10,833, 21,435     10,833, 21,435
   1.1 GHz coverage, mutants                100/100, 100/99.7  100/100, 100/99.7
                                            30, 17; 29, 20     30, 17; 29, 20

Every figure compared came out as the README gives it, and the changed engine again
had 3 cells added and none moved or removed. The README's figures that this run did
not give again are the ``irq`` timing at the pin, which comes from release 1.1's views
(run 26), the ECO's 8 rerouted nets and the CI times. The mutant counts are those of
the release bars, where the tile's count the engine testbench alone (tile mutants 93,
102 and 106 survive it at both grades) and the engine's one survivor is
``act_has_block``. The engine's branch coverage is 99.69%.

12 CI on the release commit (run 50)
====================================

In a fresh clone of ``ca6f62e`` with an empty HOME, started two minutes after the
release run and beside its flows and first sign-off, ``.ci/run`` passed every step in
1,026 s:

.. code-block:: text

   tools                  PASS      3 s
   model                  PASS     31 s
   grade-tile-flow        PASS     26 s
   grade-top-flow         PASS    320 s
   grade-tile-equivalence PASS     10 s
   grade-tile-early       PASS    122 s
   grade-top-early        PASS    163 s
   grade-floorplan        PASS     40 s
   function               PASS   1026 s
   ci: 9 passed, 0 failed
   CI PASS

13 Not run, and limits
======================

* Release 1.1's ``irq`` timing at the pin, which comes from its views, was not built
  again by the release run, since ``make signoff`` does not make views.
* The flows of runs 31 and 32 ran before the closure plan was written and reviewed.
* The first engine sign-off (run 37) was stopped once its findings were known, so its
  figures were not kept.
