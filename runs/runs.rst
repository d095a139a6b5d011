.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

===================
Monteria-MXU Runs
===================

Each row below is one run of the flow or of the sign-off command, in the
order they were made. Setup figures are worst slack at SS (0.63 V, 100 C)
with 5% derates and 30 ps of uncertainty, and hold is worst slack at FF.
A slack of 0 or more meets. Runs that decided something have a record of
their own, named in the last column.

== =========================== ========= ======== ======== ===== ======== === ====== ======== ======================
No Run                         Stage     WNS (ps) TNS (ps) Hold  Overflow DRC Cells  Area um2 Record
== =========================== ========= ======== ======== ===== ======== === ====== ======== ======================
1  Tile trial synthesis        synthesis +4 (est) 0        n/a   n/a      n/a 13,065 2,034    tile_trial_synthesis
2  Tile flow, first placement  placement +34.4    0        +12.8 n/a      n/a 17,302 2,733    tile_first_layout
3  Tile back end               route     +34.4    0        +8.6  0        0   20,294 2,930    tile_first_layout
4  Tile whole sign-off         sign-off  +34.1    0        +6.4  0        0   20,294 2,895    tile_signoff_1
5  Engine first placement      placement +17.4    0        +15.2 0.0997   n/a 21,046 3,172    engine_first_placement
6  Engine back end             route     +15.6    0        +14.8 0        0   22,187 3,232    engine_back_end
7  Engine whole sign-off       sign-off  +23.2    0        +14.0 0        0   22,191 3,232    engine_signoff_1
8  Tile sign-off, recorded     sign-off  +34.1    0        +6.4  0        0   20,294 2,895    tile_signoff_2
9  Engine sign-off, recorded   sign-off  +23.0    0        +14.2 0        0   21,951 3,211    engine_signoff_2
10 Clean-checkout make signoff sign-off  +23.0    0        +14.2 0        0   21,951 3,211    clean_signoff
11 Tile final sign-off         sign-off  +34.1    0        +6.4  0        0   20,294 2,895    final_signoff
12 Engine final sign-off       sign-off  +23.0    0        +14.2 0        0   21,951 3,211    final_signoff
13 Engine, chain 8 by place    route     -9.5     -9.5     +14.0 0        0   n/r    n/r      engine_chain8
14 Engine, setup repair again  route     +20.1    0        +14.0 0        0   21,372 3,156    engine_chain8
15 Tile ECO, clean layout      ECO       +33.1    0        +8.2  0        0   20,294 2,930    eco_stage
16 Engine ECO, clean layout    ECO       +22.8    0        +14.8 0        0   21,951 3,211    eco_stage
17 Tile ECO, no hold repair    ECO       +29.6    0        +15.0 0        0   20,342 2,949    eco_stage
18 Tile ECO, timing sign-off   sign-off  +31.3    0        +12.5 n/a      n/a n/a    n/a      eco_stage
19 Engine views comparison     views     +31.0    0        +9.3  n/a      n/a n/a    n/a      views_compare
20 Tile sign-off, recorded     sign-off  +34.1    0        +6.4  0        0   20,294 2,895    release
21 Engine sign-off, recorded   sign-off  +20.3    0        +13.3 0        0   21,372 3,156    release
22 Release, clean make signoff sign-off  +20.3    0        +13.3 0        0   21,372 3,156    release
23 Release commit, clean run   sign-off  +20.3    0        +13.3 0        0   21,372 3,156    release
24 Engine irq ECO, partial     ECO       +20.3    0        +13.3 0        0   21,375 3,157    eco_irq
25 irq ECO, hold guard 25 ps   ECO       n/r      n/r      n/r   n/r      0   n/r    n/r      eco_irq
26 Tile and changed engine     sign-off  +20.3    0        +13.3 0        0   21,375 3,157    eco_irq
27 Release 1.1, clean run      sign-off  +20.3    0        +13.3 0        0   21,375 3,157    eco_irq
28 irq faults, bench only      sign-off  n/a      n/a      n/a   n/a      n/a n/a    n/a      eco_irq
29 Testbench patch, processes  function  n/a      n/a      n/a   n/a      n/a n/a    n/a      eco_irq
30 Grade trial synthesis       synthesis -61.8    -7,873   n/a   n/a      n/a 13,522 2,216    grade_1100
31 Grade tile flow             ECO       +4.8     0        +12.0 0        0   20,315 2,958    grade_1100
32 Grade engine flow, first    ECO       +26.7    0        +14.2 0        0   21,444 n/r      grade_1100
33 Grade tile sign-off         sign-off  +6.8     0        +11.2 0        0   19,114 2,923    grade_1100
34 Grade checks, first         checks    +8.7     n/a      +12.7 n/a      n/a n/a    n/a      grade_1100
35 Grade tile, recorded        sign-off  +6.8     0        +11.2 0        0   19,114 2,923    grade_1100
36 Grade engine, release pins  ECO       +22.6    0        +13.4 0        0   n/r    n/r      grade_1100
37 Grade engine sign-off       sign-off  n/r      n/r      n/r   0        n/r n/r    n/r      grade_1100
38 Grade engine, slew ECO      ECO       +22.6    0        +13.4 0        0   21,435 n/r      grade_1100
39 Grade checks                checks    +8.7     n/a      +12.7 n/a      n/a n/a    n/a      grade_1100
40 CI, both grades in a row    CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      grade_1100
41 CI, grade flow steps        CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      grade_1100
42 Release levels rebuilt      ECO       +20.3    0        +13.3 0        0   21,375 3,157    grade_1100
43 Grade engine, recorded      sign-off  +23.3    0        +9.2  0        0   21,435 3,179    grade_1100
44 Grade engine views          views     +52.6    0        +12.7 n/a      n/a n/a    n/a      grade_1100
45 Release 1.1 faults, bench   function  n/a      n/a      n/a   n/a      n/a n/a    n/a      grade_1100
46 Grade bench at its clocks   function  n/a      n/a      n/a   n/a      n/a n/a    n/a      eco_irq
47 Grade, release bars         sign-off  +23.3    0        +9.2  0        0   21,435 3,179    grade_1100
48 CI, idle machine            CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      grade_1100
49 Release 2.0, clean run      sign-off  +23.3    0        +9.2  0        0   21,435 3,179    grade_1100
50 CI, release commit          CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      grade_1100
51 Spare-cell stage trials     placement n/a      n/a      n/a   n/a      n/a n/a    n/a      spare_cells
52 Spare tile, first flow      route     +32.1    0        +7.9  0        0   20,608 2,961    spare_cells
53 Spare tile, second flow     global    +29.8    0        +15.0 0        n/a 21,090 2,989    spare_cells
54 Spare engine, first flow    route     +23.7    0        +13.3 0        0   n/r    n/r      spare_cells
55 Tile hold margin trials     global    +27.8    0        +10.0 0        n/a 20,270 2,942    spare_cells
56 Tile chain walk trial       global    +23.1    0        +15.0 0        n/a 18,806 2,853    spare_cells
57 Spare tile and engine       ECO       +23.2    0        +9.8  0        0   18,806 2,853    spare_cells
58 Spare engine, channels      ECO       +22.8    0        +14.2 0        0   22,395 3,229    spare_cells
59 Spare tile, release bars    sign-off  +23.6    0        +10.6 0        0   18,806 2,818    spare_cells
60 Spare engine, recorded      sign-off  +23.0    0        +13.4 0        0   22,395 3,229    spare_cells
61 Spare checks                checks    +26.6    n/a      +13.0 n/a      n/a n/a    n/a      spare_cells
62 Spare tile, recorded        sign-off  +23.6    0        +10.6 0        0   18,806 2,818    spare_cells
63 Release tiles rebuilt       ECO       +34.1    0        +6.4  0        0   20,294 2,930    spare_cells
64 Spare engine, release bars  sign-off  +23.0    0        +13.4 0        0   22,395 3,229    spare_cells
65 Spare tile, release bars    sign-off  +23.6    0        +10.6 0        0   18,806 2,818    spare_cells
66 CI, spare flow steps        CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      spare_cells
67 Spare part, release bars    sign-off  +23.0    0        +13.4 0        0   22,395 3,229    spare_cells
68 CI, idle machine            CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      spare_cells
69 Release 1.2, clean run      sign-off  +23.0    0        +13.4 0        0   22,395 3,229    spare_cells
70 CI, release 1.2 commit      CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      spare_cells
71 Width ECO, top layer M4     ECO       n/r      n/r      n/r   n/r      n/r 22,395 n/r      width_eco
72 Width ECO, guides M2-M4     ECO       +22.8    0        +14.2 0        0   22,395 3,229    width_eco
73 Width ECO, its nets first   ECO       +22.8    0        +14.2 0        0   22,395 3,229    width_eco
74 Width ECO, net layer ranges ECO       +22.8    0        +14.2 0        0   22,395 3,229    width_eco
75 Width ECO, select terms     ECO       +22.8    0        +14.2 0        0   22,395 3,229    width_eco
76 Width ECO, first complete   ECO       +22.8    0        +14.2 0        0   22,395 3,229    width_eco
77 Width ECO with reach rule   ECO       +22.8    0        +14.2 0        0   22,395 3,229    width_eco
78 Width engine, 14 bench runs sign-off  +23.0    0        +13.4 0        0   22,395 3,229    width_eco
79 Width engine, recorded      sign-off  +23.0    0        +13.4 0        0   22,395 3,229    width_eco
80 Width checks                checks    +26.6    n/a      +13.0 n/a      n/a n/a    n/a      width_eco
81 Width engine, release bars  sign-off  +23.0    0        +13.4 0        0   22,395 3,229    width_eco
82 CI, release 1.3 sources     CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      width_eco
83 Width part, release bars    sign-off  +23.0    0        +13.4 0        0   22,395 3,229    width_eco
84 CI, README commit           CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      width_eco
85 Release 1.1 and 1.2 checks  checks    +26.6    n/a      +13.0 n/a      n/a n/a    n/a      width_eco
86 Fixed engines and checks    checks    +26.6    n/a      +13.0 0        0   22,064 3,217    reset_fixes
87 Bench with the new tests    sign-off  n/a      n/a      n/a   n/a      n/a n/a    n/a      reset_fixes
88 Release run, stopped        layout    n/r      n/r      n/r   n/r      n/r n/r    n/r      reset_fixes
89 CI, eddc28c                 CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      reset_fixes
90 Engine figures recorded     sign-off  +23.2    0        +13.1 0        0   22,064 3,217    reset_fixes
91 Release run, gatesim fail   sign-off  +6.8     0        +11.2 0        0   19,114 2,923    reset_fixes
92 Gatesim, fixed bench        sign-off  n/a      n/a      n/a   n/a      n/a n/a    n/a      reset_fixes
93 Releases 1.4 and 2.1        sign-off  +23.2    0        +13.1 0        0   22,064 3,217    reset_fixes
94 CI, 2822b0a                 CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      reset_fixes
95 Latency probe, RTL          function  n/a      n/a      n/a   n/a      n/a n/a    n/a      latency_table
96 CI, ac4c6ab                 CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      latency_table
97 Checks with crossing paths  checks    +26.6    n/a      +13.0 n/a      n/a n/a    n/a      latency_table
98 CI, cd455fd                 CI        n/a      n/a      n/a   n/a      n/a n/a    n/a      latency_table
99 Clean make signoff, c17dd9f sign-off  +23.2    0        +13.1 0        0   22,064 3,217    latency_table
== =========================== ========= ======== ======== ===== ======== === ====== ======== ======================

