.. ===========================================================================
.. reset_fixes.rst
.. Run record of the region hold and stream reset fixes
.. ===========================================================================

=======================================================================
Runs 86 to 94: region hold and stream reset fixes, releases 1.4 and 2.1
=======================================================================

Two faults were found in the sources that every release's engine is built from, and
both were fixed in ``rtl/`` (Monteria-MXU Design Review, section 8). The two current
engines, the spare-cell engine at 1.0 GHz and the 1.1 GHz grade, were laid out again
from the fixed sources by make with their own scripts and settings, which makes releases
1.4 and 2.1. The tiles' RTL did not change. The machine was new,
so every level was built from an empty build folder.

1 Causes and fixes
==================

The output region fault came from the sequencer's ``region_held`` register, which the
reserve set even in the cycle of the set's last plane:

.. code-block:: text

   before  if (region_reserve) region_held <= 1; else if (abort_cut || (plane_go && set_end)) region_held <= 0;
   after   if (plane_go && set_end) region_held <= 0; else if (region_reserve) region_held <= 1; else if (abort_cut) region_held <= 0;

With a one-plane final K-block both came in one cycle, the region stayed held after the
K-block was issued, and an ``aresetn`` abort during the set's slots or drain returned it
while the output stage also freed it when the set was read. The credit then counted
nine regions. The second fault came from the port gates
``wt_ready = rst_n && clk_reset_n && loader_ready`` and the same for ``act_ready`` and
``res_valid``, which fell between ``clk`` edges when the raw ``rst_n`` fell. The raw pin
was taken out of the three gates, so the outputs close after the second ``clk`` edge
that samples ``rst_n`` low. The AXI4-Lite outputs stay gated by ``aresetn``.

2 Tests (before the layout runs)
================================

The tests were written as ``eco/stream_reset_tb.patch`` on the ``irq`` testbench, from
the interface and the failing cases and apart from the fixes. Each new
test rides on an existing run, because sign-off takes at most twelve:
``+test=outbuf +region_after`` and ``+test=handshake +domain=clk +stream_reset_after``.
The region test loads an all-zero group, runs a one-set DRAIN job and drops ``aresetn``
at 15 points from 5 cycles before the set's plane to 24 after it, each followed by a
LOAD in the first cycle after the release and a 12-set job with ``res_ready`` held at 0
for 1,500 cycles, checked word for word against the bench's own sums. Those sums were
compared once with the reference model outside sign-off (392 words, three data sets).
The stream reset test drops ``rst_n`` 30, 170, 480 and 930 ps before a ``clk`` edge while
each of the three outputs is 1 and requires all three to hold until the next edge.

The bench's port rule was changed to the new behaviour: ports at 0 from the third
``clk`` edge that samples ``rst_n`` low, and beats or words at the first two counted for
the cut-off request. The committed bench had failed 5 of 12 runs on the fixed RTL with
``port active at a clk edge with rst_n asserted``. With the patch, each fix was reverted
alone in a scratch copy:

.. code-block:: text

   sequencer fix reverted
   test=outbuf,region_after   FAIL  result word 2 of job 9 (set 0, pixel 0, channel group 2, case word 10): column 0 got 1481 expected -1198 ...
   port gate fix reverted
   test=handshake,domain=clk,stream_reset_after FAIL  rst_n 30 ps before a clk edge with wt_ready at 1: ... a handshake changed between edges
   test=resets,seed=1         FAIL  res_valid fell before the word was taken
   test=resets,seed=2         FAIL  res_valid fell before the word was taken

The sequencer's fault showed at every abort from 3 cycles before the plane to 24 after,
and not at 5 or 4 before. All twelve runs passed on the fixed RTL, the slowest in 4.4 s.

Left unchecked: the content of beats and words that move at the first two edges, the
between-edges rule outside the twelve trials of the new test, and the plane's cycle,
which the region test takes from Monteria-MXU Specification, section 4.2.

