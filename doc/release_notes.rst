.. ===========================================================================
.. release_notes.rst
.. Contents and limits of each release
.. ===========================================================================

==============================
Monteria-MXU Release Notes
==============================

1 Releases
==========

The hardened engine ``mxu_top`` with its hardened tile ``mxu_tile`` is built in ASAP7
with ``aclk`` at 500 MHz. Two releases are current: release 1.4, with ``clk`` at 1.0 GHz
and spare cells in both levels, and release 2.1, the grade with ``clk`` at 1.1 GHz in the
same outline and pins. They are releases 1.2 and 2.0 laid out again with two faults
fixed. Releases 1.0, 1.1, 1.2 and 2.0 were signed off and are superseded, and release
1.3 was signed off in the working build but not released. Runs are numbered as in
Monteria-MXU Runs.

======= ================ ====================================================================
Release Release commit   Content
======= ================ ====================================================================
1.4     ``2822b0a``      Release 1.2's spare-cell tile and engine at 1.0 GHz, with the
                         engine laid out again from sources with the region hold and the
                         stream reset gating fixed (section 2). In run 93, from a
                         clean checkout of the release commit beside the locked limits,
                         both levels gave SIGNOFF PASS with the release bars and their
                         recorded figures, and every own check passed.
2.1     ``2822b0a``      Release 2.0's grade at 1.1 GHz, with the engine laid out again
                         from the same sources (section 2). Its two levels and own checks
                         passed in the same run.
1.3     not released     Release 1.2 with LOAD.FULL_WIDTH, made as a metal-only ECO from the
                         spare cells of release 1.2's engine (section 3). Its level gave
                         SIGNOFF PASS with the release bars in the working build (run 81).
                         Its scripts run at ``01c8f4d``.
1.2     ``feb2034``      Release 1.1 with spare cells in the tile and the engine for metal-only
                         fixes, a drop-in for release 1.1 (section 4). In run 69, from a
                         clean checkout of the release commit beside the locked limits,
                         the spare levels, release 1.1's two levels and the grade's two
                         gave SIGNOFF PASS with the release bars and their recorded
                         figures, and every own check passed.
2.0     ``ca6f62e``      The 1.1 GHz grade of release 1.1, a drop-in for it (section 5). In
                         run 49, from a clean checkout of the release commit beside the
                         locked limits, release 1.1's two levels and the grade's two gave
                         SIGNOFF PASS with the release bars and their recorded figures,
                         and every own check passed, the drop-in comparison included.
1.1     ``424b8af``      Release 1.0 with ``irq`` driven by a flip-flop, made by an ECO on
                         release 1.0's routed engine (section 6). The tile is unchanged.
                         Both levels gave SIGNOFF PASS with the release bars in run 27,
                         from a clean checkout of the release commit beside the locked
                         limits, and every own check passed.
1.0     ``6dc9063``      The first release. Both levels gave SIGNOFF PASS with the release
                         bars (``signoff run --release``) in run 23, which rebuilt the
                         release commit from a clean checkout with an empty build folder
                         and passed every check of the project's own as well.
======= ================ ====================================================================

The RTL of ``rtl/`` was frozen at commit ``b41a00b`` at the first sign-off. Releases
1.1, 1.2 and 2.0 change the engine's RTL only through the patch
``eco/irq_register.patch``, which make applies to a copy. Releases 1.4 and 2.1 change
``rtl/mxu_sequencer.sv`` and ``rtl/mxu_top.sv`` to fix two faults, at commit
``00087e8``.

2 Releases 1.4 and 2.1, two fixes
=================================

2.1 What they are
-----------------

Release 1.4 is release 1.2's spare-cell tile and engine at 1.0 GHz, and release 2.1 is
release 2.0's grade at 1.1 GHz, each with its engine laid out again from sources with
two faults fixed (Monteria-MXU Design Review, section 8):

* An ``aresetn`` abort during the slots or drain of a set whose final K-block had a
  single plane returned the set's output region a second time, so a later job wrote
  one set over another's unread words and then stopped. The set's last plane now ends
  the region hold even in the cycle that reserves it (Monteria-MXU Specification,
  section 3.5).
* ``wt_ready``, ``act_ready`` and ``res_valid`` were also gated by the raw ``rst_n``
  and fell between ``clk`` edges. They now follow the synchronized reset alone and
  close after the second ``clk`` edge that samples ``rst_n`` low (Monteria-MXU
  Interface, section 5.2).

Nothing else changes at the ports or registers, and bit 15 of LOAD stays reserved. The
tiles' RTL is unchanged, and their layouts give the figures of releases 1.2 and 2.0.
Both engines keep release 1.1's outline, pins, pin order and feed points. Monteria-MXU
Integration Notes, section 10, says what the chip sees.

2.2 How they were made
----------------------

The fixes are in ``rtl/mxu_sequencer.sv`` and ``rtl/mxu_top.sv``, the sources that every
release's engine is built from. Both current engines were laid out again by make with
their own scripts and settings, one flow pass each, because the grade has no spare cells
for a metal-only change and one pass serves both from one source. Release 1.2's spare
clusters are rebuilt with the engine and stay free. The tests are
``eco/stream_reset_tb.patch`` on the ``irq`` testbench, which ``make eco-src`` applies
with the ``irq`` patches: ``+region_after`` on the ``outbuf`` run and
``+stream_reset_after`` on the ``clk`` handshake run. Each failed on the RTL without its
fix, and two ``[[fault]]`` entries in each engine's configuration
(``tests/cases/faults/region_reserve_wins.patch`` and ``stream_raw_rst_n.patch``) put
the faults back in every sign-off run. ``make signoff`` now signs off these two products
only, after building release 1.0's tile and engine from the same sources for their pins
and the drop-in comparison. Monteria-MXU Runs, record of the reset fixes, gives the runs.

2.3 Figures
-----------

The engines' figures are listed below beside those of releases 1.2 and 2.0, from the
release run (run 93) and from runs 60, 61, 43 and 39. The tiles' figures equal those
of releases 1.2 and 2.0 (sections 4.3 and 5.3).

=============================== ================== ================== ================== ==================
Figure                          Release 1.2        Release 1.4        Release 2.0        Release 2.1
=============================== ================== ================== ================== ==================
Setup at SS, hold at FF         +23.0, +13.4 ps    +23.2, +13.1 ps    +23.3, +9.2 ps     +31.0, +13.8 ps
Neighbor paths, flat            203.6, 39.6 ps     219.4, 35.7 ps     251.2, 35.0 ps     224.4, 36.5 ps
Worst register path, flat       +26.6, +13.0 ps    +26.6, +13.0 ps    +8.7, +12.7 ps     +8.7, +12.7 ps
Skew on clk at SS, FF           25.2, 22.3 ps      24.9, 20.1 ps      16.3, 15.3 ps      18.2, 23.4 ps
SRAM clock advance at SS        35.1 to 51.3 ps    36.6 to 49.7 ps    18.2 to 44.7 ps    31.5 to 53.9 ps
Static IR drop                  1.22%              1.30%              1.52%              1.78%
Power on the workload           128.8 mW           128.6 mW           137.6 mW           137.7 mW
Synthesized, placed cells       10,844, 22,395     10,845, 22,064     10,833, 21,435     10,837, 22,416
Excepted endpoints              170                164                170                164
Coverage, lines and branches    100%, 99.7%        100%, 99.7%        100%, 99.7%        100%, 99.7%
Mutants, all and control        29 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
Plane rate                      0.966              0.966              0.966              0.966
Largest distance to a spare     41.8 um            42.2 um            n/a                n/a
Engine utilization              51.5%              51.4%              51.3%              51.5%
=============================== ================== ================== ================== ==================

