.. ===========================================================================
.. engine_signoff_1.rst
.. First whole sign-off run of the engine
.. ===========================================================================

=====================================
Run 7: Engine sign-off
=====================================

The sign-off command ran every check on the routed engine of run 6, with
the tile's views and GDS of run 3 (``signoff run signoff/mxu_top.toml -j 6``,
27 minutes 12 seconds, at most 10 GB of memory). The check lines of the
report were:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    4 of 4 items passed, 26 s
   FAIL  structure    5 of 6 items passed, 28 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   13 of 13 items passed, 142 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  corners      11 of 11 items passed, 146 s
   FAIL  crossings    4 of 6 items passed, 151 s
   FAIL  equiv        5 of 6 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  macros       11 of 11 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 367 s
   PASS  constrained  19 of 19 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 368 s
   PASS  sdc          23 of 23 items passed, 368 s
   FAIL  rtl          4 of 6 items passed, 428 s
   PASS  coverage     3 of 3 items passed, 561 s
   PASS  power        4 of 4 items passed, 565 s
   PASS  routing      6 of 6 items passed, 667 s
   PASS  bench        16 of 16 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 792 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 1629 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

The main figures were setup slack +23.2 ps at SS and hold slack +14.0 ps
at FF in func mode (+615 ps and +14.0 ps in shift), clock skew 17.5 ps,
power 128.3 mW on the workload, static IR drop 1.31% (9.15 mV) against the
engine's 2% share, no DRC marker outside the rules that stock blocks break,
coverage of 100% of lines and 99.1% of branches, mutants 93% and 95%, and
a plane rate of 0.966.

The failures and their causes:

* ``structure``: 22 inputs are unread in the netlist, among them the AXI
  ``awprot`` and ``arprot`` bits, which the interface specification ignores.
* ``crossings``: the raw ``rst_n`` was found reaching the tiles' reset pins
  and 170 engine registers, where the reset scheme allows only synchronizer
  chains.
* ``equiv`` and ``rtl``: the tiles' 64 ``scan_in`` pins are tied to 0 in the
  RTL and stitched into the chains by the flow, which the configuration did
  not yet declare as inserted; ``rtl`` also left three registers of the
  sequencer's group look-ahead undecided.
* ``levels``: the tile's run 4 said FAIL (on ``record`` alone).
* ``record``: no figures recorded yet.

Fixes that followed are in the next run's record.