3 Layouts and own checks in the working build (run 86)
======================================================

``make tile``, ``make spare-tile``, ``make grade-tile``, ``make top``, ``make spare-top``
and ``make grade-top`` built every level from RTL to GDS. The engines met timing at the
ECO stage with nothing to repair, and routed with no overflow and no router marker. The
own checks of both products and the
views comparisons then passed:

.. code-block:: text

   stage 11_eco (spare engine)   repaired nothing, layout unchanged
   func_slow  setup  23.0 ps     func_fast  hold  13.4 ps
   stage 11_eco (grade engine)   repaired nothing, layout unchanged
   func_slow  setup  29.4 ps     func_fast  hold  13.8 ps
   make spare-checks             CHECKS PASS, 13 checks, spare cells included
   make grade-checks             CHECKS PASS, 12 checks, drop-in included
   make spare-views-compare      VIEWS COMPARE PASS, worst difference -5.6 ps (act_valid setup)
   make grade-views-compare      VIEWS COMPARE PASS, worst difference -5.2 ps (act_valid setup)

The figures moved as listed below against releases 1.2 and 2.0 (runs 60, 61, 43 and 39).
No target moved near its limit.

=============================== ================== ================== ================== ==================
Figure                          Release 1.2        Spare engine now   Release 2.0        Grade engine now
=============================== ================== ================== ================== ==================
Neighbor setup at SS, flat      203.6 ps           219.4 ps           251.2 ps           224.4 ps
Neighbor hold at FF, flat       39.6 ps            35.7 ps            35.0 ps            36.5 ps
Worst register path, flat       +26.6, +13.0 ps    +26.6, +13.0 ps    +8.7, +12.7 ps     +8.7, +12.7 ps
Skew at SS, FF                  25.2, 22.3 ps      24.9, 20.1 ps      16.3, 15.3 ps      18.2, 23.4 ps
SRAM clock advance at SS        35.1 to 51.3 ps    36.6 to 49.7 ps    18.2 to 44.7 ps    31.5 to 53.9 ps
Engine utilization              51.5%              51.4%              51.3%              51.5%
Largest distance to a spare     41.8 um            42.2 um            n/a                n/a
=============================== ================== ================== ================== ==================

4 Bench through sign-off (run 87) and a stopped release run (run 88)
====================================================================

``signoff run --only design,bench`` on ``mxu_top_spare`` and ``mxu_tile_spare`` passed
16 of 16 and 15 of 15 bench items in 148 s and 151 s, with the plane rate's figures
unchanged (4,608 and 4,769 cycles). The first release run (run 88) started from a clean
checkout of ``eddc28c`` and was stopped during its builds, because a ``constrained`` and
``exceptions`` run on the working build gave 164 excepted endpoints on the spare engine
against 170 recorded, 3.5% off and outside the ``record`` check's 2%. The fix took
``rst_n`` off the three stream outputs, whose paths from it had been excepted. CI ran on
the same commit beside it and passed in 767 s (run 89).

5 Recorded figures (run 90)
===========================

