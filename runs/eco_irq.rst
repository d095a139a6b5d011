.. ===========================================================================
.. eco_irq.rst
.. Run record of release 1.1: the registered irq by ECO
.. ===========================================================================

===========================================================
Runs 24 to 29 and 46: Registered irq by ECO, release 1.1
===========================================================

Release 1.1 drives ``irq`` from a flip-flop on ``aclk`` (Monteria-MXU Specification,
section 11). The change is an ECO on release 1.0's routed engine, the database after
the timing ECO stage ``11_eco``, made by ``eco/irq_register.tcl`` (stage
``12_irq_register``, ``make eco``). Its sign-off configuration is
``signoff/mxu_top_eco.toml``.

1 The ECO (run 24)
==================

``make eco`` applied ``eco/irq_register.patch`` and ``eco/irq_register_tb.patch`` to a
copy of ``rtl/`` and ``tb/``, synthesized the patched RTL as the engine is, and ran the
ECO script on release 1.0's routed engine, which ``make top`` rebuilt from the frozen
sources. The script's report, ``build/mxu_top_eco/reports/12_irq_register.txt``, was
the same in run 24 and in the rebuild of run 26, line for line:

.. code-block:: text

   register                 u_control.irq_register$_DFF_P_
   cells_added              u_control.irq_register$_DFF_P_ (SDFHx1_ASAP7_75t_R), eco_irq_24408 (AND2x2_ASAP7_75t_R), eco_irq_18511 (INVx1_ASAP7_75t_R)
   cell_count               3
   kept_net                 net13457
   port_buffer              output13457
   clock_net                clknet_leaf_2_aclk (2.025 um)
   chain                    9: 145 flops, now 146
   chain_hop                _00063_ ahead of u_control.irq_status\[0\]$_DFFE_PP_, 1.08 um added
   repair_added             0
   repair_resized           0
   repair_nets              0
   fillers_removed          65
   nets_rerouted            8: net13457, _00063_, clknet_leaf_2_aclk, eco_irq_04599, eco_irq_18192, net596, _12270_, eco_irq_irq
   router_markers           0
   antenna_violations       0

   before           setup_ps setup_ends    hold_ps  hold_ends     slew      cap   fanout
   func_fast            57.9          0       14.7          0        0        0        0
   shift_fast          829.3          0       14.7          0        0        0        0
   func_slow            20.1          0       39.4          0        0        0        0
   shift_slow          647.1          0       39.4          0        0        0        0

   after            setup_ps setup_ends    hold_ps  hold_ends     slew      cap   fanout
   func_fast            57.9          0       14.5          0        0        0        0
   shift_fast          829.3          0       14.5          0        0        0        0
   func_slow            20.1          0       39.4          0        0        0        0
   shift_slow          647.1          0       39.4          0        0        0        0

   paths through the new register after
     func_fast  u_control.irq_register$_DFF_P_/D             hold       56.6
     func_fast  u_control.irq_register$_DFF_P_/QN            hold       20.4
     func_slow  u_control.irq_register$_DFF_P_/D             setup    1635.5
     func_slow  u_control.irq_register$_DFF_P_/QN            setup     915.7

The ``fast`` scenes are FF and the ``slow`` scenes SS, each on the stage's own
extraction. The three cells are the scan flop, the AND of ``irq_pending`` (kept as
``net13457``, which fed the port buffer in release 1.0) with the synchronized reset,
and the inverter from the flop's ``QN`` to the port buffer ``output13457``. The
reset's inverter (net ``_12270_``) and release 1.0's OR were taken over, so no start
cell lost its use. The flop's clock is the leaf buffer of ``clknet_leaf_2_aclk``,
2.0 um away, and its scan input is the chain 9 hop ahead of ``irq_status[0]``, which
grew by 1.08 um. Eight nets were routed again: four start nets that gained a pin (the
kept OR, which also lost the port buffer's input, the reset inverter's output, the
clock leaf and the scan enable net ``net596``), the chain hop ``_00063_``, which now
ends at the new flop's scan input, and the three new nets (the AND to ``D``, ``QN`` to
the inverter and to ``irq_status[0]``'s scan input, and the inverter to the port
buffer). The 65
fillers that the stage removed around the new cells were placed again. Worst FF hold in
func fell by 0.2 ps (14.7 to 14.5 ps, on an end outside the change) and nothing failed,
so the repair added nothing.

In run 24 ``signoff run signoff/mxu_top_eco.toml --only logic,timing,layout,decks``
then gave PASS in all 22 checks that it ran, the ``frozen`` check with 3 cells added,
0 moved, 0 removed and 8 nets rerouted. A whole run followed in run 26 (section 3).

2 The repair exercised (run 25)
===============================