Notes on the columns:

* Row 1 is the synthesizer's own estimate with ideal clocks, so it is
  marked (est).
* Row 2 has ideal clocks; its hold figure is at SS.
* Rows 2 to 4 count taps and end caps in the cells (1,201 in the tile).
  Row 5 counts the engine's own cells without its 14,111 taps, and the
  overflow is the global placer's, not the router's.
* Area is standard-cell area. The tile's 2,930 um2 counts taps, and
  sign-off's 2,895 um2 does not.
* Row 13's database was replaced by row 14's before its cells were
  counted, so its cells and area are not recorded (n/r). Rows 13 and 14
  give the route stage's own timing report.
* Rows 15 and 16 repaired nothing and left the layouts of rows 11 and 12
  unchanged, so the tile's cells and area are those of row 3 and the
  engine's those of row 12. Row 17 is a tile
  routed without hold repair and then repaired by the ECO stage, and row 18
  ran only sign-off's timing checks on it.
* Row 19 gives the worst port slacks of the engine's hand-off SDC at SS and
  FF in the functional mode, not those of the whole engine.
* Rows 22 and 23 give the engine's figures; the tile's equal those of row 20.
* Rows 24 to 27 are release 1.1's, and give the engine after the ``irq`` ECO
  (configuration ``mxu_top_eco``). Row 24 ran the sign-off command's logic,
  timing, layout and deck groups only. Row 25 ran the ECO on a scratch copy
  with a raised hold guard to exercise its repair, which then stopped as
  designed; its timing was not recorded (n/r) and its database was removed.
  Rows 26 and 27 give the engine's figures; the tile's equal those of row 20.