``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` on both engines in the working build renewed their figures in
``runs/signoff.csv``. Every check passed but ``power``, which needs the tiles' sign-off
reports. A power-only run of each tile gave those reports, and the engines' power then
came out at 85.8 mW and 89.3 mW, which leaves out the eight tiles' 42.9 mW and 48.3 mW
that a whole run adds, so the power figures recorded before (128.8 mW and 137.6 mW) were
kept. The renewed figures:

.. code-block:: text

   mxu_top_spare  setup_slack_ns=0.023161 hold_slack_ns=0.013121 synth_cells=10845 cell_area_um2=3216.5
                  wire_length_um=3.3611e+05 timed_endpoints=34243 excepted_endpoints=164
   mxu_top_1100   setup_slack_ns=0.03103 hold_slack_ns=0.013794 synth_cells=10837 cell_area_um2=3237.9
                  wire_length_um=3.368e+05 timed_endpoints=34157 excepted_endpoints=164

6 The release run that failed on gate-level simulation (runs 91 and 92)
=======================================================================

The release run from a clean checkout of ``2d938c1`` (run 91) built every level and
failed in its first sign-off, the grade tile's, whose ``gatesim`` check runs the engine
testbench on the netlists from three random starts and from all ones:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 786 s
         fail synth/test=workload: fails from ones: BENCH FAIL workload at 1.456 ns: result word
         with none expected (res_last 1, data ffff...ffff)

Every other check of the level passed, ``record`` included. With the raw ``rst_n`` gone
from the port gates, ``res_valid`` follows flops that start at 1 until the synchronized
reset reaches them, so the engine offered a word at the second ``clk`` edge of the
power-up reset. The testbench's new port rule counted transfers at the first two edges
that sample ``rst_n`` low, which is right for a reset in mid-traffic but not at power-up,
where no request exists. The sources and the sink now count nothing before the first
reset has taken effect, and the interface states that the stream partners must move
nothing before that edge (Monteria-MXU Design Review, finding X6). The run was stopped.
On the working build the spare tile's ``gatesim`` then passed 24 of 24 items in 449 s
(run 92), and the spare engine's ``gatesim`` passed 24 of 24 items and its ``faults`` check caught both planted faults (2 of 2) in 354 s.

7 Release run (run 93)
======================

``make signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` ran from a clean checkout of
``2822b0a`` beside the locked limits, whose copies changed no tracked file, with an
empty build folder. It built release 1.0's tile and engine and both products' levels
from RTL to GDS, then signed off the spare part and the grade part side by side, one
sign-off run at a time, in 2 hours 4 minutes (7,469 s). Every GDS, routed DEF and synthesized netlist
equals the working build's (run 86) byte for byte, and every own check gave run 86's
figures.

.. code-block:: text

   === signoff: every level
   mxu_tile_1100    SIGNOFF PASS mxu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_1100     SIGNOFF PASS mxu_top_1100: 31 passed; not applicable: frozen, antenna, rebuilt
   mxu_tile_spare   SIGNOFF PASS mxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_spare    SIGNOFF PASS mxu_top_spare: 31 passed; not applicable: frozen, antenna, rebuilt
   checks_1100      CHECKS PASS
   checks_spare     CHECKS PASS
   DESIGN SIGNED OFF

The engines' sign-off figures in the release run are listed below.

=============================== ========================= =========================
Figure                          ``mxu_top_spare``         ``mxu_top_1100``
=============================== ========================= =========================
Setup at SS, hold at FF         +23.2 ps, +13.1 ps        +31.0 ps, +13.8 ps
Static IR drop                  1.30%                     1.78%
Power on the workload           128.6 mW                  137.7 mW
Synthesized, placed cells       10,845, 22,064            10,837, 22,416
Coverage, lines and branches    100%, 99.7%               100%, 99.7%
Mutants, all and control        29 of 30, 20 of 20        29 of 30, 20 of 20
Plane rate                      0.966                     0.966
=============================== ========================= =========================

With the release bars the tile testbench does not count, so tile mutants 93, 102 and
106 survive the engine testbench, as before. The engines' ``faults`` check caught both
planted faults. Every level's figures lay within 2% of the record. CI on the same
commit passed in a fresh clone with an empty HOME in 780 s (run 94).

8 Not run or not checked
========================

* The ``irq`` ECO of release 1.1 and release 1.3's ECO were not built. ``make signoff``
  no longer runs them, and they run at the commits that the README names.
* ``make spare-views-compare`` and ``make grade-views-compare`` ran on the working build
  (run 86), whose layouts the release run reproduced, and not in the release run.
* No check reports the crossing paths of the current engines against the half period
  that the interface's latency table needs (Monteria-MXU Design Review, finding X3).
* The region test's expected words were compared with the reference model once,
  outside sign-off, and the content of transfers at the two edges before the stream
  ports close is not checked.

