.. ===========================================================================
.. release_notes.rst
.. Contents and limits of releases 1.0, 1.1, 1.2 and 2.0
.. ===========================================================================

==============================
Monteria-MXU Release Notes
==============================

1 Releases
==========

Four releases of Monteria-MXU are signed off: the hardened engine ``mxu_top`` with
its hardened tile ``mxu_tile``, built in ASAP7 for 1.0 GHz on ``clk`` and 500 MHz on
``aclk`` in releases 1.0 and 1.1, release 1.2, which is release 1.1 with spare cells and
the current 1.0 GHz product, and release 2.0, a 1.1 GHz grade of release 1.1 in the same
outline and pins. Runs are numbered as in Monteria-MXU Runs.

======= ================ ====================================================================
Release Release commit   Content
======= ================ ====================================================================
1.2     ``feb2034``      Release 1.1 with spare cells in the tile and the engine for metal-only
                         fixes, a drop-in for release 1.1 (section 2). In run 69, from a
                         clean checkout of the release commit beside the locked limits,
                         the spare levels, release 1.1's two levels and the grade's two
                         gave SIGNOFF PASS with the release bars and their recorded
                         figures, and every own check passed.
2.0     ``ca6f62e``      The 1.1 GHz grade of release 1.1, a drop-in for it (section 3). In
                         run 49, from a clean checkout of the release commit beside the
                         locked limits, release 1.1's two levels and the grade's two gave
                         SIGNOFF PASS with the release bars and their recorded figures,
                         and every own check passed, the drop-in comparison included.
1.1     ``424b8af``      Release 1.0 with ``irq`` driven by a flip-flop, made by an ECO on
                         release 1.0's routed engine (section 4). The tile is unchanged.
                         Both levels gave SIGNOFF PASS with the release bars in run 27,
                         from a clean checkout of the release commit beside the locked
                         limits, and every own check passed.
1.0     ``6dc9063``      The first release. Both levels gave SIGNOFF PASS with the release
                         bars (``signoff run --release``) in run 23, which rebuilt the
                         release commit from a clean checkout with an empty build folder
                         and passed every check of the project's own as well.
======= ================ ====================================================================

The RTL of ``rtl/`` has been frozen at commit ``b41a00b`` since the first sign-off.
Release 1.1 changes the engine's RTL only through the patch ``eco/irq_register.patch``,
which make applies to a copy.

2 Release 1.2, spare cells
==========================

2.1 What it is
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

2.2 How it was made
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
loader strip and pins are release 1.1's, as in the 1.1 GHz grade.

2.3 Figures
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

2.4 Sign-off and release run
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
spare-checks`` passed, in 3 hours 43 minutes (run 69). CI passed on the same commit in
983 s (run 70). Release 1.2 is the current 1.0 GHz product.

2.5 Views and the spare-cell maps
---------------------------------

``make spare-views`` builds the levels' views in their folders under the names of
release 1.1's (section 6), and also writes ``mxu_tile_spare_map.csv`` and
``mxu_top_spare_map.csv`` there, one row for each spare and tie cell with its cell,
type, cluster, place and the net on each pin, for the engineer of a later fix. ``make
spare-views-compare`` compares the engine's Liberty models with its routed netlist.
Monteria-MXU Integration Notes, section 8, says what release 1.2 changes at the chip,
and Monteria-MXU Specification, section 13.6, gives the rules of a metal-only change.

3 Release 2.0, the 1.1 GHz grade
================================

3.1 What it is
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

3.2 How it was made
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

3.3 Figures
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

3.4 Release run
---------------

From a clean checkout of the release commit ``ca6f62e`` beside the locked limits, with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.1
and the grade from RTL to GDS in 3 hours 42 minutes (run 49). All four levels gave
SIGNOFF PASS with the release bars, ``lock`` and ``record`` passing: ``mxu_tile``
(28 checks), ``mxu_top_eco`` (32, the five ``irq`` faults caught), ``mxu_tile_1100``
(28) and ``mxu_top_1100`` (30). ``make checks`` and ``make grade-checks`` passed every
check, the drop-in comparison included, and each figure above came out again. CI
passed on the same commit in 1,026 s (run 50).

3.5 Views and compatibility
---------------------------

``make grade-views`` builds the grade's views in its folders under the names of
release 1.1's (section 6), and ``make grade-views-compare`` compares the engine's
Liberty models with its routed netlist. The drop-in check of ``make grade-checks``
compares both levels' LEF abstracts, the port order of their netlists and the
engine's feed points with release 1.1's. Monteria-MXU Integration Notes, section 7,
says how the grades differ at the chip.

4 Release 1.1
=============

4.1 What changed
----------------

``irq`` comes from the flip-flop ``u_control.irq_register`` on ``aclk``, reset by the
synchronized ``aresetn``, which holds the OR of ``IRQ_STATUS & IRQ_ENABLE``. It follows
the registers one ``aclk`` cycle later than in release 1.0, and it no longer glitches
where a hardware set of one enabled bit and a write that clears another take effect at
the same edge (Monteria-MXU Interface, section 4.1). In reset it is 0 from the same edge
as the registers, as section 5.2 of the interface states. Nothing else changes at the
ports or registers. Monteria-MXU Specification, section 11, describes the change.

4.2 How it was made
-------------------

The change is an ECO on release 1.0's routed engine (the database after the timing ECO
stage), by ``eco/irq_register.tcl``. It takes three cells from the netlist of the
patched RTL (the scan flop ``SDFHx1``, an AND of the OR with the synchronized reset, and
an inverter to the port buffer), places them beside the register file under the
``irq`` pin without moving or removing a start cell, clocks the flop from the nearest
``aclk`` leaf buffer (2.0 um away), stitches it into scan chain 9 at the cheapest hop
(1.08 um added, chain 9 now 146 flops), and routes the 8 nets that gained or lost a pin.
Nothing failed after the change, so its repair added nothing.

