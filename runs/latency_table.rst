.. ===========================================================================
.. latency_table.rst
.. Run record of the interface latency table
.. ===========================================================================

===========================================
Run 95: latency table of the interface
===========================================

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

3 Not run or not checked
========================

* The probe measures and compares with nothing, and no bench run checks the table, so
  the table can differ from the RTL without a failing test.
* The 6th ``clk`` edge and the 4th ``aclk`` edge come where the first synchronizer
  stage misses a change, which RTL simulation does not show. They were not seen.
* The probe ran on the RTL only, with the bench's own clock phases, and not on a
  netlist. The crossing paths of the current engines are still not reported against the
  half period that the counts need (Monteria-MXU Design Review, finding X3).