2.4 Sign-off and release run
----------------------------

In the release run (run 93), ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of ``2822b0a`` beside the locked limits rebuilt every level and gave SIGNOFF
PASS with the release bars at all four levels, 28 checks at each tile and 31 at each
engine, ``faults`` and ``record`` included, and every own check of both products passed,
the drop-in comparison and the spare-cell check included. Its layouts equal the working
build's byte for byte. A first release run (run 91) failed the grade tile's gate-level
simulation from all ones, because the testbench counted a word that the engine offered
at the power-up reset's second edge, before the reset had reached the port (Monteria-MXU
Design Review, finding X6). CI passed on the release commit in a fresh clone with an
empty HOME in 780 s (run 94).

2.5 Views and compatibility
---------------------------

``make spare-views`` and ``make grade-views`` build the views of section 8 in the levels'
folders. ``make spare-views-compare`` and ``make grade-views-compare`` found the engines'
Liberty models within 5.6 ps and 5.2 ps of their routed netlists, on the setup of
``act_valid``, and within 2.8 ps at every other compared port, with the model at most
0.1 ps the more optimistic (run 86). The models have no arc from ``rst_n``. The scan
chains and spare-cell maps are those of the new layouts.

2.6 Documents corrected after the release commit
------------------------------------------------

The latency table of Monteria-MXU Interface, section 3.4, now gives 16 ``clk`` cycles
from the weight SRAMs' read of a job's last plane to the done event of a job without
DRAIN, then the 3rd or 4th ``aclk`` edge. At the release commit it gave 17, so JOB_DONE
of such a job can be set one ``aclk`` edge before that table allowed. The engines are
unchanged, and every other row held in the measurement (run 95).

The same section now says that its counts are of edges at the registers, and that at
the ports a request can be taken one ``clk`` edge earlier and a done event seen one
``aclk`` edge later, because ``clk`` reaches the registers about 300 ps after ``aclk``.
``make checks`` gained a check that holds every path between the clocks to half a
``clk`` period and reports these offsets (Monteria-MXU Specification, section 12.1).
Both engines passed it, and ``make spare-checks`` and ``make grade-checks`` passed as a
whole with it (run 97). ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of ``c17dd9f``, which runs it, gave SIGNOFF PASS at all four levels, CHECKS PASS for
both products and DESIGN SIGNED OFF, with layouts equal to the release run's byte for
byte (run 99).

3 Release 1.3, LOAD.FULL_WIDTH
==============================

Release 1.3 was signed off in the working build but not released, and the current
engines of releases 1.4 and 2.1 do not contain its change. Its patches, scripts and
sign-off configuration (``eco/full_width.patch``, ``eco/full_width_tb.patch``,
``eco/full_width.tcl``, ``eco/width.mk``, ``eco/width_picture.tcl`` and
``signoff/mxu_top_width_eco.toml``) stay in the repository outside the build and CI.
They run at commit ``01c8f4d``, on release 1.2's sources and routed engine, and this
section describes the release as it stands there.

3.1 What it is
--------------

Release 1.3 is release 1.2 with one software-visible control: LOAD.FULL_WIDTH, bit 15
of LOAD. A load started with the bit at 1 stores every group at w = 8 without width
detection, so a job on that bank takes 8 cycles a group whatever its weights, with the
same results (Monteria-MXU Interface, sections 3.1 and 4.1). With the bit at 0 the
engine behaves as release 1.2, cycle for cycle. No port, pin or clock changes, and the
tile is release 1.2's ``mxu_tile_spare``.

3.2 How it was made
-------------------

The change is the first metal-only change of the design. ``eco/full_width.tcl`` runs
on release 1.2's routed spare engine and builds the new logic from ten of its spares,
found by query of release 1.2's spare-cell map: two scan flops, two inverters, three
``AO32``, a ``NOR2``, an ``AO21`` and a buffer. It cuts 25 spare inputs from their tie
nets and routes 26 nets on M1 to M4, and every cell, the base layers, M5 to M9, the
power grid and the clock tree stay release 1.2's (Monteria-MXU Specification, section
14). The RTL and testbench changes are the patches ``eco/full_width.patch`` and
``eco/full_width_tb.patch`` on top of release 1.1's, which make applies to a copy, so
``rtl/`` and ``tb/`` stay as they are. ``make width-eco``, ``make width-views`` and
``make width-checks`` build, hand off and check the level ``mxu_top_width_eco`` in
``build/mxu_top_width_eco``. A reviewer with only the specification found nine points,
listed with their fixes in Monteria-MXU Design Review, section 7. Monteria-MXU Runs,
record of release 1.3, gives the runs, the failed attempts among them.

3.3 Figures
-----------

The tile of release 1.3 is release 1.2's, and its figures are those of section 4.3.
The engine's figures are listed below beside release 1.2's, with the runs that measured
them. Every target of the specification holds, and the figures equal release 1.2's
but for the few that the change moves.

=============================== ====================== ======================================
Figure                          Release 1.2            Release 1.3
=============================== ====================== ======================================
Setup at SS, hold at FF         +23.0 ps, +13.4 ps     +23.0 ps, +13.4 ps (run 79)
Cells added, removed, moved,    n/a                    0, 0, 0, 0 (run 79)
resized
Nets rerouted, layers           n/a                    26, on M1 to M4 (run 79)
Spares used                     0                      10 of 264 (run 77)
Largest distance to a free      41.8 um                46.6 um (run 80)
spare of a type
Neighbor paths, flat            203.6 ps, 39.6 ps      203.6 ps, 39.6 ps (run 80)
Worst register path, flat       +26.6 ps, +13.0 ps     +26.6 ps, +13.0 ps (run 80)
Skew on clk, SS and FF          25.2 ps, 22.3 ps       25.2 ps, 22.3 ps (run 80)
Utilization                     51.5%                  51.5% (run 80)
Plane rate                      0.966                  0.966 (run 79)
Static IR drop                  1.22%                  1.22% (run 79)
Power on the workload           128.8 mW               128.8 mW (run 79)
Synthesized cells               10,844                 10,854 (run 79)
Coverage, lines and branches    100%, 99.7%            100%, 99.7% (run 79)
Mutants, all and control        29 of 30, 20 of 20     29 of 30, 20 of 20 (run 79)
=============================== ====================== ======================================

3.4 Sign-off and checks
-----------------------

``mxu_top_width_eco`` gave SIGNOFF PASS with 31 checks and its figures recorded (run
79), after a first run had failed the design check on a list of 14 bench runs (run 78).
Its ``[frozen]`` table kept the base layers, placement, pins, pin order, outline, clock
tree and the layers M5 to M9 and V4 to V9 of release 1.2's routed engine, equivalence
proved its 4,654 registers against the patched RTL's netlist, and each of the five
faults of the new function failed the testbench. ``make width-checks`` passed every
own check, the drop-in comparison with release 1.2's engine and the spare check with
the ten used spares included (run 80). With the release bars the level then gave
SIGNOFF PASS with 32 checks, ``record`` included, in the working build (run 81), and
``make width-signoff SIGNOFF_FLAGS=--release`` passed the level and every check of its
part in 1 hour 15 minutes (run 83).
At that commit ``make signoff`` signed off release 1.3's engine in the spare part after
the spare levels, with ``make width-checks``, estimated at about 4 hours 45 minutes from
a clean checkout, and it was not run as a whole. CI with the function checks on release 1.3's
sources passed in a fresh clone of ``f389112`` with an empty HOME in 1,260 s, beside
run 79 (run 82), and on ``874e7aa`` in 1,240 s (run 84).