* Row 28 ran the ``faults`` check alone, and rows 29, 45 and 46 the
  sign-off command's function checks only (design, bench, coverage,
  mutants, and for row 45 the faults), so they give no timing.
* Rows 30 to 46 are the 1.1 GHz grade's (configurations ``mxu_tile_1100``
  and ``mxu_top_1100``, a 909 ps period). Row 30 is the synthesizer's own
  estimate with ideal clocks and its 10% late derate for the tile with SLVT.
  Rows 31, 32, 36 and 38 give the ECO stage's figures on its own extraction.
  Rows 33 and 35 count the tile's logic cells without taps, as sign-off
  does, and rows 32 and 38 the engine's.
* Rows 34 and 39 give the flat check's worst register path at SS and its
  worst hold at FF over all eight tiles and the engine. Row 34 failed on the
  drop-in comparison alone, which rows 36 and 38 mended.
* Row 37 was stopped once its failures were known, so its figures were not
  recorded (n/r); it failed on slew, on the bench and on power.
* Rows 40, 41, 48 and 50 are CI runs in fresh clones, and row 44 gives the grade
  engine's worst port slacks from its Liberty model at SS and FF.
* Row 47 ran ``make grade-signoff SIGNOFF_FLAGS=--release`` on the working
  build: both grade levels and the grade's checks, with the engine's figures
  given; the tile's equal those of row 35.
