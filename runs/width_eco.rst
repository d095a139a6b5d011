.. ===========================================================================
.. width_eco.rst
.. Run record of the LOAD.FULL_WIDTH ECO
.. ===========================================================================

==================================================
Runs 71 to 85: LOAD.FULL_WIDTH ECO, release 1.3
==================================================

Release 1.3 adds LOAD.FULL_WIDTH to release 1.2's engine as a metal-only change built
from its spare cells (Monteria-MXU Specification, section 14). The ECO stage
``eco/full_width.tcl`` runs on ``build/mxu_top_spare/final.odb`` and writes
``build/mxu_top_width_eco``, made by ``make width-eco`` and its neighbours, and the
level is signed off as ``mxu_top_width_eco`` against the engine's locked limits. Runs
71 to 75 were made on a scratch folder with the stage script as it then stood, and
every later one by make.

1 Routing on the opened layers (runs 71 to 74)
==============================================

The first complete gate list (ten spares, gate 5 on the LOAD read select itself) was
routed four ways before the changed nets kept to M1 to M4. The layers of each changed
net were read from its wire before and after.

=== ============================================ ==============================================
Run Routing of the changed nets                  Result
=== ============================================ ==============================================
71  Router's top layer set to M4                 The router routed anew the 10,835 nets with
                                                 wire above M4 and ended with 32,388 markers.
                                                 Extraction refused the layout (8,711 faults).
72  Global route on M2 to M4, detailed route     0 markers, but the timing-driven router took
    with the engine's layers                     the long run to the loader up to M7, and four
                                                 other nets onto M5.
73  As 72, the changed nets first and without    The same: guides on M1 to M4, but seven nets
    timing                                       on M5 or M6 and the long run on M7.
74  Each changed net held to M2 to M4 by its     Every net on M1 to M4, but the LOAD read
    layer range                                  select lost its M5 wire. With its wire kept,
                                                 the router joined the new branch at the M5
                                                 trunk with a new ``VIA45``, which changes V4.
=== ============================================ ==============================================

Run 71's log gave the cause in one line:

.. code-block:: text

   [WARNING DRT-9675] 10835 nets have wire above the top routing layer and are routed anew.

The stage therefore leaves the router's layer range at the engine's M2 to M7 and holds
each changed net to M2 to M4 by its own range (the layout hook ``net_layer_range``,
with M1 for pin access). Each changed net keeps its wire, which the router trims where
a pin left and extends to new pins, so no other net moves. The LOAD read select, the
only joined net with wire above M4, is replaced by the two address terms of the NAND
that drives it, which lie on M1 to M3.

2 Slew and reach (runs 75 and 76)
=================================

Run 75 kept every changed net on M1 to M4 with 0 markers, but the one ``INVx1`` of the
copy on ``clk`` drove the whole run to the loader:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   spare_20_ao21_0/A1                    320.00  411.55  -91.55 (VIOLATED)
   spare_04_inv_1/Y                      320.00  389.09  -69.09 (VIOLATED)