3.5 Views
---------

``make width-views`` builds the changed engine's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC for each mode and corner in ``build/mxu_top_width_eco``, and its
spare-cell map, which marks the ten used spares. ``make width-views-compare`` found the
Liberty models within 2.8 ps of the routed netlist and within 0.7 ps of release 1.2's
at the boundary ports (run 80). ``make width-closeup`` draws the change, whose picture
of run 77 is ``doc/images/width_eco_closeup.png``: the ten used spares highlighted and
their nets, from the loader's at the west edge to the register file's, above the
activation and weight SRAMs. Monteria-MXU Integration Notes, section 9, says what
release 1.3 changes at the chip.

4 Release 1.2, spare cells
==========================

4.1 What it is
--------------

Release 1.2 is release 1.1's function at 1.0 GHz with spare cells designed into the
tile and the engine, so that a functional fix after tape-out can be made in the metal
layers alone, without new base masks for the 128 engines of a die. Each tile holds 16
clusters and the engine 24, each of 11 spares (the scan flop ``SDFHx1``, ``INVx1``,
``NAND2x1``, ``NOR2x1``, ``BUFx2``, ``AO21x1``, ``OA21x2``, ``XOR2x2``, and an ``FAx1``
in the tile or an ``AO32x1`` in the engine) and a tie-low and a tie-high cell.
Monteria-MXU Specification, section 13, gives the plan, and Monteria-MXU Design
Review, section 6, the findings on it. Both levels keep release 1.1's outlines, pins,
pin order and feed points, so release 1.2 is a drop-in for release 1.1, and every
target of release 1.1 holds.

4.2 How it was made
-------------------

``make GRADE=spare`` (or a target with the prefix ``spare-``) runs release 1.1's flow
in ``build/mxu_tile_spare`` and ``build/mxu_top_spare`` with the settings of
``flow/grade_spare/``, from release 1.1's sources (``rtl/`` with
``eco/irq_register.patch``) at 1.0 GHz with LVT and RVT. A spare-cell stage
(``flow/spare_cells.tcl``) places the clusters after global placement among the
registers of the units that it finds by name, ties their inputs and fixes them, and
the stitch stage then takes the spare flops into the chains. The tile's chains walk
from their ``scan_in`` pins by place, keeping to one clock branch while they can,
which took the tile's hold buffers from 5.87% to 2.28% of its cell area and left room
for the spares inside 58% (Monteria-MXU Runs, record of release 1.2). The engine's
loader strip and pins are release 1.1's, as in the 1.1 GHz grade. The routed spare
engine of run 58 with its 24 clusters numbered (``make spare-top-spare-picture``) is
shown in Monteria-MXU Runs, record of release 1.2, section 4.

4.3 Figures
-----------

Against release 1.1 (runs 26 and 20) the spare levels' figures are listed below, from
runs 60 to 62.

=============================== ==================== ====================
Figure                          Release 1.1          Release 1.2
=============================== ==================== ====================
Tile setup at SS, hold at FF    +34.1 ps, +6.4 ps    +23.6 ps, +10.6 ps
Engine setup at SS, hold at FF  +20.3 ps, +13.3 ps   +23.0 ps, +13.4 ps
Neighbor paths, flat            259.5 ps, 39.9 ps    203.6 ps, 39.6 ps
Hold buffers in the tile        5.87%                2.28%
Utilization, tile and engine    57.5%, 51.3%         56.0%, 51.5%
Spare cells, tile and engine    none                 208, 312
Tile leakage at TT              10.4 uW              10.3 uW
Power on the workload           5.32 mW, 128.2 mW    5.37 mW, 128.8 mW
Static IR drop                  0.19%, 1.34%         0.28%, 1.22%
=============================== ==================== ====================

The targets and results of both spare levels are listed below. The targets are the
specification's, with release 1.1's limits and the spare-cell plan of its section 13.
The levels are those of run 58, with the tile of run 57. Both levels gave SIGNOFF PASS
with the release bars (runs 64 and 65), and the release run from a clean checkout of
``feb2034`` gave every figure again (run 69). The spare cells are counted without their
tie cells here and with them in the table above.

+---------------------+----------------------+------------------------+----------------------------+
| Target              | Specification        | Tile                   | Engine                     |
+=====================+======================+========================+============================+
| clk setup at SS, 5% | slack >= 0 at 1.0    | +23.6 ps (run 62)      | +23.0 ps (run 60)          |
| OCV, 30 ps          | GHz                  |                        |                            |
| uncertainty         |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| clk hold at FF, 10  | slack >= 0           | +10.6 ps (run 62)      | +13.4 ps (run 60)          |
| ps uncertainty      |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| aclk                | 500 MHz,             | n/a                    | met (run 60)               |
|                     | asynchronous         |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Function            | release 1.1's        | same RTL, 12 bench     | same RTL and ``irq``       |
|                     |                      | runs pass (run 62)     | patch, 12 bench runs pass  |
|                     |                      |                        | (run 60)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Spare cells         | about 1% of cells,   | 16 clusters, 176       | 24 clusters, 264 spares    |
|                     | clusters by plan     | spares and 32 tie      | and 48 tie cells (run 61)  |
|                     |                      | cells (run 61)         |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Register to nearest | tile 25 um, engine   | 22.9 um (run 61)       | 41.8 um (run 61)           |
| spare of each type  | 50 um                |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Spare inputs tied,  | every spare          | 336 inputs tied, 176   | 528 inputs tied, 216       |
| outputs open        |                      | outputs open, 16 flops | outputs open, 48 flops in  |
|                     |                      | in chains (run 61)     | chains (run 61)            |
+---------------------+----------------------+------------------------+----------------------------+
| Drop-in             | release 1.1's        | equal (run 61)         | equal (run 61)             |
|                     | outline, pins, pin   |                        |                            |
|                     | order, feed points   |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Neighbor paths,     | setup and hold met   |                        | setup >= 203.6 ps at SS,   |
| flat                |                      |                        | hold >= 39.6 ps at FF      |
|                     |                      |                        | (run 61)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Worst register      | slack >= 0           |                        | +26.6 ps at SS, +13.0 ps   |
| path, flat          |                      |                        | hold at FF (run 61)        |
+---------------------+----------------------+------------------------+----------------------------+
| Plane rate          | >= 0.95              |                        | 4,608 / 4,769 = 0.966      |
| (workload)          |                      |                        | (run 60 goal)              |
+---------------------+----------------------+------------------------+----------------------------+
| Plane latency, SRAM | <= 11 cycles         |                        | 9 cycles (run 61)          |
| read to tile 7      |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Skew on clk, flat   | 100 ps (45 tile, 20  | 10.8 ps in a tile      | 25.2 ps SS, 22.3 ps FF,    |
|                     | between tiles, 35    |                        | tile pins 1.5 ps apart,    |
|                     | engine)              |                        | engine -7.7 ps from tiles  |
|                     |                      |                        | at SS (run 61)             |
+---------------------+----------------------+------------------------+----------------------------+
| SRAM clock advance  | about 40 ps early    |                        | 35.1 to 51.3 ps at SS      |
|                     |                      |                        | (run 61)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Hold buffers        | < 8% of tile cell    | 2.28% (run 61)         |                            |
|                     | area                 |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| SLVT share          | <= 25% of cells      | 0%                     | 0% (run 61)                |
+---------------------+----------------------+------------------------+----------------------------+
| Utilization         | tile 58%, engine 52% | 56.0% (run 61)         | 51.5% over the west and    |
|                     |                      |                        | east regions (run 61)      |
+---------------------+----------------------+------------------------+----------------------------+
| Outline             | tile <= 5,470 um2,   | 5,464.4 um2 (run 62)   | 89,237 um2, 648.05 by      |
|                     | engine <= 89,300 um2 |                        | 137.7 um (run 60)          |
+---------------------+----------------------+------------------------+----------------------------+
| Channels between    | <= 10 um             |                        | 8.016 um (run 61)          |
| tiles               |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Routing layers      | tile M1-M6, engine   | within M6 (run 62)     | signals within M7,         |
|                     | M1-M7, power M8-M9   |                        | supplies to M9 (run 60)    |
+---------------------+----------------------+------------------------+----------------------------+
| Static IR drop      | 3% (1% tile, 2%      | 0.28% (run 62)         | 1.22% (run 60)             |
|                     | engine)              |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Scan                | clk chains within    | 8 chains of 466 and    | 10 chains, clk chains 4.2% |
|                     | 10%                  | 467                    | apart, aclk chain 150      |
|                     |                      |                        | (run 61)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Power on the        |                      | 5.37 mW (run 62)       | 128.8 mW (run 60)          |
| workload            |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Cells               | tile ceiling 40,000, | 13,583 synthesized,    | 10,844 synthesized, 22,395 |
|                     | engine 28,000        | 18,806 routed          | routed (run 60)            |
+---------------------+----------------------+------------------------+----------------------------+
| Coverage            | 90% of lines and     | 100% and 100% (run 62) | 100% and 99.7% (run 60)    |
|                     | branches             |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Mutants             | 26 of 30, and 14 of  | 30 of 30, 20 of 20     | 29 of 30, 20 of 20         |
|                     | 20 in control        | (run 62), and 30 of    | (run 60)                   |
|                     |                      | 30, 17 of 20 with the  |                            |
|                     |                      | release bars (run 65)  |                            |
+---------------------+----------------------+------------------------+----------------------------+