On this change the repair had nothing to do. To see it act, the ECO ran once more in a
scratch build folder with its hold guard raised from 3 to 25 ps (``make eco
ECO_HOLD_GUARD=25``). The script added three hold buffers, resized one cell, routed 6
nets again with no router marker, and then stopped with an error, as it is written to:
3,739 ends stayed under the 25 ps guard, and they were under it at the start too, so
they are not the change's to repair. The scratch folder was removed, and nothing of
run 25 is in a release.

3 Whole sign-off of the tile and the changed engine (run 26)
============================================================

``make signoff SIGNOFF_FLAGS=--record CHECKS_THREADS=8`` on commit ``966fbfa``, in a
build folder emptied by the machine's replacement, rebuilt the tile, release 1.0's
engine, the patched sources and the ECO from the committed files, then ran the sign-off
command on the tile and on the changed engine and ``make checks`` on the changed engine.
Some lines of its log were:

.. code-block:: text

   === signoff: mxu_tile
   PASS  equiv        5 of 5 items passed, 64 s
   PASS  slack        30 of 30 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 1196 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   === signoff: mxu_top_eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  frozen       6 of 6 items passed, 139 s
   PASS  rtl          6 of 6 items passed, 726 s
   PASS  equiv        6 of 6 items passed, 863 s
   PASS  bench        16 of 16 items passed, 1335 s
   PASS  coverage     3 of 3 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1625 s
   PASS  gatesim      24 of 24 items passed, 1866 s
   PASS  mutants      2 of 2 items passed, 2585 s
           note: survivor 1 (all): .../mxu_top_eco/src/rtl/mxu_sequencer.sv:340: the value after 'act_has_block <= 1'b0;' stuck at 1 in 'if (act_set_end) begin', in the logic of u_sequencer.act_has_block
   PASS  drc          3 of 3 items passed, 2623 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   === checks: summary
   flat-ss          PASS    155 s
   flat-ff          PASS    187 s
   skew-ss          PASS    110 s
   skew-ff          PASS    111 s
   hold-buffers     PASS      2 s
   vt-mix           PASS      1 s
   plane-latency    PASS     30 s
   scan-shift       PASS      5 s
   reset-four-state PASS      0 s
   floorplan-tile   PASS      8 s
   floorplan-top    PASS     19 s
   CHECKS PASS
   DESIGN SIGNED OFF

The ``frozen`` check read release 1.0's routed engine (``build/mxu_top/final.def``)
against the changed one: pins, pin order, outline, placement and clock tree with 0
changes each, the clock tree's one change allowed by the exception for
``u_control.irq_register*``, and ``cells_added`` 3, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 8. The goals held
cells moved and removed at 0 and cells added at 3. ``levels`` found the tile's run of
the same ``make signoff`` passing. The ``mutants`` draw of the patched RTL held no
mutant in the new logic; survivor 1 is release 1.0's, listed in the README. The
changes of the new logic that the testbench patch was tried on (the register without
reset, reset by the raw ``aresetn``, set one edge late, cleared by ``rst_n``, and two
registers in a row) each failed it, in runs of the testbench on the RTL outside these
records. Section 8 makes them faults that sign-off plants.

Both runs wrote their main figures into ``runs/signoff.csv`` with ``--record``. The
tile's equal those of run 20, value for value. The table below compares the changed
engine with release 1.0's engine as run 21 signed it off.

=============================== ============== ==============
Figure                          Run 21 (1.0)   Run 26 (1.1)
=============================== ============== ==============
Setup slack at SS, func         +20.3 ps       +20.3 ps
Hold slack at FF, func          +13.3 ps       +13.3 ps
Timed endpoints                 34,157         34,161
Synthesized cells               10,846         10,848
Placed cells                    21,372         21,375
Registers                       4,598          4,599
Cell area                       3,156.13 um2   3,156.63 um2
Wire length                     335,120 um     335,126 um
Power on the workload           128.20 mW      128.20 mW
Static IR drop, VDD             1.34%          1.34% (9.3 mV)
DRC violations                  0              0
Mutants caught, all / control   29 / 20        29 / 20
Coverage, lines / branches      100% / 99.7%   100% / 99.7%
Die area                        89,237 um2     89,237 um2
=============================== ============== ==============

Synthesis of the patched RTL gave 2 cells more than release 1.0's; the ECO took 3 cells
from it, as section 1 lists. The worst slacks lie on paths that the change did not
touch, and none of them moved.

4 Views (run 26)
================

After run 26, ``make views views-compare`` built the hand-off views of the tile and of
the changed engine in ``build/mxu_top_eco/`` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, and the SDC of both modes at the three corners, each of which the
hand-off SDC check passed) and compared the engine's Liberty models with its routed
netlist at 22 ports, ``irq`` among them. The changed engine's Liberty holds ``irq``
as an output with ``rising_edge`` arcs from ``aclk`` only. The comparison passed; its
``irq`` rows, in ps, were:

