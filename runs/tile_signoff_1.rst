.. ===========================================================================
.. tile_signoff_1.rst
.. First whole sign-off run of the tile
.. ===========================================================================

=====================================
Run 4: Tile sign-off
=====================================

The sign-off command ran every check on the routed tile of run 3
(``signoff run signoff/mxu_tile.toml -j 6``, 12 minutes 48 seconds). The
testbench tests the tile where it stands in the engine, in all eight
copies. The check lines of the report were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  equiv        5 of 5 items passed, 47 s
   PASS  lvs          7 of 7 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  electrical   13 of 13 items passed, 75 s
   PASS  slack        30 of 30 items passed, 75 s
   PASS  corners      11 of 11 items passed, 75 s
   PASS  crossings    2 of 2 items passed, 90 s
   PASS  rtl          5 of 5 items passed, 128 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  routing      6 of 6 items passed, 454 s
   PASS  bench        15 of 15 items passed, 457 s
   PASS  exceptions   3 of 3 items passed, 543 s
   PASS  clocks       10 of 10 items passed, 544 s
   PASS  constrained  19 of 19 items passed, 544 s
   PASS  sdc          20 of 20 items passed, 545 s
   PASS  power        3 of 3 items passed, 642 s
   PASS  drc          3 of 3 items passed, 676 s
   PASS  coverage     3 of 3 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 765 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Every check passed but ``record``, which failed because no row of figures
had been recorded yet (runs/signoff.csv). The main figures were setup
slack +34.1 ps at SS, hold slack +6.4 ps at FF, 13,583 synthesized cells
against a ceiling of 40,000, 2,895 um2 of cell area in a core of
5,095 um2, and 5.32 mW of power on the workload. Six mutants survived
(26 of 30 and 14 of 20 are required, and both bars passed); they are
listed in the project's open items with the tests written for them.
DRC ran on 36 of the die's 70 windows; its 13,429 markers lie in the 11
rules that stock blocks also break and are not judged. The kit has no
antenna rules and no LVS deck, so LVS traced metal and vias to cell pins
only.

Fix that followed: the run will be repeated with ``--record`` once the
tile's RTL is frozen, so that its figures are recorded.
