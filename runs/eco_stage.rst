.. ===========================================================================
.. eco_stage.rst
.. Run record of the ECO stage
.. ===========================================================================

=======================================
Runs 15 to 18: ECO stage after routing
=======================================

The ECO stage (``flow/eco.tcl``, stage ``11_eco`` of both levels) reads the
routed database, extracts it with the kit's rules once for each corner and
times it in four scenes, func and shift at SS and FF, each with its own
constraints and parasitics. Where anything fails it repairs by sizing and
buffering, locks the unchanged cells around detailed placement, destroys the
wires of the touched nets, routes them incrementally, places the fillers
again, makes the route stage's checks and times the result once more. Where
nothing fails it copies the routed database and DEF unchanged. The final
database, and so GDS, views, pictures and sign-off, now come from this stage.

1 Clean layouts
===============

On the signed-off tile and engine of runs 11 and 12 the stage repaired
nothing (``make tile-eco top-eco``, 5.5 s for the tile and 9.1 s for the
engine). Its report for the tile was:

.. code-block:: text

   stage                    11_eco
   outcome                  repaired nothing, layout unchanged
   cells_added              0
   cells_resized            0
   cells_removed            0
   nets_rerouted            0

   before           setup_ps setup_ends    hold_ps  hold_ends     slew      cap   fanout
   func_fast           113.2          0        8.2          0        0        0        0
   shift_fast         1913.2          0        8.2          0        0        0        0
   func_slow            33.1          0       21.1          0        0        0        0
   shift_slow         1846.0          0       21.1          0        0        0        0

The engine's report read setup +22.8 ps in func at SS and hold +14.8 ps at
FF, with no failing end and no slew, capacitance or fanout violation. At
both levels ``11_eco.def`` and ``11_eco.odb`` are byte for byte the files of
``10_route``, and ``final.def`` equals ``10_route.def`` (compared with
``cmp``).

The stage's figures were compared with sign-off's of runs 11 and 12 to set
its threshold. The table below gives the binding checks.

=============== ============== ============== ============== ==============
Figure (ps)     Tile, ECO      Tile, sign-off Engine, ECO    Engine, sign-off
=============== ============== ============== ============== ==============
Setup, func, SS +33.1          +34.1          +22.8          +23.0
Hold, func, SS  +21.1          +21.7          +41.0          +42.1
Hold, FF        +8.2           +6.4           +14.8          +14.2
=============== ============== ============== ============== ==============

Setup reads within 1 ps of sign-off's, and on the pessimistic side. Hold at
FF reads up to 1.8 ps above it on the clean tile and 2.5 ps above it on the
tile of run 17. Timed by the same tool on sign-off's own parasitics, the
tile's FF hold came out at +6.37 ps against sign-off's +6.37 ps, so the gap
lies in the extraction. A hold end therefore counts as failing below 3 ps
(``TILE_ECO_HOLD_GUARD`` and ``TOP_ECO_HOLD_GUARD``), and a setup end below
0.

2 Tile without hold repair
==========================

A tile whose hold repair was left out was built in a folder of its own, with
the hold margin of the clock tree and global routing stages set so low that
their hold repair changed nothing, and routed as usual:

.. code-block:: text

   make BUILD=build/demo TILE_HOLD_MARGIN=-1000 tile-route
   make BUILD=build/demo -o build/demo/mxu_tile/10_route.odb tile-gds

The second call keeps the routed database of the first (``-o``), so that the
ECO stage runs with the flow's own hold margin of 15 ps and hold cells. The
routed tile had 25 cells named ``hold*``, against 2,849 in the flow's tile.
The ECO stage took 9.9 s and reported:

