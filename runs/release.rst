.. ===========================================================================
.. release.rst
.. Recorded sign-off and the release run
.. ===========================================================================

================================================
Runs 20 to 23: Recorded sign-off and release 1.0
================================================

Runs 20 and 21
==============

After chain 8 was stitched by placement (run 14), the ECO stage joined the
flow (runs 15 to 18), the hand-off views were rebuilt (run 19) and the
testbenches gained their new checks, ``make signoff SIGNOFF_FLAGS=--record
CHECKS_THREADS=6`` ran in the working build on commit ``e7f6f7a``'s
design. The ECO stage repaired nothing at either level and left both
layouts as routed. The sign-off command took 18.6 minutes on the tile (run
20) and 26.3 minutes on the engine (run 21), and ``make checks`` passed
after them. Some lines of the reports were:

.. code-block:: text

   === signoff: mxu_tile
   PASS  slack        30 of 30 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   === signoff: mxu_top
   PASS  crossings    8 of 8 items passed, 118 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 1373 s
           note: survivor 1 (all): rtl/mxu_sequencer.sv:340: the value after 'act_has_block <= 1'b0;' stuck at 1 in 'if (act_set_end) begin', in the logic of u_sequencer.act_has_block
   PASS  drc          3 of 3 items passed, 1575 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   === signoff: summary
   checks           PASS
   DESIGN SIGNED OFF

The tile's layout is that of runs 8 and 11, and its figures did not move.
The engine's moved with chain 8's new order, so both runs wrote their
figures into ``runs/signoff.csv`` with ``--record``. The table below
compares the engine with that of run 12.

============================== ============ ============
Figure                         Run 12       Run 21
============================== ============ ============
Setup slack at SS              +23.0 ps     +20.3 ps
Hold slack at FF               +14.2 ps     +13.3 ps
Cell area                      3,210.9 um2  3,156.1 um2
Wire length                    347,882 um   335,120 um
Power on the workload          128.35 mW    128.2 mW
IR drop, VDD                   1.35%        1.34%
Timed endpoints                34,057       34,157
Mutants caught, all / control  29 / 20      29 / 20
Die area                       89,237 um2   89,237 um2
============================== ============ ============

The worst setup path of run 21 runs from ``aresetn`` to ``s_axi_awready``
within the 1.0 ns bound of the reset paths, and the worst hold path from
``scan_in[7]`` to tile 0's scan input, both of them ports.

The tile's mutant check counted the tile testbench, which ran without
``--release``, and caught 30 of 30 mutants and 20 of 20 in control logic.
The engine's survivor 1 is listed in the README's open items.

Run 22
======

The release commit ``bad4a54`` was cloned into a fresh folder with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=6``
rebuilt both levels from RTL through the ECO stage, ran the sign-off
command on each with the release bars and then every own check, in 57
minutes 52 seconds. Some lines of the log were:

.. code-block:: text

   === signoff: mxu_tile
   PASS  mutants      2 of 2 items passed, 1011 s
           note: survivor 93 (control): rtl/mxu_tile.sv:89: w_act_ctl[0] stuck at 1 in 'w_act_ctl[ACT_VALID] && (act_hop != 3'd0)', in the logic of act_forward
           note: survivor 102 (control): rtl/mxu_tile.sv:39: rst_n_q stuck at 1
           note: survivor 106 (control): rtl/mxu_tile.sv:176: stage1_valid stuck at 1
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   === signoff: mxu_top
   PASS  slack        36 of 36 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 1590 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   === signoff: summary
   checks           PASS
   DESIGN SIGNED OFF

Every figure equals that of runs 20 and 21, so the flow rebuilt the same
layouts from the committed files, and the ``record`` check found every main
figure within its bar of ``runs/signoff.csv``. The README's targets table
therefore holds for the release.

With the release bars the tile's mutant check counts the engine testbench
alone, and tile mutants 93, 102 and 106 survive it, within the bars (30 of
30 over all modules, 17 of 20 in control logic against 14). The ``lock`` check was not applicable in the fresh
folder, which has no locked copy of the limits beside it. Runs 20 and 21
passed it in the working checkout, and CI runs it on every landing.

CI on the release commit, and run 23
====================================

CI (``.ci/run`` with an empty HOME, in a fresh clone of ``bad4a54``) then
failed at its engine flow step, the placed stage's supply check:

.. code-block:: text

   FAIL  unconnected_supply_pins    100
     scan_lockup_8_0/VDD
     scan_lockup_8_0/VSS
   ...
   ci: top-flow           FAIL in 52 s

The engine's scan stitch stage created chain 8's 50 lock-up latches
without connecting their supply pins; the clock-tree and route stages
connected them later, so the routed engine and every sign-off run were
unaffected. The stitch stage now connects them at once (commit
``6dc9063``). The engine rebuilt from that commit gave a DEF and a GDS
byte-identical to those of runs 21 and 22. CI in a fresh clone of
``6dc9063`` then passed every step in 828 s, while run 23 ran beside it
at normal priority and CI at a lower one:

.. code-block:: text

   ci: function           PASS in 622 s
   ci: top-flow           PASS in 54 s
   ci: tile-equivalence   PASS in 5 s
   ci: top-early          PASS in 69 s
   ci: 9 passed, 0 failed
   ci: 828 s in all

Run 23 repeated run 22 on a fresh clone of ``6dc9063``, which is the
release commit: ``make signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=6``
with an empty build folder.
It took 52 minutes 55 seconds and gave the same verdicts and figures as
run 22:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   checks           PASS
   DESIGN SIGNED OFF

Not run in these records: the hand-off views (``make views``) and their
comparison, which run 19 made on the same layouts, are not part of
``make signoff``.
