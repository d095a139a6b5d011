.. ===========================================================================
.. closure_tests.rst
.. Cycle counts and surviving mutants
.. ===========================================================================

======================================
Testbench closure: counts and mutants
======================================

These checks ran on the RTL with Verilator (``scripts/run_bench.sh`` and
the tile testbench's own build) and with ``signoff run --only mutants``.
Their figures were confirmed by sign-off runs 20 to 23.

Cycle counts of stretched K-blocks
==================================

No run had checked the cycle counts of K-blocks under eight planes. The
reference model now computes, from the stall rules, the clk cycles from the
first set's last activation beat to each set's last result word, and the
gap between sets. The case generator writes both into the case files, and
the testbench compares them exactly in every DRAIN job at full rate: 36
jobs over ``+test=widths``, ``drain``, ``saturation`` and ``workload``.
Among them are the stall table's rows at K 8, C 4, w 1 (215 cycles, gap
64), C 1 at w 2 (165) and w 8 (171), a job mixing stretched and
unstretched K-blocks (179, gap 40), and review R9's shape at K 8, C 2, w 2
(119 and 183).

The counts exposed a fault in the specification: its set length used the
stretched length of a set's final K-block, where the slots follow that
K-block's last plane. At K 2, C 1 and w 1 the sets end 16 cycles apart, not
21. The RTL already followed the slot rule, and the specification was
corrected.

With one expected count raised by one in a copy of the case files,
``+test=widths`` failed:

.. code-block:: text

   BENCH FAIL widths at 9814.600 ns: job 16 (case cycles job 0, K 8, C 4, 2 pixel sets): last result word taken 215 clk cycles after the first set's last activation beat, expected 216

and with a gap lowered by one:

.. code-block:: text

   BENCH FAIL widths at 9814.600 ns: job 16 (case cycles job 0, K 8, C 4, 2 pixel sets): last word of pixel set 1 taken 64 clk cycles after that of set 0, expected 63

Not checked: jobs whose sets are shorter than ``16*C`` cycles, for which
the specification states no exact count, and runs not at full rate. The
output stage's latencies in the count were taken from the RTL's port
timing, so the testbench holds them but did not derive them.

Surviving mutants
=================

Six mutants of sign-off runs 11 and 12 survived. Each was copied by hand
into a throwaway copy of the RTL and run against the testbenches.

====== ==================================== ============================================
Mutant Change                               Check that fails with it
====== ==================================== ============================================
t100   Tile reset held in test mode         ``+test=resets`` seeds 1 and 2: "job 50: no
                                            report in IRQ_STATUS within 29600 clk cycles"
e104   Tile reset inverted in test mode     The same two runs
t93    Invalid activation word passed on    Tile testbench ``+test=activations``:
                                            "e_act_ctl b, expected a (mask f)"
t102   Tile reset register held at 1        Tile testbench ``+test=reset``:
                                            "e_plane_ctl 39, expected 00 (mask 01)"
t106   Shift-accumulator steps every cycle  Tile testbench ``+test=gaps`` and
                                            ``+test=reset``
e1     Activation bank flag kept after job  None
====== ==================================== ============================================

All twelve engine runs pass with t93, t102, t106 and e1 in place, and so do
eight more seeds of the backpressure runs and six of the resets runs. A
probe counted no cycle in which tile 0 sees an invalid activation word
with a hop, no gap inside a group over about 13,000 groups, and no cycle in
which e1's flag meets a full activation bank. The tile testbench on the
tile's own ports reaches the three tile mutants; e1 stays open.

The mutant figures of the sign-off draw were as listed below. The tile
testbench counts only without ``--release``.

======================= ======================= ======================= =======================
Level                   Runs 11 and 12          Runs 20 and 21          Runs 22 and 23, release
======================= ======================= ======================= =======================
Tile, all / control     30 of 30 / 16 of 20     30 of 30 / 20 of 20     30 of 30 / 17 of 20
Engine, all / control   29 of 30 / 19 of 20     29 of 30 / 20 of 20     29 of 30 / 20 of 20
======================= ======================= ======================= =======================
