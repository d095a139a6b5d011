.. ===========================================================================
.. clean_signoff.rst
.. Full rebuild and sign-off from a clean checkout
.. ===========================================================================

==========================================
Run 10: make signoff from a clean checkout
==========================================

A fresh clone of commit ``932c2e2``, with an empty build folder and an
empty HOME, ran ``make signoff``: both levels from RTL to GDS and views,
``signoff run`` on the tile and then the engine (each compared with
runs/signoff.csv by its ``record`` check), and ``make checks``. It took
53 minutes 17 seconds.

The verdicts were:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks gave:

.. code-block:: text

   flat-ss          PASS    111 s
   flat-ff          PASS    103 s
   skew-ss          PASS     62 s
   skew-ff          PASS     62 s
   hold-buffers     PASS      1 s
   vt-mix           PASS      0 s
   plane-latency    PASS     18 s
   scan-shift       PASS      2 s
   floorplan-tile   PASS      5 s
   floorplan-top    PASS     10 s

Every figure came within the record's 2% of runs 8 and 9, so the committed
files rebuild the signed-off design.

One fault was found in the make target itself. It printed DESIGN NOT
SIGNED OFF although both levels passed and every check passed, because its
summary looked for verdict lines ending in SIGNOFF PASS, while the command
prints the level's name and counts after it. The summary now matches
`` SIGNOFF PASS `` inside the line; a copy of the summary with one level
changed to SIGNOFF OPEN still fails it.
