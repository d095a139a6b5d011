.. ===========================================================================
.. tile_signoff_2.rst
.. Recorded sign-off run of the tile
.. ===========================================================================

=====================================
Run 8: Tile sign-off, recorded
=====================================

The sign-off command ran every check on the tile of run 3 again, now with
``--record`` (``signoff run signoff/mxu_tile.toml -j 6 --record``, about
13 minutes), after the testbench gained the tests of the surviving mutants
and the engine's reset synchronizers lost their test bypass. The tile's own
RTL and layout were unchanged. The check lines of the report were:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 9 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  equiv        5 of 5 items passed, 45 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 49 s
   PASS  electrical   13 of 13 items passed, 51 s
   PASS  slack        30 of 30 items passed, 52 s
   PASS  corners      11 of 11 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 59 s
   PASS  routing      6 of 6 items passed, 134 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  clocks       10 of 10 items passed, 268 s
   PASS  constrained  19 of 19 items passed, 269 s
   PASS  sdc          20 of 20 items passed, 270 s
   PASS  crossings    2 of 2 items passed, 271 s
   PASS  rtl          5 of 5 items passed, 451 s
   PASS  power        3 of 3 items passed, 461 s
   PASS  bench        15 of 15 items passed, 543 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  coverage     3 of 3 items passed, 590 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 732 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The verdict is SIGNOFF PASS for ``mxu_tile``. The figures written to
runs/signoff.csv are those of run 4: setup +34.1 ps at SS, hold +6.4 ps at
FF, 13,583 synthesized cells, 2,895 um2 of cell area and 5.32 mW on the
workload.

Before and after run 4, the only change in the verdict is ``record``.

============== =========== ===========
Check          Run 4       Run 8
============== =========== ===========
record         ERROR       N/A, written
verdict        FAIL        PASS
============== =========== ===========