The changed engine has its own sign-off configuration, ``signoff/mxu_top_eco.toml``,
which includes the engine's locked limits. Its ``frozen`` check compares the layout with
release 1.0's routed engine, keeping pins, pin order, outline, placement and clock tree,
with only the new flop excepted, and its goals allow no cell moved or removed and three
cells added. Equivalence compares the layout with the patched netlist, and the RTL,
bench, mutant and coverage checks run on the patched sources.

4.3 Tests
---------

The testbench patch ``eco/irq_register_tb.patch`` holds ``irq`` to the cycle in every
run against a reference of ``IRQ_STATUS & IRQ_ENABLE`` one edge later, with a directed
run (``+test=irq``) of rises, falls by clearing write and by dropped enable, ``aresetn``
and ``rst_n``, and a hardware set meeting a clearing write at one edge, in which ``irq``
must stay 1. The final bench runs ``+test=irq`` after the busy run, in one simulation,
so it keeps twelve runs. All twelve fail on release 1.0's RTL and pass on the patched
RTL (Monteria-MXU Runs, record of runs 24 to 27, section 7).

4.4 Sign-off and figures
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

4.5 Rebuilding releases 1.0 and 1.1
-----------------------------------

Release 1.1 stays buildable from this tree, where ``make tile``, ``make eco`` and
``make views`` build it as released (run 42 rebuilt its layouts byte for byte), and
``make signoff`` signs it off before the grade, as release 2.0's release run (run 49)
did with its recorded figures, and from its own commit, ``git checkout 424b8af`` and
``make signoff``, as run 27 did. Release 1.0 stays
buildable in two ways:

* From this tree, ``make top`` and ``make top-views`` build release 1.0's engine and
  its views in ``build/mxu_top/``, which is the ECO's start, and ``make signoff
  CHECK_ENGINE=release`` signs off the tile and release 1.0's engine
  (``signoff/mxu_top.toml``) and runs ``make checks`` on it.
* From its own commit, ``git checkout 6dc9063`` and ``make signoff`` rebuild release
  1.0 exactly as run 23 did.

5 Contents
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
Release 1.1 change   ``eco/``: the RTL and testbench patches, the ECO script
                     ``irq_register.tcl`` and its make rules ``eco.mk``
1.1 GHz grade        ``flow/grade_1100/``, the grade's settings by stage, which make reads
                     with ``GRADE=1100``
Sign-off             ``signoff/``, the locked limits and each level's configuration, with
                     ``mxu_top_eco.toml`` for the changed engine and ``mxu_tile_1100.toml``
                     and ``mxu_top_1100.toml`` for the grade
Own checks           ``scripts/``, run by ``make checks``
Documents            The specification, Monteria-MXU Interface, the design review, the
                     integration notes and these notes
Records              ``runs/``, the table of runs, a record of each run that decided
                     something, and ``runs/signoff.csv``
==================== ===========================================================================

Nothing built is kept in the repository. ``make views`` builds the hand-off views of the
tile and of the changed engine, and ``make signoff`` rebuilds the tile, release 1.0's
engine and the ECO, runs sign-off on the tile and the changed engine and then the own
checks on the changed engine.

6 Views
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

7 Changes in release 1.0 since its first sign-off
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

8 Known limitations
===================

These limits of release 1.1 and of the 1.1 GHz grade are known:

* ``fakeram_256x128`` has a typical timing view only and no layout in the kit. Every
  timing figure through an SRAM is an estimate, and the engine's GDS leaves each SRAM
  an empty cell, which the chip must fill.
* The kit has one set of extraction rules, so the SS and FF SPEF files hold the same
  parasitics.
* The engine's clock insertion is about 345 ps at SS (Monteria-MXU Integration Notes,
  section 3.3), and 357 ps in the grade (section 7), set by the H-tree's 400 um trunks
  from the middle pin.
* The ECO stage counts a hold end as failing below 3 ps, because its extraction read FF
  hold up to 2.5 ps more optimistic than sign-off's on two layouts. Its repair of slew
  on nets that case analysis holds constant acted once, in the grade (run 38). Its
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
  against 10.4 uW at 1.0 GHz, from its 2,237 SLVT cells (run 35).
* The grade engine's SRAM clock pins lead its registers by 18.2 to 44.7 ps at SS, against
  about 40 ps planned, because its tree was built anew (run 39).
* Two make runs in one build folder race on the stage keys, so the flow must run one
  make at a time.

9 Open items
============

Nothing stands in ``signoff/pending``. These items are open:

* A spare at the distance limit costs a fix about 100 ps at SS, so a fix inside a
  tile's column can use a spare only within a few um of its path (Monteria-MXU Design
  Review, finding P1). The engine's registers lie up to 41.8 um from a spare of each
  type, against the plan's 50 um (run 61).
* The grade's first layouts were made before its closure plan was written and reviewed
  (Monteria-MXU Design Review, section 5).
* Engine mutant 1 (``act_has_block`` kept after a job) survives. The issuer also needs a
  full activation bank, and no bank is full between a job's last read and the next job's
  start. Back-to-back jobs with odd and even set counts, resets and aborts did not reach
  it.
* Tile mutants 93, 102 and 106 are caught by the tile testbench, which sign-off counts
  only without ``--release``. With the engine testbench alone they survive, because the
  engine never sends an invalid activation word with a hop, a gap inside a group, or a
  valid word in the cycle after the tile's reset rises.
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