The stage now takes a spare buffer nearest the middle of a run whose ends lie more than
60 um apart. Run 76 (``spare_01``'s buffer, gate 10 from ``spare_20``) met every check
of the stage, and ``signoff run --only frozen,equiv,crossings,structure`` passed
frozen (17 of 17, 26 nets rerouted, no cell added, removed, moved or resized), equiv
(4,654 of 4,654 registers) and structure. Crossings failed on the new register pair,
which had no entry yet and now has one. The spare check of the changed engine, given
the ten used spares, failed on distance:

.. code-block:: text

   FAIL  distance  largest 67.26 um from a register to the nearest spare of a type (limit 50 um)
         ao21   -        67.26  u_loader.beat_differs_q\[2\]$_SDFF_PP0_  (over the limit)

``spare_20`` holds the only ``AO21`` within 50 um of the loader's flops. The stage now
passes over a logic spare whose use would leave a flop of the level beyond the plan's
reach from a free spare of its type, which moved gate 10 to ``spare_14`` at the west
edge and passed over ``spare_00``'s buffer, the nearest to the new run's middle, for
``spare_01``'s.

3 The ECO stage (run 77)
========================

``make width-views`` ran the stage on release 1.2's routed engine with the settings of
``eco/width.mk`` and built the views. The stage's report
(``build/mxu_top_width_eco/reports/13_full_width.txt``) gives the spares that it took,
the nets that it rerouted and the timing before and after, on its own extraction:

.. code-block:: text

   Spares used, of 4599 registers
     spare_07_sdfh_0   SDFHx1   spare_07  174.0  123.8
     spare_07_inv_1    INVx1    spare_07  173.2  124.9
     spare_07_ao32_0   AO32x1   spare_07  174.0  125.1
     spare_06_nor2_0   NOR2x1   spare_06  165.9  127.0
     spare_06_ao32_0   AO32x1   spare_06  165.8  127.3
     spare_04_sdfh_0   SDFHx1   spare_04  176.5  120.6
     spare_04_inv_1    INVx1    spare_04  175.5  121.4
     spare_04_ao32_0   AO32x1   spare_04  176.5  121.6
     spare_14_ao21_0   AO21x1   spare_14    1.5   67.1
     spare_01_buf_0    BUFx2    spare_01  108.5  121.9
     passed over, as their use would leave a register beyond 50 um of its type:
       spare_20_ao21_0 (reach), spare_00_ao21_0 (reach), spare_00_buf_0 (reach)

   nets_rerouted          26
   router_markers         0
   antenna_violations     0
   wire_off_layers        0
   open_layers            M1 V1 M2 V2 M3 V3 M4

Of the 26 nets, 8 are new, 5 are the tie nets of the used clusters, 2 are the used
flops' QN nets, which keep their scan hops, and 11 are nets of the base that gained or
lost a pin. Every one of them lies on M1 to M4 before and after. The longest are the
copy of the bit on ``clk``, 73.0 um from ``spare_04`` to the buffer and 168.0 um on to
``spare_14``, and the loader's next state of ``differs[6]``, 74.6 um out to
``spare_14`` and 73.1 um back.

The worst slack into each class of registers, before and after the change, at SS for
setup and FF for hold in ``func``:

.. code-block:: text

   Path class       setup before  setup after  hold before   hold after
   read_data              1106.3       1106.3         16.6         16.6
   load_fields             992.7        981.7         20.8         20.8
   load_copies             775.2        775.1         28.4         28.4
   differs                 349.5        192.2         18.0         18.0
   loader                   66.6         66.6         14.2         14.2
   spare_flops            1833.8        767.1         17.2         17.2

The engine's worst slacks stayed +22.8 ps setup at SS and +14.2 ps hold at FF, and no
slew, capacitance or fanout limit was broken. ``load_fields`` lost 11.0 ps of setup to
the loads that gate 3 adds to LOAD.BANK's enable nets, and ``differs`` 157.3 ps, since
its top bit now passes gate 10 at ``spare_14``. The used spare flops' worst setup fell
from their scan paths' 1,833.8 ps to the crossing's 767.1 ps.

The spare check of ``make width-checks`` passed with the ten used spares named in
``SPARE_USED``: 503 inputs on their tie nets, 208 outputs open, and the largest
distance from a register to a free spare of a type 46.60 um (``AO21``), against 41.82
um before the change. Run with one used spare (``spare_14_ao21_0``) left out of
``SPARE_USED``, the same check failed on ties and outputs, as it must:

.. code-block:: text

   FAIL  ties  503 inputs of spares on their clusters' tie nets, each tie net driven by its tie cell alone
   FAIL  outputs  208 outputs of logic spares open, 46 spare flops stitched (clock clk 43, aclk 3)
   SPARE CELLS FAIL

The spare map beside the views, ``build/mxu_top_width_eco/mxu_top_spare_map.csv``,
marks the ten used spares with ``used`` yes.

4 Checks (run 80)
=================

``make width-checks`` ran every own check on the spare tile and the changed engine in 15
minutes, beside the sign-off run, and passed. The flat figures equal release 1.2's
(run 61).

.. code-block:: text

   PASS  setup worst neighbor path   203.6 ps  (act, launch -> tile 0)
   PASS  setup worst flat path        26.6 ps
   PASS  hold  worst neighbor path    39.6 ps  (plane, launch -> tile 0)    FF
   PASS  hold  worst flat path        13.0 ps                               FF
   PASS  SS total skew         25.2 ps  (limit 100) over 34329 registers
   PASS  FF total skew         22.3 ps  (limit 100) over 34329 registers
   PASS  hold buffer share 2.28% of the cell area (limit under 8%)
   PASS  top    SLVT   0.0% of 22395 cells (limit 25%)
   PASS  utilization            51.5% (plan 52%, limit 52%)
   PASS  scan_chains            10 chains, clk chains 4.2% apart (limit 10.0%)
   PASS  plane latency 9 cycles to tile 7 (limit 11)
   PASS  engine   pin shapes   0 pins differ in layer or place
   PASS  engine   port order   38 ports of mxu_top (release 38 of mxu_top)

The scan shift check shifted every chain of the changed netlist through its stitched
length, the used flops in their places, and the four-state check found no control
output unknown after the resets of the patched RTL. ``make width-views-compare``
compared the changed engine's Liberty models with its routed netlist at 21 ports and
``irq``: within 2.8 ps, nowhere more optimistic, and within 0.7 ps of release 1.2's
models.

5 Sign-off (runs 78, 79 and 81)
===============================

The first whole run (run 78) failed the design check, because the run list of 14
(release 1.2's twelve and two of the new test) is over the command's limit:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 140 s
           fail bench/runs: 14 runs (at most 12)

It was stopped. The testbench patch now runs the full-width test after ``regs`` and
after ``resets`` with seed 2 in the same simulation (``+full_width_after``), so the
twelve runs of release 1.2 stand with the new test in two of them. Run 79 (``signoff
run signoff/mxu_top_width_eco.toml --record``) then gave SIGNOFF PASS with 31 checks
in 55 minutes, ``antenna``, ``rebuilt`` and ``record`` not applicable, and wrote the
level's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS mxu_top_width_eco: 31 passed; not applicable: antenna, rebuilt, record

The figures against release 1.2's engine, as signed off with the release bars in run
67, are:

=============================== ====================== ======================
Figure                          Release 1.2 (run 67)   Release 1.3 (run 79)
=============================== ====================== ======================
Setup at SS / hold at FF, func  +23.0 ps / +13.4 ps    +23.0 ps / +13.4 ps
Setup at SS, shift              +617.0 ps              +617.0 ps
Cells placed, cell area         22,395, 3,229 um2      22,395, 3,229 um2
Synthesized cells               10,844                 10,854
Timed endpoints                 34,257                 34,261
Wire length                     338,608 um             339,073 um
Power on the workload           128.80 mW              128.80 mW
Static IR drop                  1.2247%                1.2247%
Plane rate                      4,608 / 4,769 = 0.966  4,608 / 4,769 = 0.966
Lines, branches covered         100%, 99.7%            100%, 99.7%
Mutants, control mutants        29 of 30, 20 of 20     29 of 30, 20 of 20
Frozen: cells added, removed,   n/a                    0, 0, 0, 0, 26 nets
moved, resized, nets rerouted
=============================== ====================== ======================

The patched RTL synthesizes to ten more cells, the two new registers and their logic,
and the routed engine has four more timed endpoints, the D pins of the two used flops
among them. The layout gained 465 um of wire, on M1 to M4. Equivalence proved all
4,654 registers of the changed netlist against the patched netlist, the used spare
flops included, and the crossing check took the new register pair as qualified. Each of
the five faults of the new function failed the bench. The surviving mutant is
release 1.2's (``act_has_block`` kept after a job), which Monteria-MXU Release Notes
list as open.

Run 81 (``signoff run signoff/mxu_top_width_eco.toml --release``) gave SIGNOFF PASS
with the release bars and 32 checks, ``record`` included (18 of 18 figures within 2% of
run 79's), in 59 minutes, beside nothing else. Its figures equal run 79's: +23.0 ps
setup at SS, +13.4 ps hold at FF, 29 of 30 mutants and 20 of 20 in control, 100% of
lines and 99.7% of branches, 128.80 mW and 1.2247% of IR drop.

.. code-block:: text

   PASS  faults       5 of 5 items passed, 874 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_top_width_eco: 32 passed; not applicable: antenna, rebuilt

Run 83 then ran the part as ``make signoff`` runs it, ``make width-signoff
SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` on the working build: the build step found
every stage up to date, ``mxu_top_width_eco`` gave SIGNOFF PASS with 32 checks again,
every own check passed, and the target ended with DESIGN SIGNED OFF in 1 hour 15
minutes.

.. code-block:: text

   === signoff: summary
   mxu_top_width_eco SIGNOFF PASS mxu_top_width_eco: 32 passed; not applicable: antenna, rebuilt
   checks           PASS
   DESIGN SIGNED OFF

From run 69's 3 hours 43 minutes, ``make signoff`` with release 1.3's part added, which
builds the ECO and its views in about 15 minutes (run 77) and adds one engine sign-off
of about 55 minutes and its checks, is estimated at about 4 hours 45 minutes. It has not
run as a whole.

6 CI (runs 82 and 84)
=====================

CI's function checks now run on release 1.3's sources (``signoff/mxu_top_width_eco.toml``
with the ``irq`` and LOAD.FULL_WIDTH patches). ``.ci/run`` passed in a fresh clone of
``f389112`` with an empty HOME in 1,260 s, beside the sign-off run of run 79. The
function checks took the whole 1,260 s, and the grade's and the spare levels' flow
steps 566 s and 400 s beside them.

.. code-block:: text

   grade-top-flow         PASS    267 s
   spare-top-flow         PASS    134 s
   function               PASS   1260 s
   ci: 15 passed, 0 failed
   CI PASS

On ``874e7aa``, with the README and the sign-off part as committed, CI passed again in
a fresh clone in 1,240 s (run 84), beside run 83.

7 Earlier releases' checks (run 85)
===================================

With the check and flow scripts that release 1.3 changed (``flow/checks.mk``, the map
column of ``scripts/spare_cells.tcl``, the layout hook of ``tools/tools.mk``), ``make
checks`` on release 1.1's levels and ``make spare-checks`` on release 1.2's passed every
check on the working build, and release 1.2's spare map came out as before, without the
``used`` column, equal to the map that the ECO read. The changed hook file made make
redo the synthesis of the spare tile and the spare engine, which gave the same netlists,
so no later stage was redone. The other levels were not rebuilt in these runs.

8 Not run, and limits
=====================

Release 1.3's release run from a clean checkout has not been made, and ``make signoff``
with its new part (width) has not run as a whole. The ECO trials of runs 71 to 75 ran in
a scratch folder with the stage script as it then stood. The close-up picture
(``doc/images/width_eco_closeup.png``, ``make width-closeup``) shows the used spares
and their nets on the whole span of the change, 175 um wide, so the cells themselves
are small in it. The testbench's limits are listed in Monteria-MXU Release Notes,
section 10. The gate-level netlist of the changed engine was simulated only by the
sign-off command's own ``gatesim`` check.