.. code-block:: text

   Port             Dir  Check     Liberty     Routed Difference
   irq              out  setup       915.8      915.9       -0.1
   irq              out  hold         52.3       52.3       -0.0
   VIEWS COMPARE PASS

Every other row is within 0.5 ps of the same row of run 19 on release 1.0's engine.
With the hand-off SDC's ``irq`` budgets (847.4 ps of output delay and 30 ps of
uncertainty at SS; -27.4 ps and 10 ps at FF, on the 2 ns ``aclk``), ``irq`` reaches
the pin 207 ps after the ``aclk`` edge at the engine's pin at SS and 90 ps after it at
FF. For comparison, ``make top-views top-views-compare`` with ``irq`` added to its ports
(``COMPARE_PORTS`` on the command line) timed release 1.0's engine in the same build:

.. code-block:: text

   irq              out  setup       797.3      798.2       -0.9
   irq              out  hold         68.1       68.1       -0.0

With release 1.0's own budgets, which differ by less than 0.1 ps, that is 325 ps at SS
and 105 ps at FF, so the registered ``irq``
reaches the pin 118 ps earlier at SS and 16 ps earlier at FF, since it now passes one
flip-flop, an inverter and the port buffer instead of the status registers' OR.

``make eco-picture eco-closeup`` then drew the changed engine and the close-up of its
change, which Monteria-MXU Release Notes, section 6.2, shows.

5 CI
====

CI (``.ci/run`` with an empty HOME) ran in a fresh clone of ``966fbfa`` with an empty
build folder after run 26, beside ``make views`` and ``make top-views`` in the working
build, and passed every step:

.. code-block:: text

   ci: function           PASS in 2020 s
   ci: tile-flow          PASS in 14 s
   ci: top-flow           PASS in 98 s
   ci: tile-equivalence   PASS in 8 s
   ci: tile-early         PASS in 80 s
   ci: top-early          PASS in 100 s
   ci: floorplan          PASS in 30 s
   ci: 9 passed, 0 failed
   ci: 2373 s in all