* Row 49 is release 2.0's release run, ``make signoff SIGNOFF_FLAGS=--release`` from
  a clean checkout of ``ca6f62e``: release 1.1's tile and changed engine and the
  grade's tile and engine, each with its figures as recorded, and both levels'
  checks. It gives the grade engine's figures; the others equal rows 26 and 35.
* Row 42 rebuilt release 1.0's tile and engine and release 1.1's changed
  engine with the scripts that the grade changed, byte for byte as in row
  26, whose figures it repeats.
* Rows 51 to 70 are release 1.2's spare-cell levels (configurations
  ``mxu_tile_spare`` and ``mxu_top_spare``, 1.0 GHz). Rows 53, 55 and 56
  stopped after global routing, and rows 55 and 56 ran in a scratch folder;
  row 55 gives the trial with a 10 ps hold margin, of two. Rows 57 and 58
  give the ECO stage's figures on its own extraction, for the tile and the
  engine. Rows 59 and 62 count the tile's area without taps, as sign-off
  does, and rows 58 and 60 the engine's. Row 61 gives the flat check's worst
  register path at SS and its worst hold at FF. Row 63 rebuilt release
  1.1's tile and the 1.1 GHz grade's tile with the scripts that release 1.2
  changed, byte for byte as in rows 20 and 35, and gives row 20's figures.
  Row 67 ran ``make spare-signoff SIGNOFF_FLAGS=--release`` on the working
  build: both spare levels and the spare part's checks, with the engine's
  figures given; the tile's equal those of row 65. Row 69 is release 1.2's
  release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
  of ``feb2034``: release 1.1's, the grade's and the spare levels, each with
  its figures as recorded, and the three parts' checks. It gives the spare
  engine's figures; the others equal rows 26, 35, 43 and 62. Row 70 is CI on
  the same commit.
* Rows 71 to 82 are release 1.3's level ``mxu_top_width_eco``, the
  LOAD.FULL_WIDTH ECO on release 1.2's routed spare engine (1.0 GHz). Rows 71
  to 75 ran the ECO stage in a scratch folder. Row 71 ended with 32,388
  router markers and an engine that extraction refused, so it has no timing.
  Rows 72 to 77 give the stage's figures on its own extraction, which equal
  those before the change. Row 78 was stopped after its design check failed
  on 14 bench runs, and gives the slack check that had passed. Row 80 gives
  the flat check's worst register path at SS and its worst hold at FF. Row 82
  is CI on ``f389112`` in a fresh clone, beside row 79. Row 83 ran ``make
  width-signoff SIGNOFF_FLAGS=--release`` on the working build: the level's
  sign-off and ``make width-checks``. Row 84 is CI on ``874e7aa``, beside
  row 83. Row 85 ran ``make checks`` and ``make spare-checks`` with the scripts
  that release 1.3 changed, and gives the spare engine's flat figures.
* Rows 86 to 94 are releases 1.4 and 2.1, the spare-cell engine and the
  grade's engine laid out again from sources with the region hold and the
  stream reset gating fixed. Row 86 built every level on a new machine and
  ran ``make spare-checks`` and ``make grade-checks``, with the spare
  engine's flat figures and routed cells. Row 87 ran the bench through
  sign-off on the spare levels. Row 88 was a release run stopped in its
  builds, because the recorded excepted endpoints had moved 3.5%. Row 90
  recorded the engines' figures with ``--only``, and gives the spare engine's.
  Row 91 is a release run of ``2d938c1`` that failed on the grade tile's
  gate-level simulation from all ones, with the grade tile's figures. Row 92
  ran that check on the spare tile and engine with the fixed bench. Row 93 is
  the release run of ``2822b0a``, with the spare engine's figures.
  The grade engine gave +31.0 ps, +13.8 ps, 22,416 cells and 3,238 um2, and
  the tiles equal rows 62 and 35. Rows 89 and 94 are CI in fresh clones.
* Row 95 ran ``scripts/latency_probe.sh`` on the engine sources of
  ``2822b0a`` at 1.0 GHz and 1.1 GHz, and measured the latency table of
  the interface. Rows 96 and 98 are CI in fresh clones. Row 97 ran ``make
  spare-checks`` and ``make grade-checks`` with the crossing check added,
  and gives the spare engine's flat figures. Row 99 is ``make signoff``
  with the release bars from a clean checkout of ``c17dd9f``, with the
  spare engine's figures.
* The testbench's cycle-count checks and the answers to the surviving
  mutants ran on the RTL outside these rows; their record is
  closure_tests.