.. code-block:: text

   outcome                  repaired, layout changed
   cells_added              2872
   cells_resized            648
   cells_removed            0
   nets_rerouted            6856
   router_markers           0
   antenna_violations       0
   cells_beyond_taps        0
   free_sites               0

   before           setup_ps setup_ends    hold_ps  hold_ends     slew      cap   fanout
   func_fast           115.0          0      -31.3        571        0        0        0
   shift_fast         1915.0          0      -31.3        571        0        0        0
   func_slow            30.2          0      -37.1        179        0        0        0
   shift_slow         1846.3          0      -37.1        179        0        0        0

   after            setup_ps setup_ends    hold_ps  hold_ends     slew      cap   fanout
   func_fast           115.0          0       15.0          0        0        0        0
   shift_fast         1915.0          0       15.0          0        0        0        0
   func_slow            29.6          0       22.3          0        0        0        0
   shift_slow         1846.3          0       22.3          0        0        0        0

Hold ends counts those under 3 ps. Only the hold repair ran, since setup,
slew, capacitance and fanout passed. A comparison of the DEFs before and
after found no existing cell moved, 648 cells of a new size in place, 2,872
new cells and nets, and new wires on 3,503 of the old nets. A second run of
the stage on its own result, in a fresh session, read the same hold and SS
setup figures and repaired nothing.

The sign-off timing checks were then run on the result, with a copy of
``signoff/mxu_tile.toml`` whose ``[files]`` name the folder above (the copy
stays in ``build/demo``):

.. code-block:: text

   signoff run build/demo/mxu_tile.toml --only timing -j 4 --out build/demo_signoff

   PASS  electrical   13 of 13 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  slack        30 of 30 items passed, 70 s
   PASS  corners      11 of 11 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 272 s
   PASS  exceptions   3 of 3 items passed, 272 s
   PASS  sdc          20 of 20 items passed, 273 s
   figures: period_ns=1 setup_slack_ns=0.031338 hold_slack_ns=0.012544 timed_endpoints=20212 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL mxu_tile (not signed off): 8 passed; not run: lock, design, ...

Every timing check passed. The tile of the ECO is close to the flow's own,
as the table below shows.

=================== ============= ============= ============= ===========
Figure              Routed, no    After ECO     Sign-off      Flow's tile
                    hold repair   (run 17)      timing        (run 3)
                    (run 17)                    (run 18)
=================== ============= ============= ============= ===========
Setup, SS (ps)      +30.2         +29.6         +31.3         +34.4
Hold, FF (ps)       -31.3         +15.0         +12.5         +8.6
Hold, SS (ps)       -37.1         +22.3         +21.4         n/a
Cells, taps in      17,470        20,342        n/a           20,294
hold* cells         25            2,897         n/a           2,849
Cell area (um2)     2,770.5       2,948.9       n/a           2,930.4
Router markers      0             0             n/a           0
=================== ============= ============= ============= ===========

3 Not checked or failed
=======================

* Setup repair was tried once, outside the record, on a scratch copy of the
  clean tile with 70 ps of setup uncertainty in place of 30. The stage
  sized six cells, added one buffer and rerouted 27 nets, which took SS
  setup from -6.9 ps (4 ends) to -0.9 ps (1 end). Sizing and buffering
  alone did not close it, and the stage stopped with "1 violations remain"
  and wrote no database, as it is meant to.
* The engine's repair path was tried once, outside the record, on a
  scratch copy of its routed database with 30 ps of hold uncertainty in
  place of 10 in both modes. FF hold went from -5.2 ps (2,029 ends under
  3 ps) to +15.5 ps with 7,216 buffers and 83 resized cells, 13,439 nets
  rerouted, no router marker and every routed check met, in 16 s. Sign-off
  was not run on it.
* Slew, capacitance and fanout repair never ran, since no layout broke a
  limit.
* The second route after a DRT-1231 stop was never needed, so it is
  untested.
* The figures after a repair are taken in the same session as the repair.
  A fresh session agreed on hold and SS setup, and read FF setup 1.5 ps
  lower (+113.5 against +115.0 ps).
* The FF hold gap against sign-off was measured on two layouts only.
* No whole sign-off was run on either level, and the engine was not rebuilt
  on the tile of run 17.