Its function step ran the sign-off command's function checks of the tile and of the
changed engine, ``signoff/mxu_top_eco.toml`` on the patched sources. The engine's took
2,018 s, against a function step of 622 s for release 1.0 (run 23's CI). The bench
build of the patched sources took 16 minutes of it (the build log's times, 19:02 to
19:18): the main test process of the testbench becomes one C++ function of about
115,000 lines, into which every task that it calls is copied, and the bench, coverage
and mutant checks each build it. An earlier CI run on the same commit, beside run 26's
sign-off at lower priority, also passed, in 2,377 s. CI on the release commit ``424b8af``, in a
fresh clone with an empty HOME after run 27, beside the scratch bench build of section 7
for its first 15 minutes, passed every step in 2,207 s, the function step in 1,869 s.
So CI misses its aim of about 20 minutes; the README lists it as open.

6 Release run (run 27)
======================

The release commit is ``424b8af``, which adds the README, the release notes, this record
and the close-up picture to the design of run 26. It was cloned into ``/work/rel11``, a
fresh folder beside the locked limits, with ``build`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release CHECKS_THREADS=8`` rebuilt the tile, release
1.0's engine, the patched sources and the ECO, signed off the tile and the changed
engine with the release bars and ran every own check on the changed engine. It ended
with exit status 0 after 6,048 s (1 hour 41 minutes). Some lines of its log were:

.. code-block:: text

   === signoff: mxu_tile
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1105 s
           note: survivor 93 (control): rtl/mxu_tile.sv:89: w_act_ctl[0] stuck at 1 in 'w_act_ctl[ACT_VALID] && (act_hop != 3'd0)', in the logic of act_forward
           note: survivor 102 (control): rtl/mxu_tile.sv:39: rst_n_q stuck at 1
           note: survivor 106 (control): rtl/mxu_tile.sv:176: stage1_valid stuck at 1
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   === signoff: mxu_top_eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  frozen       6 of 6 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 1504 s
   PASS  rtl          6 of 6 items passed, 2074 s
   PASS  bench        16 of 16 items passed, 2092 s
   PASS  coverage     3 of 3 items passed, 2275 s
   PASS  ir           2 of 2 items passed, 2753 s
   PASS  mutants      2 of 2 items passed, 3105 s
           note: survivor 1 (all): .../mxu_top_eco/src/rtl/mxu_sequencer.sv:340: the value after 'act_has_block <= 1'b0;' stuck at 1 in 'if (act_set_end) begin', in the logic of u_sequencer.act_has_block
   PASS  drc          3 of 3 items passed, 3521 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   === checks: summary
   CHECKS PASS
   === signoff: summary
   mxu_tile         SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_eco      SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   checks           PASS
   DESIGN SIGNED OFF
   exit 0 after 6048 s

With the clone beside the locked limits, the ``lock`` check ran and passed at both
levels, which runs 22 and 23 of release 1.0 could not show. The ``record`` check found
every main figure of both levels within its bar of ``runs/signoff.csv``, that is, of run
26. The changed engine's ``final.def`` and ``final.gds``, and release 1.0's engine's
``final.def``, are byte for byte those of run 26's build (compared with ``cmp``).

Every figure of the README's targets table was compared with run 27 and matched:

=================================== ================================ =========================
Figure                              README (run 26 and make checks)  Run 27
=================================== ================================ =========================
Engine setup at SS / hold at FF     +20.3 ps / +13.3 ps              +20.3 ps / +13.3 ps
Tile setup at SS / hold at FF       +34.1 ps / +6.4 ps               +34.1 ps / +6.4 ps
Frozen: added / moved / removed     3 / 0 / 0, 8 nets rerouted       3 / 0 / 0, 8 nets rerouted
Engine cells, synthesized / routed  10,848 / 21,375                  10,848 / 21,375
Engine power / IR drop              128.2 mW / 1.34%                 128.2 mW / 1.34%
Tile power / IR drop                5.32 mW / 0.19%                  5.32 mW / 0.19%
Coverage, engine                    100% / 99.7%                     100% / 99.7%
Coverage, tile                      100% / 100%                      100% / 100%
Mutants, engine                     29 of 30, 20 of 20               29 of 30, 20 of 20
Mutants, tile (release bars)        30 of 30, 17 of 20               30 of 30, 17 of 20
Neighbor paths                      259.5 ps SS, 39.9 ps FF          259.5 ps SS, 39.9 ps FF
Skew on clk                         22.6 ps SS, 28.7 ps FF           22.6 ps SS, 28.7 ps FF
SRAM clock advance at SS            36.4 to 48.3 ps                  36.4 to 48.3 ps
Hold buffers, plane latency         5.87%, 9 cycles                  5.87%, 9 cycles
Utilization, tile / engine          57.5% / 51.3%                    57.5% / 51.3%
Scan chains                         clk 4.7% apart, chain 9 146      clk 4.7% apart, chain 9 146
=================================== ================================ =========================

The tile's mutant figure under the release bars (17 of 20 in control, the engine
testbench alone) is the one that the README's table shows.

7 The testbench on release 1.0's RTL
====================================

After run 27, the final patched testbench (``build/mxu_top_eco/src/tb`` of run 26's
build, the same as the release commit's) was built with release 1.0's ``rtl/`` by
``scripts/run_bench.sh`` in a scratch folder, and its twelve runs were made, with
``+test=busy +irq_after`` as sign-off runs it, and then ``+test=irq`` alone. Every run
failed, as it must, since release 1.0's ``irq`` comes one ``aclk`` cycle earlier:

.. code-block:: text

   test=workload                      FAIL   0.05 s  BENCH FAIL workload at 931.699 ns: irq 1 at the first rvalid of an IRQ_STATUS read, expected 0 from the read's IRQ_STATUS 00000000 and IRQ_ENABLE f after its address edge
   test=drain                         FAIL   0.04 s  BENCH FAIL drain at 863.178 ns: irq 0 before aclk edge 433, expected 1 from IRQ_STATUS 0100, IRQ_ENABLE f after edge 431; the register write at the next edge shows on irq one edge later
   test=widths                        FAIL   0.05 s  BENCH FAIL widths at 955.245 ns: irq 0 before aclk edge 476, ...
   test=saturation                    FAIL   0.03 s  BENCH FAIL saturation at 420.256 ns: irq 1 at the first rvalid of an IRQ_STATUS read, ...
   test=outbuf                        FAIL   0.03 s  BENCH FAIL outbuf at 386.893 ns: irq 0 before aclk edge 193, ...
   test=backpressure,seed=1           FAIL   0.02 s  BENCH FAIL backpressure at 300.097 ns: irq 1 at the first rvalid of an IRQ_STATUS read, ...
   test=regs                          FAIL   0.05 s  BENCH FAIL regs at 1665.185 ns: irq 0 before aclk edge 830, ...
   test=busy,irq_after                FAIL   0.02 s  BENCH FAIL busy at 359.648 ns: write of 00003011 to 14 after JOB_DONE gave SLVERR, with irq seen 2 aclk edges after its handshake
   test=resets,seed=1                 FAIL   0.04 s  BENCH FAIL resets at 1035.352 ns: irq 0 before aclk edge 516, ...
   test=resets,seed=2                 FAIL   0.04 s  BENCH FAIL resets at 1007.835 ns: irq 1 at the first rvalid of an IRQ_STATUS read, ...
   test=handshake,domain=clk          FAIL   0.02 s  BENCH FAIL handshake at 262.007 ns: irq 1 at the first rvalid of an IRQ_STATUS read, ...
   test=handshake,domain=aclk         FAIL   0.02 s  BENCH FAIL handshake at 262.007 ns: irq 1 at the first rvalid of an IRQ_STATUS read, ...
   test=irq                           FAIL   0.02 s  BENCH FAIL irq at 281.841 ns: irq 0 before aclk edge 141, expected 1 from IRQ_STATUS 0100, IRQ_ENABLE 4 after edge 139; the register write at the next edge shows on irq one edge later

The busy run fails in its own part, before the ``irq`` run that follows it, so the
``irq`` run's failure on release 1.0 is shown by the run alone. The same bench passed
all twelve runs on the patched RTL in the ``bench`` check of runs 26 and 27.

8 Faults of the irq register (run 28)
=====================================

From commit ``e4527c3`` on, the five changes that section 3 names are faults of
``signoff/mxu_top_eco.toml``. Each is a patch in ``tests/cases/faults/``, which the
``faults`` check applies in its own copy of the project and build folder, and each
must make the ``bench`` check fail. The patches edit the patched copy of
``mxu_control.sv`` under ``build/mxu_top_eco/src/rtl``, which the testbench reads. They
have no build command, because ``make eco-src`` would copy the sources again over the
fault. The faults are listed below.

=================== =============================================================
Patch               Change
=================== =============================================================
``irq_no_reset``    ``irq_register`` has no reset and only follows ``irq_pending``
``irq_raw_aresetn`` ``irq_register`` is cleared by the raw ``aresetn`` instead of
                    ``aclk_reset_n``
``irq_edge_late``   The AND of IRQ_STATUS and IRQ_ENABLE is registered ahead of the
                    OR (``irq_masked``), so ``irq`` comes one ``aclk`` edge late
``irq_clk_reset``   ``irq_register`` is cleared by ``clk_reset_n``, the clk domain's
                    synchronized ``rst_n``
``irq_two_stages``  A second flip-flop, ``irq_output``, follows ``irq_register`` and
                    drives the port
=================== =============================================================

With the sources of ``make eco-src``, ``signoff run signoff/mxu_top_eco.toml --only
faults -j 4 --out /var/cache/h_fault-build/so_faults`` on the files of ``e4527c3``
caught every fault. Its items were, each cut before the run's last log line and the
log's path:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 3691 s
   irq_no_reset     caught by bench:run/test=busy,irq_after: BENCH FAIL busy at 6245.648 ns: irq 1 before aclk edge 3123, expected 0 from the synchronized aresetn, which clears the registers and the irq flip-flop at edge 3122
   irq_raw_aresetn  caught by bench:run/test=busy,irq_after: BENCH FAIL busy at 6241.648 ns: irq 0 before aclk edge 3121, expected 1 from IRQ_STATUS 0100, IRQ_ENABLE 5 after edge 3119
   irq_edge_late    caught by bench:run/test=workload: BENCH FAIL workload at 945.741 ns: irq 1 before aclk edge 471, expected 0 from IRQ_STATUS 0000, IRQ_ENABLE f after edge 469, after an IRQ_STATUS write cleared the last enabled bit
   irq_clk_reset    caught by bench:run/test=busy,irq_after: BENCH FAIL busy at 5059.648 ns: irq 0 at the first rvalid of an IRQ_STATUS read, expected 1 from the read's IRQ_STATUS 00000008 and IRQ_ENABLE 8 after its address edge
   irq_two_stages   caught by bench:run/test=workload: BENCH FAIL workload at 945.741 ns: irq 1 before aclk edge 471, expected 0 from IRQ_STATUS 0000, IRQ_ENABLE f after edge 469, after an IRQ_STATUS write cleared the last enabled bit

The check's own run of the bench without a fault passed all 16 items, its twelve runs
among them. The runs that failed under each fault are given in the table below.

=================== ====== ========================================================
Patch               Failed Runs that failed
=================== ====== ========================================================
``irq_no_reset``    4      busy +irq_after, resets (seeds 1 and 2), handshake (aclk)
``irq_raw_aresetn`` 4      busy +irq_after, resets (seeds 1 and 2), handshake (aclk)
``irq_edge_late``   12     Every run
``irq_clk_reset``   5      busy +irq_after, resets (seeds 1 and 2), handshake (clk
                           and aclk)
``irq_two_stages``  12     Every run
=================== ====== ========================================================

The three reset faults show only where a reset is asserted while ``irq`` is 1. Without
a reset the flop clears one edge after the synchronized ``aresetn`` clears the
registers, and with the raw ``aresetn`` it clears two edges before them. Cleared by
``clk_reset_n``, ``irq`` falls when ``rst_n`` alone is asserted and stays up one edge
too long when ``aresetn`` is. The two late faults are different edits with the same
behaviour at the port, so every run fails at the first report that it checks, with the
same message for both.

The check took 3,691 s (1 hour 2 minutes). With ``-j 4`` it gives each fault one core
and plants four at a time, and its clean bench run waits until they end, so it ran in
three rounds of about 20 minutes: four faults, the clean run, then the fifth fault. Each
bench check took 1,187 to 1,305 s. Of that, Verilator took about 3 minutes, the C++
compile on one core 17 to 19 minutes, and the twelve runs some seconds.

9 Not run, and limits
=====================

* The ECO netlist was not simulated at gate level by the project. The sign-off
  command's ``gatesim`` check ran its own simulation of it in run 26.
* The repair of the ECO script met nothing to repair on this change. It acted only in
  run 25, on a raised guard.
* The limits of the testbench's new ``irq`` checks are listed in the release notes,
  section 7.
* Run 27 did not build the hand-off views or compare them, which ``make signoff`` does
  not do; section 4 made them on run 26's layout, which run 27 rebuilt byte for byte.
* CI misses its aim of about 20 minutes (section 5), and the README lists it as open.
* The mutant draws of runs 26 and 27 held no mutant in the new logic. The changes of it
  that section 3 names are planted by the ``faults`` check since run 28 (section 8).
* Run 28 ran the ``faults`` check alone, with ``lock`` and ``design`` in a run of their
  own. No whole sign-off has run with the faults yet, and how much the check adds to
  one was not measured. ``design`` passed. ``lock`` failed, because two locked limits files,
  ``signoff/mxu_tile_1100.limits.toml`` and ``signoff/mxu_top_1100.limits.toml``, have
  no copy in the project. The faults do not touch either.
* The faults are tried on the RTL testbench only. A change of
  ``eco/irq_register.patch`` near the register can keep a fault patch from applying,
  and the ``faults`` check then fails.

10 The testbench patch in processes (run 29)
============================================

After run 27 the slow build of the engine bench was traced in the C++ that Verilator
writes for ``mxu_tb``. It copies every task into the process that calls it, and a
process becomes one C++ function. With the release's testbench patch the main test
process became a function of 115,125 lines, the ``irq`` run copied into it once, and the
second call of the ``irq`` run (``+irq_after``) a function of 44,975 lines. Release
1.0's main process is 70,145 lines. The ``irq`` model of every ``aclk`` edge and the
checks at each ``IRQ_STATUS`` read were not among them: they run in the ``aclk`` agent
and in the read process, whose functions stay under 1,000 lines.

Commit ``ec5414c`` changes only ``eco/irq_register_tb.patch``. The text of every check
stays as it was; three bodies move into processes of their own, which a task wakes
through a request flag as ``register_check_process`` is woken: the ``irq`` run
(``irq_test_process``, for both of its calls), its report trials (``irq_trial_process``,
called 24 times by the four sweeps) and its trials of a set and a clear at nearby edges
(``irq_coincidence_process``, 10 calls). The main process now compiles to 70,195 lines
and the three processes to 3,894 to 4,248 lines. ``tb/`` is unchanged.

Build times, each with the Verilator command line that the sign-off command's bench
check keeps (``bench/build.log.cmd``), only the source folders changed, and then its
make step (``make -s -C obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=``),
timed with ``date``, one build at a time, on the 15-core machine beside other work, in
two rounds (load average 6 to 22 in the first, 2 to 11 in the second):

.. code-block:: text

                                                  first round                second round
   sources                                Verilator  make -j 4  total   Verilator  make -j 4  total
   rtl/ and tb/ (release 1.0)                  42 s      211 s  253 s        29 s      171 s  200 s
   patched, testbench patch of 424b8af        166 s      648 s  814 s       173 s      528 s  701 s
   patched, testbench patch of ec5414c         56 s      221 s  278 s        31 s      171 s  202 s

``signoff run signoff/mxu_top_eco.toml --only bench -j 4`` with the patch of ``424b8af``
passed its bench check in 884 s (build and twelve runs).

The two patched benches were run on the patched RTL over the twelve sign-off runs and
``+test=irq``, with the sign-off command's run line: all 13 passed with both, and their
logs are the same line for line, times and counts of ``irq`` checks included, but for
the simulator's own time and memory lines. With release 1.0's ``rtl/`` the new bench
failed all 13 with the messages and times of section 7.

``signoff run signoff/mxu_top_eco.toml --only bench,coverage,mutants -j 4`` on the
patched sources of ``ec5414c`` ended in 18 minutes (bench at 508 s, coverage at 527 s,
mutants at 1,079 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 527 s
   PASS  mutants      2 of 2 items passed, 1079 s
           note: survivor 1 (all): .../mxu_sequencer.sv:340: the value after 'act_has_block <= 1'b0;' stuck at 1 ...

Coverage was 100% of lines (772 of 772) and 99.7% of branches (318 of 319), and 29 of
30 mutants and 20 of 20 in control were caught, as in run 26. The same command on the
sources of the release's patch, through a scratch copy of the configuration that
differs only in the source folders, passed with the same figures in 38 minutes (bench at
1,957 s, coverage at 1,968 s, mutants at 2,288 s), at a load average of 13 to 16
against 8 to 13 for the new patch.

The patch's checks were then made to fail. A scratch copy of the patched RTL, never
committed, held 28 hand edits of the ``irq`` logic, each chosen by a plusarg and
optionally limited to a window of simulated time: release 1.0's ``irq``, the flip-flop
without reset, reset by the raw ``aresetn``, cleared by ``rst_n``, two flip-flops in a
row, on the falling edge, ``IRQ_ENABLE`` ignored, a fall that misses an enable drop or
a clear, a one-cycle drop where a set and a clear meet, ``irq`` held at 0 or 1, a short
low pulse after a clearing write, late rises on alternate sets, and reads of
``IRQ_STATUS`` or ``STATUS`` that hide, add or delay bits or responses. Both patched
benches were built with it: over all 28 edits and none, on the 13 runs, their logs are
the same line for line (377 pairs). Where an earlier check always catches an edit first,
a scratch copy of the new bench let named earlier checks pass, printing them, so that the
later check could be seen on the same edit.

Where each check runs now, and what it was seen failing on (all on the new bench; *
marks an edit seen with named earlier checks let pass in the bench's scratch copy):

* ``aclk`` agent, at every edge, as before: ``irq`` against the registers two edges back,
  with its rise after an enable and its falls after an enable drop and after a clear
  (release 1.0 in 6 runs; two flip-flops in a row in 12 runs; a missed clear in 13; a
  missed enable drop; ``irq`` at 0 in a window after an enable); ``irq`` changing between
  edges (a falling-edge flip-flop, all 13 runs); ``irq`` with ``IRQ_ENABLE`` at 0
  (``irq`` at 1, all 13); ``irq`` at the synchronized ``aresetn`` (no reset, the 5 runs
  with ``aresetn``).
* Read process, as before: ``irq`` at the first ``rvalid`` of each ``IRQ_STATUS`` read
  (release 1.0 in 6 runs, ``irq`` at 0 in 5 more, a hidden read bit in the busy and
  ``irq`` runs); a bit read 1 with nothing outstanding, or more reports than STARTs or
  LOADs (an added or a doubled bit, all 13); a bit read 0 after 1 (hidden on its second
  read*).
* Main process, as before: in the busy run the response two edges after the handshake
  (a write response one edge late) and writes refused exactly until ``irq`` is seen
  (release 1.0); ``check_irq_low`` one edge after the response (in ``regs``, a missed
  clear*).
* ``irq_test_process`` and ``irq_trial_process``, the four sweeps: the rise one edge
  after the set (a bit hidden at its set edge*), the same rise in every trial (late rises
  on alternate sets), reads that hold the set edge (a bit added while loading*) with no
  0 after 1 (a bit hidden one edge after its set*), the planned handshakes (ready one edge
  late), the abort bit alone (an added bit*), ENGINE_RESET clearing (a STATUS edit) and a
  rise within 4,000 cycles (``irq`` at 0).
* ``irq_coincidence_process``, a set and a clear at nearby edges: ``irq`` 1 in every
  cycle (a drop where they meet*), no fall (a short low pulse*), the report at its edge
  (a late set*), the planned edges (ready one edge late) and ``irq`` with the other bit
  set (``irq`` at 0*).
* ``irq_test_process``, writes and resets: the rise after an enable, the falls after an
  enable drop and after a clear, and the rise after an enable following ``aresetn``
  (``IRQ_STATUS`` reads 20 edges late, the last in a window; two of them*); in windows
  of the run, ``rst_n`` keeping ``irq`` (``irq`` at 0*) and ``IRQ_STATUS`` (an added
  bit*), ``irq`` 0 with ``IRQ_ENABLE`` 0 (enable ignored*), ``irq`` 1 at ``aresetn``
  (late reads with ``irq`` at 0*) and ``irq`` 0 after it until enabled (``irq`` at 1*).

The ``irq`` run after the busy run (``+test=busy +irq_after``) failed in its ``irq`` part
on 12 edits. Three checks of the bench's own stimulus were not seen failing, since no
change of the RTL moves them: that ``aresetn`` fell 2 to 3 ``aclk`` cycles before the
third edge that samples it, that ``rst_n`` fell at the abort trial's anchor, and that
the set and clear trials met at one edge.

Not run: CI (``.ci/run``) after this change, so its time with the new patch is not
measured; the sign-off command's other checks and ``make checks`` on the new patch,
which changes neither the RTL nor the layout.

11 The testbench at the 1.1 GHz grade's clocks (run 46)
=======================================================

The grade's sign-off configuration, ``signoff/mxu_top_1100.toml``, runs release 1.1's
sources and bench with ``clk`` at 0.909 ns and ``aclk`` at 2.0 ns. Its sign-off run
failed the busy run (``JOB_DONE: irq seen 32 aclk edges after the anchor in one trial
and 33 in another``) and the ``clock/aclk`` check, because every run applied ``aclk``
near twice ``clk``, and the power check needs the workload with ``aclk`` at 2.0 ns. Two
changes of ``eco/irq_register_tb.patch`` answer them, at commit ``908c066``;
``rtl/``, ``tb/`` and ``eco/irq_register.patch`` are unchanged.

* The simulator rounds ``clk``'s half period to the ps, so at ``+period_ns=0.909``
  ``clk`` ran at 0.910 ns while the ``irq`` run's ``aclk`` was 1.818 ns, and the phase
  of ``clk`` at an ``aclk`` edge fell by 2 ps at each edge. The traffic inside a trial
  was already fixed (streams at full rate, or stopped in the abort trials, results
  taken in every cycle, no random AXI waits); its random draws change only idle data
  and protection bits. With notes added to a scratch copy of the bench, the six
  LOAD_DONE trials of ``+test=irq`` started 805 to 453 ps after a ``clk`` edge and all
  saw ``irq`` at edge 17. The JOB_DONE trials started 303, 207 and 111 ps after one and
  saw it at edge 32, and the fourth, 15 ps after one, at edge 33. At 1.0 ns all 24
  report trials started 141 ps after one. Each trial now starts at an ``aclk`` edge
  with the first trial's ``clk`` phase, waiting for it where the clocks slip, and the
  ``irq`` run's ``aclk`` at twice ``clk`` is twice ``clk``'s rounded half period. The
  checks of the trials are as they were.
* ``+aclk_ns`` sets ``aclk``'s period apart from ``clk``'s, with the run's own offset
  of -4 to +4 ps on the half period, which the ``irq`` run leaves out. Without it the
  bench draws the same numbers in the same order.

``designs/mxu_top_1100.json`` gives all twelve runs ``+aclk_ns=2.0`` (commit
``71010e2``). No part of the bench needs ``aclk`` at twice ``clk``: every run passed
at the grade's clocks. The power check's default workload, the run named after
``workload``, is ``+test=workload +aclk_ns=2.0``, so ``[power]`` is unchanged.

The runs were the following.

* Benches built with sign-off's Verilator and compile commands in a scratch folder:
  with the previous patch, ``+test=irq`` at 0.909 ns failed at 1,011.556 ns with the
  message above. With the new patch, the twelve runs and ``+test=irq``, each with
  ``+seed`` 1 to 12, passed at 1.0 ns, at 0.909 ns, at 0.909 ns with ``+aclk_ns=2.0``
  and at 1.0 ns with ``+aclk_ns=2.0`` (576 runs). The ``irq`` part waited 1,257 to
  1,301 ``aclk`` edges over its 34 trials at 0.909 ns with ``aclk`` at 2.0 ns, and none
  at the other three. At 1.0 ns the twelve runs of ``designs/mxu_top_eco.json`` gave
  the previous patch's logs line for line, but for two new notes of the busy run and
  the simulator's own closing lines.
* The new patched bench on release 1.0's RTL: the twelve runs at 1.0 ns failed with
  the messages and times of section 7, and the twelve runs at 0.909 ns with
  ``+aclk_ns=2.0`` all failed too, the busy run at 355.607 ns on ``irq 0 before aclk
  edge 178``. ``+test=irq`` alone failed at 1.0 ns (281.841 ns), at 0.909 ns and at
  0.909 ns with ``+aclk_ns=2.0``, each on ``irq 0 before aclk edge`` 141, 141 and 136.
* ``signoff run signoff/mxu_top_eco.toml --only design,bench -j 4`` (release 1.1):
  ``design`` 14 of 14 and ``bench`` 16 of 16 items passed, ``clock/aclk`` with 1.992 to
  2.006 ns applied.
* ``signoff run signoff/mxu_top_1100.toml --only design,bench,coverage -j 4``: ``design``
  14 of 14, ``bench`` 16 of 16 and ``coverage`` 3 of 3 items passed, ``clock/clk`` with
  0.91 ns and ``clock/aclk`` with 1.992 to 2.006 ns applied. Lines were 100% covered
  (772) and branches 99.687% (318 of 319, the ``else`` at ``mxu_control.sv`` line 509
  not). It needed no build file of the grade's layout.
* ``signoff run signoff/mxu_top_1100.toml --only mutants -j 4``: 29 of 30 mutants and
  20 of 20 in control logic caught, in 590 s. The survivor is release 1.0's survivor 1
  (section 3).

Not run on this change: the grade's ``gatesim``, ``power`` and layout checks, and
the ``faults`` check of release 1.1.
