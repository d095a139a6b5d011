.. ===========================================================================
.. latency_table.rst
.. Run record of the latency table and the crossing paths
.. ===========================================================================

=======================================================
Runs 95 to 99: latency table and crossing paths
=======================================================

The latency table of Monteria-MXU Interface, section 3.4, gave 17 ``clk`` cycles from the
weight SRAMs' read of a job's last plane to the done event of a job without DRAIN. The
engine takes 16. In a one-set job at 1.0 GHz with ``aclk`` at 1,962 ps (K_BLOCKS 3,
CHANNEL_GROUPS 2, no DRAIN), the last plane was read at 1,337,456 ps and JOB_DONE was
set at 1,358,123 ps. That is the 3rd ``aclk`` edge after 16 cycles, and one edge before
the earliest that the row allowed (1,360,085 ps).

1 Cause and fix
===============

The row had been measured from the edge at which the sequencer issues the plane, which
comes one cycle before the read. The sequencer sets ``job_done`` 15 cycles after that
issue (Monteria-MXU Specification, section 3.5), and the done toggle changes two edges
later, so the toggle changes 16 cycles after the read. The probe below finds every
other row as the table gives it.

The row now gives 16 cycles. The measurement is kept as ``scripts/latency_probe.sh``,
which includes ``scripts/latency_probe.svh`` in a copy of the engine testbench and
takes every reference edge from the signal that the table names: the weight SRAMs'
read enables, the output SRAMs' write, the stream handshakes, the request and done
toggles of the register file, and the bits of IRQ_STATUS.

2 Results
=========

Run 95 ran the probe on the engine sources of ``2822b0a`` (releases 1.4 and 2.1),
through the twelve bench runs at 1.0 GHz and again at 1.1 GHz, and every bench run
passed. Each latency took the single value listed below in every instance, and the
values are the same at both rates.

=============================================== ============== =============== ===============
Latency                                          Table          1.0 GHz         1.1 GHz
=============================================== ============== =============== ===============
LOAD taken to first ``wt_ready`` edge            5th or 6th     5th (288)       5th (289)
START taken to first ``act_ready`` edge          5th or 6th     5th (944)       5th (945)
Last weight beat to load done toggle             w + 2          w + 2 (273)     w + 2 (272)
DRAIN job's last buffer write to done toggle     7              7 (289)         7 (286)
Last plane's read to done toggle, no DRAIN       16 (was 17)    16 (527)        16 (527)
Done toggle to LOAD_DONE or JOB_DONE             3rd or 4th     3rd (1,089)     3rd (1,085)
=============================================== ============== =============== ===============

The figures in parentheses count the instances. The last row adds the loads' 273 and
the jobs' 816 at 1.0 GHz.

.. code-block:: text

   1.0    read_to_toggle_cycles                16 x527
   1.0    job_toggle_to_JOB_DONE_aclk_edge     3 x816
   0.909  read_to_toggle_cycles                16 x527
   0.909  job_toggle_to_JOB_DONE_aclk_edge     3 x813

The probe exits with 1 where a latency is never seen. A copy of the script that also
asked for a row that no run prints gave "never seen" for it at both rates and exit 1,
with the same counts as above for every other row.

3 Crossing paths (run 97)
=========================

The table's counts need every path between ``clk`` and ``aclk`` under half a ``clk``
period (Monteria-MXU Design Review, finding X3), and no check had reported these paths
on the current engines. ``scripts/crossing_paths.tcl`` now runs in ``make checks``. It
times the routed engine at SS with the tile's SS model and holds the longest path of
each direction, as the constraints' 1.0 ns bound times it, to half the ``clk`` period of
the SDC. With the share set to 20% it failed with exit 1 on the 1.0 GHz engine, and an
unexpected warning in the grade's report failed it as an unparsed line.

Reading the paths showed a second effect. The check also reports each crossing's offset
at the clock ports: the data's arrival less the capturing register's clock arrival.
``clk`` reaches the control registers about 390 ps after its port and ``aclk`` about
75 ps after its port, in the 1.0 GHz engine. The request toggles therefore arrive about
185 ps before the ``clk`` edge at the ports, and the done toggles about 440 ps after
their ``clk`` edge. Counted
from the ports' edges, a request can be taken one ``clk`` edge earlier than the table
gives and a done event seen one ``aclk`` edge later. Monteria-MXU Interface, section
3.4, now says that its counts are of edges at the registers, and what the ports see.