4.4 Sign-off and release run
----------------------------

Both levels were signed off against release 1.1's limits in the working build, one run
at a time. The engine's figures were recorded in run 60 and the tile's in run 62, and
both then gave SIGNOFF PASS with the release bars: ``mxu_top_spare`` with 30 checks
(run 64) and ``mxu_tile_spare`` with 28 (run 65). ``make spare-signoff
SIGNOFF_FLAGS=--release`` then passed both levels and every check of the spare part in
1 hour 11 minutes (run 67). ``make spare-checks`` passed every check,
the drop-in comparison and the spare-cell check included (run 61), and CI with the
spare levels' flow steps passed in a fresh clone in 1,135 s (run 66). Rebuilt with the
scripts that release 1.2 changed, release 1.1's tile and the 1.1 GHz grade's tile came
out byte for byte as before (run 63).

The release run, ``make signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` from a
clean checkout of ``feb2034`` beside the locked limits, with an empty build folder,
rebuilt every level from RTL to GDS byte for byte as in the working build and gave
SIGNOFF PASS with the release bars at all six levels (``mxu_tile``, ``mxu_top_eco``,
``mxu_tile_1100``, ``mxu_top_1100``, ``mxu_tile_spare``, ``mxu_top_spare``), with
``lock`` and ``record`` passing, and ``make checks``, ``make grade-checks`` and ``make
spare-checks`` passed, in 3 hours 43 minutes (run 69). Every figure of the targets
table that the run measured came out as given there, but for the engine's IR drop of
1.2247%, which had been rounded to 1.23% and is now given as 1.22% (Monteria-MXU Runs,
record of release 1.2, section 9). Release 1.2 is the released 1.0 GHz product.

CI with the spare levels' flow steps passed in a fresh clone of ``f502859`` with an
empty HOME in 1,135 s beside a sign-off run (run 66). The function checks took 1,038 s,
and the grade's and the spare levels' flow steps 732 s and 356 s beside them. On
``5b71c6b``, on an otherwise idle machine, CI passed in 858 s (run 68), and on the
release commit ``feb2034`` in 983 s beside the release run's builds (run 70).

4.5 Views and the spare-cell maps
---------------------------------

``make spare-views`` builds the levels' views in their folders under the names of
release 1.1's (section 8), and also writes ``mxu_tile_spare_map.csv`` and
``mxu_top_spare_map.csv`` there, one row for each spare and tie cell with its cell,
type, cluster, place and the net on each pin, for the engineer of a later fix. ``make
spare-views-compare`` compares the engine's Liberty models with its routed netlist.
Monteria-MXU Integration Notes, section 8, says what release 1.2 changes at the chip,
and Monteria-MXU Specification, section 13.6, gives the rules of a metal-only change.

5 Release 2.0, the 1.1 GHz grade
================================

5.1 What it is
--------------

The grade runs ``clk`` at 1.1 GHz (909 ps at SS, 0.63 V and 100 C with 5% OCV) and
keeps every other target of release 1.1: ``aclk`` at 500 MHz, shift mode at 100 MHz,
the port budgets of 450, 500 and 900 ps, skew, hold buffers, the SLVT share, the
outlines, layers, IR drop, plane latency and plane rate. Its function is release
1.1's, built from the same sources (``rtl/`` with ``eco/irq_register.patch``), and its
tile and engine have release 1.1's outlines, pins and pin order, and the engine its
supply feed points, so either grade fits the same place on the chip. Monteria-MXU
Specification, section 12, gives its closure plan, and Monteria-MXU Design Review,
section 5, the findings on that plan.

5.2 How it was made
-------------------

``make GRADE=1100`` (or a target with the prefix ``grade-``) runs the flow of release
1.0 in ``build/mxu_tile_1100`` and ``build/mxu_top_1100`` with the settings of
``flow/grade_1100/``: the constraints at a 909 ps period, SLVT cells beside LVT and
RVT for synthesis and repair (hold cells stay LVT and RVT), the engine's loader strip
fixed at release 1.1's 24.048 um and every signal pin copied from release 1.0's
floorplan, and a slew limit of 310 ps in the ECO stage for the nets that case analysis
holds constant. The RTL is unchanged. The tile's column logic closed by sizing and
SLVT in the layout repairs, and the engine's few failing input paths by the same
repairs (Monteria-MXU Runs, record of the grade).

5.3 Figures
-----------

Against release 1.1 (runs 26 and 35 for the tile, 26 and 43 for the engine) the
grade's figures are listed below.

=============================== ==================== ====================
Figure                          Release 1.1          1.1 GHz grade
=============================== ==================== ====================
Tile setup at SS, hold at FF    +34.1 ps, +6.4 ps    +6.8 ps, +11.2 ps
Engine setup at SS, hold at FF  +20.3 ps, +13.3 ps   +23.3 ps, +9.2 ps
Worst flat register path, SS    +38.1 ps             +8.7 ps
Neighbor paths, flat            259.5 ps, 39.9 ps    251.2 ps, 35.0 ps
SLVT share, tile and engine     0%, 0%               11.7%, 1.7%
Hold buffers in the tile        5.87%                6.00%
Tile utilization                57.5%                58.1%
Power on the workload           5.32 mW, 128.2 mW    6.04 mW, 137.6 mW
Static IR drop                  0.19%, 1.34%         0.35%, 1.52%
=============================== ==================== ====================

The grade's targets and results are listed below. The targets are the specification's,
with ``clk`` at 909 ps. The tile was signed off in run 35 and the engine in run 43, both
with their figures recorded, ``make grade-checks`` passed in run 39 on the same
layouts, and run 47 repeated all three with the release bars. The release run 49
rebuilt both levels from a clean checkout and gave every figure again, as did release
1.2's release run (run 69).

+---------------------+----------------------+------------------------+----------------------------+
| Target              | Specification        | Tile                   | Engine                     |
+=====================+======================+========================+============================+
| clk setup at SS, 5% | slack >= 0 at 1.1    | +6.8 ps (run 35)       | +23.3 ps (run 43)          |
| OCV, 30 ps          | GHz                  |                        |                            |
| uncertainty         |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| clk hold at FF, 10  | slack >= 0           | +11.2 ps (run 35)      | +9.2 ps (run 43)           |
| ps uncertainty      |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| aclk                | 500 MHz,             | n/a                    | met, with the bench's      |
|                     | asynchronous         |                        | ``aclk`` at 2.0 ns         |
|                     |                      |                        | (run 43)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Function            | release 1.1's        | same RTL, 12 bench     | same RTL, 12 bench runs    |
|                     |                      | runs pass (run 35)     | pass at 0.909 and 2.0 ns   |
|                     |                      |                        | (run 43)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Drop-in             | release 1.1's        | equal (run 39)         | equal (run 39)             |
|                     | outline, pins, pin   |                        |                            |
|                     | order, feed points   |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Neighbor paths,     | setup and hold met   |                        | setup >= 251.2 ps at SS,   |
| flat                |                      |                        | hold >= 35.0 ps at FF      |
|                     |                      |                        | (run 39)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Worst register      | slack >= 0           |                        | +8.7 ps at SS, +12.7 ps    |
| path, flat          |                      |                        | hold at FF (run 39)        |
+---------------------+----------------------+------------------------+----------------------------+
| Plane rate          | >= 0.95              |                        | 4,608 / 4,769 = 0.966      |
| (workload)          |                      |                        | (run 43 goal)              |
+---------------------+----------------------+------------------------+----------------------------+
| Plane latency, SRAM | <= 11 cycles         |                        | 9 cycles (run 39)          |
| read to tile 7      |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Skew on clk, flat   | 100 ps (45 tile, 20  | 11.9 ps in a tile      | 16.3 ps SS, 15.3 ps FF,    |
|                     | between tiles, 35    |                        | tile pins 2.3 ps apart,    |
|                     | engine)              |                        | engine -2.0 ps from tiles  |
|                     |                      |                        | at SS (run 39)             |
+---------------------+----------------------+------------------------+----------------------------+
| SRAM clock advance  | about 40 ps early    |                        | 18.2 to 44.7 ps at SS      |
|                     |                      |                        | (run 39)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Hold buffers        | < 8% of tile cell    | 6.00% (run 39)         |                            |
|                     | area                 |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| SLVT share          | <= 25% of cells      | 11.7% (run 39)         | 1.7%, 10.5% flat (run 39)  |
+---------------------+----------------------+------------------------+----------------------------+
| Utilization         | tile 58%, engine 52% | 58.1% (run 35)         | 51.3% over the west and    |
|                     |                      |                        | east regions (run 39)      |
+---------------------+----------------------+------------------------+----------------------------+
| Outline             | tile <= 5,470 um2,   | 5,464.4 um2 (run 35)   | 89,237 um2, 648.05 by      |
|                     | engine <= 89,300 um2 |                        | 137.7 um (run 43)          |
+---------------------+----------------------+------------------------+----------------------------+
| Channels between    | <= 10 um             |                        | 8.016 um (run 39)          |
| tiles               |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Routing layers      | tile M1-M6, engine   | within M6 (run 35)     | signals within M7,         |
|                     | M1-M7, power M8-M9   |                        | supplies to M9 (run 39)    |
+---------------------+----------------------+------------------------+----------------------------+
| Static IR drop      | 3% (1% tile, 2%      | 0.35% (run 35)         | 1.52% (run 43)             |
|                     | engine)              |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Scan                | clk chains within    | 8 chains of 464 and    | 10 chains, clk chains 4.7% |
|                     | 10%                  | 465                    | apart, aclk chain 146      |
|                     |                      |                        | (run 39)                   |
+---------------------+----------------------+------------------------+----------------------------+
| Power on the        |                      | 6.04 mW (run 35)       | 137.6 mW (run 43)          |
| workload            |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Cells               | tile ceiling 40,000, | 13,522 synthesized,    | 10,833 synthesized, 21,435 |
|                     | engine 28,000        | 19,114 placed (run 35) | placed (run 43)            |
+---------------------+----------------------+------------------------+----------------------------+
| Coverage            | 90% of lines and     | 100% and 100% (run 35) | 100% and 99.7% (run 43)    |
|                     | branches             |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Mutants             | 26 of 30, and 14 of  | 30 of 30, 17 of 20     | 29 of 30, 20 of 20         |
|                     | 20 in control        | with the release bars  | (run 43)                   |
|                     |                      | (run 47)               |                            |
+---------------------+----------------------+------------------------+----------------------------+

As at 1.0 GHz, the release bars count the engine testbench alone, which tile mutants
93, 102 and 106 survive. With the tile testbench the tile catches 20 of 20 in control
(run 35). The grade's engine has release 1.1's floorplan. Monteria-MXU Runs, record of
the grade, section 6, shows it after routing (run 38).

5.4 Release run
---------------

From a clean checkout of the release commit ``ca6f62e`` beside the locked limits, with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.1
and the grade from RTL to GDS in 3 hours 42 minutes (run 49). All four levels gave
SIGNOFF PASS with the release bars, ``lock`` and ``record`` passing: ``mxu_tile``
(28 checks), ``mxu_top_eco`` (32, the five ``irq`` faults caught), ``mxu_tile_1100``
(28) and ``mxu_top_1100`` (30). ``make checks`` and ``make grade-checks`` passed every
check, the drop-in comparison included, and each figure above came out again
(Monteria-MXU Runs, record of the grade, section 11). CI passed on the same commit in
1,026 s beside the release run's flows (run 50).

Earlier CI runs of the grade's tree passed as well. With the checks in a row and both
grades' flow steps, a fresh clone of ``95e3e27`` passed in 1,933 s (run 40). In CI's
present form, a clone of ``9493547`` passed in 962 s on a loaded machine (run 41), and a
fresh clone of ``5281248`` with an empty HOME, on a machine that ran nothing else,
passed every step in 888 s, with the flow steps done in 555 s beside the function
checks (run 48).

5.5 Views and compatibility
---------------------------

``make grade-views`` builds the grade's views in its folders under the names of
release 1.1's (section 8), and ``make grade-views-compare`` compares the engine's
Liberty models with its routed netlist. The drop-in check of ``make grade-checks``
compares both levels' LEF abstracts, the port order of their netlists and the
engine's feed points with release 1.1's. Monteria-MXU Integration Notes, section 7,
says how the grades differ at the chip.

5.6 Changes shared with release 1.1
-----------------------------------

With the grade the tree gained its settings, sign-off configurations and checks, a
testbench patch that builds in about the time release 1.0's bench does and checks the
same, five deliberate faults of the ``irq`` register that every sign-off run of the
changed engine plants, and changes to scripts that release 1.1 shares with the grade.
The constraints take the period from ``CLK_PERIOD_PS``, the engine's floorplan can fix
the loader strip and copy its pins from a DEF, and the ECO stage can time the slew of
nets that case analysis holds constant. Rebuilt with them, release 1.0's tile and engine
and release 1.1's changed engine came out byte for byte as before, synthesized
netlists, DEFs and GDS alike (run 42).

The testbench patch runs the ``irq`` test and its trials in processes of their own
(Monteria-MXU Runs, record of release 1.1, section 10), so the engine bench builds in
about the time release 1.0's does. The build times in two rounds are listed below.

========================================== ============ ============
Sources                                    First round  Second round
========================================== ============ ============
Release 1.0's ``rtl/`` and ``tb/``         253 s        200 s
Patched, testbench patch of ``424b8af``    814 s        701 s
Patched, testbench patch of ``ec5414c``    278 s        202 s
========================================== ============ ============

6 Release 1.1
=============

6.1 What changed
----------------

``irq`` comes from the flip-flop ``u_control.irq_register`` on ``aclk``, reset by the
synchronized ``aresetn``, which holds the OR of ``IRQ_STATUS & IRQ_ENABLE``. It follows
the registers one ``aclk`` cycle later than in release 1.0, and it no longer glitches
where a hardware set of one enabled bit and a write that clears another take effect at
the same edge (Monteria-MXU Interface, section 4.1). In reset it is 0 from the same edge
as the registers, as section 5.2 of the interface states. Nothing else changes at the
ports or registers. Monteria-MXU Specification, section 11, describes the change.

6.2 How it was made
-------------------

The change is an ECO on release 1.0's routed engine (the database after the timing ECO
stage), by ``eco/irq_register.tcl``. It takes three cells from the netlist of the
patched RTL (the scan flop ``SDFHx1``, an AND of the OR with the synchronized reset, and
an inverter to the port buffer), places them beside the register file under the
``irq`` pin without moving or removing a start cell, clocks the flop from the nearest
``aclk`` leaf buffer (2.0 um away), stitches it into scan chain 9 at the cheapest hop
(1.08 um added, chain 9 now 146 flops), and routes the 8 nets that gained or lost a pin.
Nothing failed after the change, so its repair added nothing.

The ECO left release 1.0's routed engine of run 21 as it was but for the three cells
and eight nets in the close-up below (``make eco-closeup``, from ``eco/picture.tcl``, on
the changed engine of run 26). The scan flop ``SDFHx1`` that drives ``irq``, the AND
ahead of it and the inverter behind it are highlighted beside the register file under
the ``irq`` pin at the north edge, with only their signal nets drawn.

.. image:: images/eco_irq_closeup.png

The changed engine has its own sign-off configuration, ``signoff/mxu_top_eco.toml``,
which includes the engine's locked limits. Its ``frozen`` check compares the layout with
release 1.0's routed engine, keeping pins, pin order, outline, placement and clock tree,
with only the new flop excepted, and its goals allow no cell moved or removed and three
cells added. Equivalence compares the layout with the patched netlist, and the RTL,
bench, mutant and coverage checks run on the patched sources.

6.3 Tests
---------

The testbench patch ``eco/irq_register_tb.patch`` holds ``irq`` to the cycle in every
run against a reference of ``IRQ_STATUS & IRQ_ENABLE`` one edge later, with a directed
run (``+test=irq``) of rises, falls by clearing write and by dropped enable, ``aresetn``
and ``rst_n``, and a hardware set meeting a clearing write at one edge, in which ``irq``
must stay 1. The final bench runs ``+test=irq`` after the busy run, in one simulation,
so it keeps twelve runs. All twelve fail on release 1.0's RTL and pass on the patched
RTL (Monteria-MXU Runs, record of runs 24 to 27, section 7).

6.4 Sign-off and figures
------------------------

The tile and the changed engine gave SIGNOFF PASS in run 26 (``make signoff
SIGNOFF_FLAGS=--record``), and ``make checks`` passed on the changed engine. A clean
checkout of the release commit ``424b8af`` gave the same verdicts with the release bars
and every figure again in run 27 (the tile 28 checks, the changed engine 31, ``lock``
and ``record`` passing at both). Against release
1.0 (run 21) the engine's worst setup slack at SS (+20.3 ps) and hold slack at FF
(+13.3 ps) did not move, nor did its power (128.2 mW) or static IR drop (1.34%). Its
cells went from 21,372 to 21,375 and its wire from 335,120 to 335,126 um. The run record
is Monteria-MXU Runs, runs 24 to 27.

The targets and results of release 1.1 are listed below. The targets are the
specification's, and measured figures name their run. The tile and the changed engine
were signed off in run 26, whose tile figures equal those of release 1.0 (run 20), and
the checks of ``make checks`` ran on the changed engine in the same ``make signoff``.
Run 42 rebuilt all three release layouts byte for byte with the shared scripts of
section 5.6, and release 2.0's release run (run 49) and release 1.2's (run 69) rebuilt
and signed off both levels again with the release bars, every figure below that they
measured as given.

+---------------------+----------------------+------------------------+----------------------------+
| Target              | Specification        | Tile                   | Engine                     |
+=====================+======================+========================+============================+
| clk setup at SS, 5% | slack >= 0 at 1.0    | +34.1 ps (run 26)      | +20.3 ps (run 26)          |
| OCV, 30 ps          | GHz                  |                        |                            |
| uncertainty         |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| clk hold at FF, 10  | slack >= 0           | +6.4 ps (run 26)       | +13.3 ps (run 26)          |
| ps uncertainty      |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| aclk                | 500 MHz,             | n/a                    | met (run 26)               |
|                     | asynchronous         |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| ``irq`` from a      | one ``aclk`` cycle   | n/a                    | to the cycle in all 12     |
| flip-flop           | after ``IRQ_STATUS & |                        | bench runs and             |
|                     | IRQ_ENABLE``         |                        | ``+test=irq`` (run 26),    |
|                     |                      |                        | and at the pin 207 ps      |
|                     |                      |                        | after ``aclk`` at SS, 90   |
|                     |                      |                        | ps at FF (views, run 26)   |
+---------------------+----------------------+------------------------+----------------------------+
| ECO on release      | no start cell moved  | n/a                    | 3 added, 0 moved, 0        |
| 1.0's engine        | or removed, 3 cells  |                        | removed, 8 nets rerouted,  |
|                     | added                |                        | clock tree and pins        |
|                     |                      |                        | unchanged but for the new  |
|                     |                      |                        | sink (run 26)              |
+---------------------+----------------------+------------------------+----------------------------+
| Neighbor paths,     | setup and hold met   |                        | setup >= 259.5 ps at SS,   |
| flat                |                      |                        | hold >= 39.9 ps at FF      |
|                     |                      |                        | (make checks)              |
+---------------------+----------------------+------------------------+----------------------------+
| Plane rate          | >= 0.95              |                        | 4,608 / 4,769 = 0.966      |
| (workload)          |                      |                        | (run 26 goal)              |
+---------------------+----------------------+------------------------+----------------------------+
| Plane latency, SRAM | <= 11 cycles         |                        | 9 cycles (make checks)     |
| read to tile 7      |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Skew on clk, flat   | 100 ps (45 tile, 20  | 17.3 ps in a tile      | 22.6 ps SS, 28.7 ps FF,    |
|                     | between tiles, 35    |                        | tile pins 1.4 ps apart,    |
|                     | engine)              |                        | engine -7.1 ps from tiles  |
|                     |                      |                        | at SS (make checks)        |
+---------------------+----------------------+------------------------+----------------------------+
| SRAM clock advance  | about 40 ps early    |                        | 36.4 to 48.3 ps at SS      |
|                     |                      |                        | (make checks)              |
+---------------------+----------------------+------------------------+----------------------------+
| Hold buffers        | < 8% of tile cell    | 5.87% (make checks)    |                            |
|                     | area                 |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| SLVT share          | <= 25% of cells      | 0%                     | 0% (make checks)           |
+---------------------+----------------------+------------------------+----------------------------+
| Utilization         | tile 58%, engine 52% | 57.5% (run 26)         | 51.3% over the west and    |
|                     |                      |                        | east regions (make checks) |
+---------------------+----------------------+------------------------+----------------------------+
| Outline             | tile <= 5,470 um2,   | 5,464.4 um2, 41.47 by  | 89,237 um2, 648.05 by      |
|                     | engine <= 89,300 um2 | 131.76 um (run 26)     | 137.7 um (run 26)          |
+---------------------+----------------------+------------------------+----------------------------+
| Channels between    | <= 10 um             |                        | 8.016 um (make checks)     |
| tiles               |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Routing layers      | tile M1-M6, engine   | within M6 (run 26)     | signals within M7,         |
|                     | M1-M7, power M8-M9   |                        | supplies to M9 (run 26)    |
+---------------------+----------------------+------------------------+----------------------------+
| Static IR drop      | 3% (1% tile, 2%      | 0.19% (run 26)         | 1.34% (run 26)             |
|                     | engine)              |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Scan                | clk chains within    | 8 chains of 464 and    | 10 chains, clk chains 4.7% |
|                     | 10%                  | 465                    | apart, aclk chain 146      |
|                     |                      |                        | (make checks)              |
+---------------------+----------------------+------------------------+----------------------------+
| Power on the        |                      | 5.32 mW (run 26)       | 128.2 mW (run 26)          |
| workload            |                      |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Cells               | tile ceiling 40,000, | 13,583 synthesized,    | 10,848 synthesized, 21,375 |
|                     | engine 28,000        | 20,294 routed          | routed (run 26)            |
+---------------------+----------------------+------------------------+----------------------------+
| Coverage            | 90% of lines and     | 100% and 100% (run 26) | 100% and 99.7% (run 26)    |
|                     | branches             |                        |                            |
+---------------------+----------------------+------------------------+----------------------------+
| Mutants             | 26 of 30, and 14 of  | 30 of 30, 17 of 20     | 29 of 30, 20 of 20         |
|                     | 20 in control        | with the release bars  | (run 26)                   |
|                     |                      | (run 27)               |                            |
+---------------------+----------------------+------------------------+----------------------------+

The tile's mutant figure is that of the release bars, with which the release is signed
off. They count the engine testbench alone, and tile mutants 93, 102 and 106 survive it
(section 10). Without them the tile testbench also counts, and the tile catches 20 of 20
in control (run 26).

6.5 Rebuilding earlier releases
-------------------------------

Each earlier release rebuilds from its own commit with ``make signoff``: release 1.0 at
``6dc9063`` (as run 23 did), release 1.1 at ``424b8af`` (run 27), release 2.0 at
``ca6f62e`` (run 49) and release 1.2 at ``feb2034`` (run 69). Release 1.3's ECO runs at
``01c8f4d`` with ``make width-signoff``, on release 1.2's engine, which ``make spare-top``
builds there. In the current tree ``make tile`` and ``make top`` build release 1.0's
levels from the fixed sources, for the current engines' pins and the drop-in check, so
they are not release 1.0's layouts, and ``make eco`` applies the ``irq`` ECO to that
engine, which is no product.

7 Contents
==========

The repository holds everything that the release is built from. The parts are listed
below.

==================== ===========================================================================
Part                 Content
==================== ===========================================================================
RTL                  ``rtl/``, one module per file, with SRAMs, clock gates and synchronizers
                     behind wrappers
Testbenches          ``tb/mxu_tb.sv``, the engine testbench of twelve runs, and
                     ``tb/mxu_tile_tb.sv``, the tile testbench on the tile's own ports
Reference model      ``model/mxu_model.py``, bit-exact results and cycle counts, with its self
                     test and the case generator of ``tests/cases/``
Constraints          ``constraints/``, by level and mode
Flow                 ``flow/``, one Tcl script a stage from synthesis to the ECO stage, GDS and
                     views, driven by make
Patches and ECOs     ``eco/``: the ``irq`` RTL and testbench patches and the stream reset
                     testbench patch, which make applies to a copy for the current
                     engines, and the ECO scripts and make rules of releases 1.1 and 1.3,
                     which the build no longer runs
Spare-cell levels    ``flow/grade_spare/``, release 1.4's settings by stage, which make
                     reads with ``GRADE=spare``
1.1 GHz grade        ``flow/grade_1100/``, the grade's settings by stage, which make reads
                     with ``GRADE=1100``
Sign-off             ``signoff/``, the locked limits and each level's configuration, with
                     ``mxu_tile_spare.toml`` and ``mxu_top_spare.toml`` for release 1.4 and
                     ``mxu_tile_1100.toml`` and ``mxu_top_1100.toml`` for release 2.1
Own checks           ``scripts/``, run by ``make checks``, with the testbench's runner
                     ``run_bench.sh`` and the latency probe ``latency_probe.sh``
Documents            The specification, Monteria-MXU Interface, the design review, the
                     integration notes and these notes
Records              ``runs/``, the table of runs, a record of each run that decided
                     something, and ``runs/signoff.csv``
==================== ===========================================================================

Nothing built is kept in the repository. ``make spare-views`` and ``make grade-views``
build the hand-off views of the current levels, and ``make signoff`` rebuilds release
1.0's tile and engine from the current sources and then both current products' levels,
runs sign-off on them and then each product's own checks.

8 Views
=======

The views that ``make views`` builds for each level of release 1.1 are listed below.
Monteria-MXU Integration Notes, section 2, describes them. The engine's views are those
of the changed engine, whose Liberty models hold ``irq``'s clock-to-output arc from
``aclk``. ``make top-views`` builds release 1.0's engine views in ``build/mxu_top/``
under the same names.

================ ========================================== ==========================================
View             Tile, ``build/mxu_tile/``                  Engine, ``build/mxu_top_eco/``
================ ========================================== ==========================================
GDS              ``final.gds``                              ``final.gds``, with the tile's GDS and an
                                                            empty cell for each SRAM
LEF              ``mxu_tile.lef``                           ``mxu_top.lef``
Liberty          ``mxu_tile_ss.lib``, ``_tt.lib``,          ``mxu_top_ss.lib``, ``_tt.lib``,
                 ``_ff.lib``                                ``_ff.lib``
Netlist          ``final.v``                                ``final.v``
SPEF             ``mxu_tile_ss.spef``, ``_ff.spef``         ``mxu_top_ss.spef``, ``_ff.spef``
SDC              ``mxu_tile_func_ss.sdc`` and the other     ``mxu_top_func_ss.sdc`` and the other
                 five of func and shift at SS, TT and FF    five of func and shift at SS, TT and FF
================ ========================================== ==========================================

9 Changes in release 1.0 since its first sign-off
=================================================

The first sign-off (runs 11 and 12) was followed by the changes below. None changed the
RTL or the architecture, and each finding is entered in the design review, section 3.

* Each level's outline at RTL freeze is a goal of the locked limits.
* Scan chain 8 is ordered by placement, with 50 lock-up latches, and ends above the
  east end of the row (runs 13 and 14). The global-route stage repairs setup once more
  after legalization.
* An ECO stage follows routing at both levels (runs 15 to 18).
* The engine's scan stitch stage connects its lock-up latches' supplies as it adds
  them, which CI's check of the placed stage asked for. The routed engine did not
  change.
* The hand-off SDC is resolved, per mode and corner, and the engine's Liberty is compared
  with the routed engine (run 19).
* The testbench checks the exact cycle counts of DRAIN jobs, stretched K-blocks included,
  and runs jobs in test mode. A tile testbench drives the tile's own ports.
* CI runs coverage.

10 Known limitations
====================

These limits of the current releases 1.4 and 2.1 are known:

* ``fakeram_256x128`` has a typical timing view only and no layout in the kit. Every
  timing figure through an SRAM is an estimate, and the engine's GDS leaves each SRAM
  an empty cell, which the chip must fill.
* The kit has one set of extraction rules, so the SS and FF SPEF files hold the same
  parasitics.
* The engine's clock insertion is about 345 ps at SS (run 19, Monteria-MXU Integration
  Notes, section 3.3), and 357 ps in the grade (run 38, section 7), set by the H-tree's
  400 um trunks from the middle pin.
* The ECO stage counts a hold end as failing below 3 ps, because its extraction read FF
  hold up to 2.5 ps more optimistic than sign-off's on two layouts (run 17). Its
  repair of slew on nets that case analysis holds constant acted once, in the grade
  (run 38). Its
  slew, capacitance and fanout repair in the mode scenes has not been exercised on a
  layout that needed it.
* The ECO's repair (sizing and hold buffers on what the change broke) found nothing to
  repair on this change. It was exercised once, on a copy with a raised hold guard
  (run 25), where it added three hold buffers and resized one cell, and the script then
  stopped as it should, on ends that failed that guard at the start too.
* The patched engine was simulated at the RTL and the changed layout was proven equal
  to the patched netlist. No gate-level simulation of the changed engine's netlist, nor
  of the grade engine's, was run beyond the sign-off command's own.
* The grade's tile fills 58.1% of its core against the plan's 58%, inside the
  floorplan check's 60% bar, because the outline may not grow, and leaks 44.8 uW at TT
  against 10.4 uW at 1.0 GHz, from its 2,237 SLVT cells (run 35). Its accumulator loop
  keeps +13.5 ps and its scan enables +6.8 ps at SS (run 35).
* The grade engine's SRAM clock pins are 31.5 to 53.9 ps ahead of its registers at SS,
  against about 40 ps planned, because its tree is built apart from release 1.4's
  (run 93). Sign-off met
  hold at FF on every SRAM input.
* Two make runs in one build folder race on the stage keys, so the flow must run one
  make at a time.

11 Open items
=============

Nothing stands in ``signoff/pending``. The limits of section 10 stay open, and these
items are open as well:

* A spare costs a fix its wire, about 100 ps at SS for an RVT x1 gate 18 um away. The
  tile's column paths keep 38 to 83 ps, so a fix inside a column can use a spare only
  within a few um of the path (Monteria-MXU Specification, section 13.2, and
  Monteria-MXU Design Review, finding P1).
* The engine's registers lie up to 42.2 um from the nearest spare of a type (run 93).
  The plan's limit is 50 um, set from the trial, because 20 clusters cannot come closer
  over the west and east regions.
* The spare engine's activation hop from the launch registers into tile 0 keeps
  219.4 ps of setup in flat timing (run 93), against 259.5 ps in release 1.1.
* The grade's first layouts (runs 31 and 32) were made before its closure plan
  (Monteria-MXU Specification, section 12) was written and reviewed. The review's
  findings (Monteria-MXU Design Review, section 5) asked for no change of the plan's
  approach, and the drop-in check then found the engine's pins moved, which runs 36 and
  38 mended.
* Engine mutant 1 of the sign-off draw (``act_has_block`` kept after a job) survives.
  The issuer also needs a full activation bank, and no bank is full between a job's last
  read and the next job's start. Back-to-back jobs with odd and even set counts, resets,
  aborts and eight more seeds of the backpressure and resets runs were tried, with the
  mutant copied in by hand, and a probe counted no cycle in which it acts.
* Tile mutants 93 (invalid activation words), 102 (the tile's reset register held) and
  106 (gaps inside a group) are caught only by the tile testbench on the tile's own
  ports, which sign-off counts only without ``--release``. With the engine testbench
  alone they survive, because the engine never sends an invalid activation word with a
  hop into tile 0, a gap inside a group, or a valid word in the cycle after the tile's
  reset rises.
* Monteria-MXU Specification, section 4.2, states the output stage's latencies from the
  RTL's port timing. The testbench holds them to the cycle but did not derive them
  independently. Jobs whose sets are shorter than ``16*C`` cycles have no stated count.
* The ``irq`` checks of the testbench patch have these limits. An ``IRQ_STATUS`` bit
  that a job or load may still set is open to the bench until a read settles it, so in
  the runs other than ``+test=irq`` a rise from such a set is held to stay at 1 rather
  than checked to its edge. ``+test=irq`` times each report from its own START, LOAD or
  ``rst_n``, with every trial started at the first trial's phase between the clocks, and
  runs once, after the busy run in one simulation. The edge at which the synchronized
  ``aresetn`` clears ``irq`` is taken from the interface (the third ``aclk`` edge that
  samples ``aresetn`` low), not measured. Three checks of the bench's own stimulus
  cannot be made to fail by an RTL change, and about half of the others were seen
  failing only with the checks ahead of them let pass in a scratch copy of the bench
  (Monteria-MXU Runs, record of release 1.1, section 10).
* The stream reset test checks that the three handshakes hold between ``clk`` edges in
  its twelve trials only, with no monitor of that rule in every run, and the content of
  beats and words that move at the two edges before the ports close is not checked.
  The region test takes the cycle of the set's plane from Monteria-MXU Specification,
  section 4.2, and checks its words against the bench's own sums, which were compared
  with the reference model once, outside sign-off (392 words).
* The latency table of Monteria-MXU Interface, section 3.4, was measured by
  ``scripts/latency_probe.sh`` in RTL simulation of the twelve bench runs at both clock
  rates, with the bench's own clock phases (run 95). No bench run checks it.
* The latency table counts edges at the registers. At the ports, the clocks' insertion
  delays let a request be taken one ``clk`` edge earlier and a done event be seen one
  ``aclk`` edge later (Monteria-MXU Interface, section 3.4). This is derived from the
  offsets that the crossing check reports (run 97), and no simulation with the layout's
  delays shows it.
* Release 1.3 was not released, so its release run was not made. Its level was signed
  off with the release bars in the working build (run 81), and ``make signoff`` with
  the part of release 1.3 did not run as a whole. It and the three items below stand at
  commit ``01c8f4d``.
* The release 1.3 testbench runs its full-width test inside two of the twelve runs,
  after ``regs`` and after ``resets`` with seed 2, because sign-off takes at most
  twelve. It does not test full-width loads with gaps in the weight stream, loads of
  fewer than 32 groups at full width, ``rst_n`` in the middle of a full-width load,
  full-width loads in test mode or bank 1 in its reset trials, and it sees a missing
  reset of the bit only through ``aresetn``, since the simulator starts registers at 0.
  The faults ``width_no_clk_copy`` and ``width_loader_ignores`` fail it with the same
  message.
* Release 1.3's ECO holds its changed nets to M2 to M4 with the layout tool's own
  command for a net's layer range (``net_layer_range`` of ``tools/tools.mk``), which
  OpenROAD lacks. With OpenROAD alone the stage would route them on any layer, and the
  ``[frozen]`` layers of its sign-off would fail.
* In release 1.3 gate 10 of the change sits 73 um from the register that it feeds,
  because the loader's own cluster holds the only ``AO21`` within the plan's reach, and
  the loader's path into ``differs[6]`` keeps 192.2 ps of setup at SS (run 77). The
  stuck-at-1 faults of four spare inputs of the change are redundant (Monteria-MXU
  Specification, section 14.5).
