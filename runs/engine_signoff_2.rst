.. ===========================================================================
.. engine_signoff_2.rst
.. Recorded sign-off run of the engine
.. ===========================================================================

=====================================
Run 9: Engine sign-off, recorded
=====================================

The sign-off command ran every check on the engine rebuilt after run 7's
fixes (``signoff run signoff/mxu_top.toml -j 6 --record``, 21 minutes 51
seconds), with the tile of run 8. The check lines of the report were:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  crossings    8 of 8 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  rtl          6 of 6 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  macros       11 of 11 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  constrained  19 of 19 items passed, 423 s
   PASS  exceptions   3 of 3 items passed, 424 s
   PASS  sdc          23 of 23 items passed, 424 s
   PASS  power        4 of 4 items passed, 497 s
   PASS  coverage     3 of 3 items passed, 522 s
   PASS  routing      6 of 6 items passed, 547 s
   PASS  bench        16 of 16 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 642 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is SIGNOFF PASS for ``mxu_top``, and ``levels`` found the
tile's own run passing on the same GDS and RTL.

Cause and fix of run 7's failures:

* ``crossings``: synthesis had built the reset synchronizer's test bypass
  (``test_mode ? rst_n : synchronized``) as one OA222 cell with a redundant
  term, ``(~T | R) & (T | S) & (R | S)``. With ``test_mode`` held at 0 the
  ``R | S`` term kept the raw ``rst_n`` live, and the same merge put an
  inverter of ``rst_n`` into the reset logic of 226 register inputs. The
  bypass was removed from the RTL; scan loads the synchronizer flops in
  test mode. The raw resets now reach only the synchronizers and the three
  port gates.
* ``structure``: the unread ``s_axi_awprot``, ``s_axi_arprot`` and
  ``s_axi_wdata[31:16]`` are listed with their reason (the interface ignores
  prot, and no register has a field above bit 15).
* ``equiv`` and ``rtl``: the tiles' stitched ``scan_in`` pins are held at 0
  under the inserted-scan entry; the sequencer's three look-ahead registers
  were then proved too.

The figures before and after are given below.

========================= ========== ==========
Figure                    Run 7      Run 9
========================= ========== ==========
Setup slack at SS (ps)    +23.2      +23.0
Hold slack at FF (ps)     +14.0      +14.2
Excepted endpoints        664        170
Synthesized cells         11,018     10,846
Cell area (um2)           3,231.5    3,210.9
Power (mW)                128.30     128.35
Checks failed             6          0
========================= ========== ==========