The check's lines from ``make spare-checks`` and ``make grade-checks`` are listed below.

.. code-block:: text

   clk period 1000.0 ps, limit 500.0 ps (50%)
   PASS  clk to aclk: 4 endpoints, longest 206.0 ps to u_control.u_clk_reset_sync.stage1$_DFF_P_/D
   PASS  aclk to clk: 33 endpoints, longest 341.5 ps to u_control.job_channel_groups[1]$_DFFE_PP_/D
   clk to aclk offsets: 437.6 ps at u_control.u_job_done_sync.stage1$_DFF_P_/D to 523.4 ps at u_control.u_clk_reset_sync.stage1$_DFF_P_/D
   aclk to clk offsets: -185.5 ps at u_control.u_job_request_sync.stage1$_DFF_P_/D to 31.2 ps at u_control.job_channel_groups[1]$_DFFE_PP_/D
   CROSSING PATHS PASS

.. code-block:: text

   clk period 909.0 ps, limit 454.5 ps (50%)
   PASS  clk to aclk: 4 endpoints, longest 261.4 ps to u_control.u_clk_reset_sync.stage1$_DFF_P_/D
   PASS  aclk to clk: 33 endpoints, longest 295.9 ps to u_control.job_k_blocks[1]$_DFFE_PP_/D
   clk to aclk offsets: 396.3 ps at u_control.u_engine_idle_sync.stage1$_DFF_P_/D to 560.1 ps at u_control.u_clk_reset_sync.stage1$_DFF_P_/D
   aclk to clk offsets: -158.2 ps at u_control.u_job_request_sync.stage1$_DFF_P_/D to 4.7 ps at u_control.job_k_blocks[1]$_DFFE_PP_/D
   CROSSING PATHS PASS

Run 97 ran ``make GRADE=spare checks`` and ``make GRADE=1100 checks`` on the working
build, whose layouts equal the release run's, with the scripts of ``17d118a``. Both
gave CHECKS PASS, with 14 and 13 checks passing. The longest paths end at the job
fields, which BUSY holds stable while the ``clk`` side reads them (Monteria-MXU
Specification, section 6.6). In a timing session of the same 1.0 GHz engine, the four
toggles' paths took 124.6 to 132.4 ps.

4 CI (runs 96 and 98)
=====================

CI passed in a fresh clone with an empty HOME in 724 s on ``ac4c6ab``, the latency
table's correction (run 96), and in 728 s on ``cd455fd``, with the crossing check
and the documents (run 98).

5 Clean-checkout make signoff (run 99)
======================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``c17dd9f`` beside the
locked limits, with an empty build folder, rebuilt every level and ran the sign-off
command and both products' checks, the crossing check included, in 10,397 s. Every
level's GDS equals the working build's, and so the release run's, byte for byte. Its
summary is listed below.

.. code-block:: text

   mxu_tile_1100    SIGNOFF PASS mxu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_1100     SIGNOFF PASS mxu_top_1100: 31 passed; not applicable: frozen, antenna, rebuilt
   mxu_tile_spare   SIGNOFF PASS mxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mxu_top_spare    SIGNOFF PASS mxu_top_spare: 31 passed; not applicable: frozen, antenna, rebuilt
   checks_1100      CHECKS PASS
   checks_spare     CHECKS PASS
   DESIGN SIGNED OFF

The engines gave +23.2 ps and +13.1 ps (1.0 GHz) and +31.0 ps and +13.8 ps (1.1 GHz),
128.65 mW and 137.65 mW on the workload, as in run 93, and the crossing check gave the
lines of section 3 for both.

6 Not run or not checked
========================

* The probe measures and compares with nothing, and no bench run checks the table, so
  the table can differ from the RTL without a failing test.
* The 6th ``clk`` edge and the 4th ``aclk`` edge come where the first synchronizer
  stage misses a change, which RTL simulation does not show. They were not seen.
* The probe ran on the RTL only, with the bench's own clock phases, and not on a
  netlist.
* The counts at the ports are derived from the crossing check's offsets. No simulation
  with the layout's delays was run.
* The crossing check holds the paths at SS only, where they are longest. It did not
  run in the release run of releases 1.4 and 2.1 (run 93), only in run 99.
