.. ===========================================================================
.. final_signoff.rst
.. Sign-off of both levels with the final testbench
.. ===========================================================================

=============================================
Runs 11 and 12: Final sign-off of both levels
=============================================

After the testbench gained the check of ``aresetn`` while a read or write
response waits (design review R8), both levels were signed off again on the
same layouts, with their figures compared against runs/signoff.csv
(``signoff run signoff/mxu_tile.toml -j 5``, then
``signoff run signoff/mxu_top.toml -j 6``, 21 minutes 21 seconds).

Run 11, the tile:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  equiv        5 of 5 items passed, 31 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  routing      6 of 6 items passed, 232 s
   PASS  crossings    2 of 2 items passed, 324 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        30 of 30 items passed, 346 s
   PASS  corners      11 of 11 items passed, 346 s
   PASS  rtl          5 of 5 items passed, 385 s
   PASS  power        3 of 3 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 494 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  bench        15 of 15 items passed, 598 s
   PASS  exceptions   3 of 3 items passed, 632 s
   PASS  clocks       10 of 10 items passed, 632 s
   PASS  constrained  19 of 19 items passed, 633 s
   PASS  sdc          20 of 20 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 711 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 772 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Run 12, the engine:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 21 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  crossings    8 of 8 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  corners      11 of 11 items passed, 204 s
   PASS  rtl          6 of 6 items passed, 221 s
   PASS  power        4 of 4 items passed, 237 s
   PASS  macros       11 of 11 items passed, 250 s
   PASS  bench        16 of 16 items passed, 321 s
   PASS  clocks       16 of 16 items passed, 344 s
   PASS  constrained  19 of 19 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 344 s
   PASS  sdc          23 of 23 items passed, 344 s
   PASS  ir           2 of 2 items passed, 440 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both verdicts are SIGNOFF PASS, and the ``record`` check found every main
figure within 2% of runs 8 and 9.
