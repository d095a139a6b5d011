.. ===========================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ===========================================================================

===============================
Monteria-MXU Integration Notes
===============================

1 Design
========

Monteria-MXU is handed to chip integration as one hardened macro, ``mxu_top``. It
contains eight instances of the hardened tile ``mxu_tile`` in a west-to-east row and ten
``fakeram_256x128`` SRAMs, and the accelerator places 128 engines on its die. The
signed-off engine is 648.05 um by 137.7 um (run 9). The engine's function, floorplan and
clocking are given in the Monteria-MXU Specification, and its ports, registers and reset
behaviour in Monteria-MXU Interface. Runs are numbered as in Monteria-MXU Runs.

2 Hand-off views
================

``make views`` builds every view from a clean checkout of the repository, and none is
kept in it. The views of each level are listed below.

========== ============================ ============================ =========================================
View       Tile, ``build/mxu_tile/``    Engine, ``build/mxu_top/``   Content
========== ============================ ============================ =========================================
GDS        ``final.gds``                ``final.gds``                Full layout. The engine's holds the
                                                                     tile's GDS and an empty cell for each
                                                                     SRAM.
LEF        ``mxu_tile.lef``             ``mxu_top.lef``              Outline, pins, obstructions and supply
                                                                     pins
Liberty    ``mxu_tile_ss.lib``,         ``mxu_top_ss.lib``,          Timing model seen from the pins, at SS,
           ``mxu_tile_tt.lib``,         ``mxu_top_tt.lib``,          TT and FF
           ``mxu_tile_ff.lib``          ``mxu_top_ff.lib``
Netlist    ``final.v``                  ``final.v``                  Routed Verilog netlist with scan
                                                                     stitched
SPEF       ``mxu_tile_ss.spef``,        ``mxu_top_ss.spef``,         Parasitics of the routed layout
           ``mxu_tile_ff.spef``         ``mxu_top_ff.spef``
SDC        ``views.sdc``                ``mxu_top.sdc``              Constraints the Liberty models were
                                                                     made with
========== ============================ ============================ =========================================

The kit has one set of extraction rules, so the SS and FF SPEF files hold the same
parasitics. The Liberty models and their SDC leave out the constraints' driving cell
(``BUFx2_ASAP7_75t_R``), which a timing model would count into every arc. The engine's
SDC covers the functional mode. Its shift-mode constraints stay in the repository and are
not built as a view. The tile's SDC covers both modes and reads its mode from the
environment variable ``SIGNOFF_MODE``, with ``func`` where that is unset.

Both SDC files source ``/opt/signoff/sdc.tcl``, which is installed with the sign-off
command, for its procedure ``at_mean_arrival``. Every port budget is set through it, so
that the budgets count from the mean clock arrival at the level's registers. Once the
clock is propagated the procedure returns ``-clock`` with a ``-reference_pin`` option
that names the register clock pin nearest that mean, and before the clock tree it returns
``-clock`` alone. A chip flow that reads these SDC files needs that file, or a procedure of
the same name that gives the same reference.

The engine's LEF obstructs M1 to M7 over the whole outline. On M8 and M9 it obstructs
only the supply mesh straps, so chip wires may cross the engine on those layers between
the straps. The tile's LEF obstructs M1 to M6 over its outline, and its supply pins are
its M6 straps.

``fakeram_256x128`` has a typical timing view only, and the kit holds no GDS of it. The
engine's GDS places an empty cell of that name, so the SRAM is a black box that stands for
itself through its LEF pins, and the chip must supply its layout. The typical view serves
the SS and FF models alike with a 10% derate on the SRAM's own arcs, so every timing figure
of a path into or out of an SRAM, and the SRAM clock advance, is an estimate.

The engine's Liberty model leaves out the paths inside the tiles. Those are covered by
the flat timing across all eight tiles that ``make checks`` runs on the routed netlists
and SPEF of both levels, in which every neighbor path between tiles must meet setup and
hold.

3 Connection
============

3.1 Port groups
---------------

The engine's ports are grouped by edge as listed below. The delay column is the part of
each cycle that the chip's side of the port may use, counted from the mean clock arrival
at the engine's registers. These are the specification's port budgets.

================= ========================================== ======= ======= ==================
Group             Ports                                      Edge    Clock   Delay outside
================= ========================================== ======= ======= ==================
Weight stream     ``wt_valid``, ``wt_ready``, ``wt_data``    West    clk     450 ps
Activation stream ``act_valid``, ``act_ready``, ``act_data`` West    clk     450 ps
Result stream     ``res_valid``, ``res_ready``,              East    clk     500 ps
                  ``res_data``, ``res_last``
AXI4-Lite         ``s_axi_*``                                North   aclk    900 ps
Interrupt         ``irq``                                    North   aclk    900 ps
Clocks, resets    ``clk``, ``aclk``, ``rst_n``, ``aresetn``  North
Scan              ``scan_en``, ``test_mode``, ``scan_in``,   North   shift   3 ns
                  ``scan_out``
================= ========================================== ======= ======= ==================

The stream sources must therefore sit in on-die buffers next to the west edge, while
the result consumer may sit across the die. Sign-off timing assumes that each input is
driven by a ``BUFx2_ASAP7_75t_R`` cell and that each output drives 4 fF (8 fF on the
result stream). The Liberty models keep the loads and leave out the driving cell
(section 2).

3.2 Clocks
----------

``clk`` (1.0 GHz) enters on the north edge above the channel between tiles 3 and 4 and
feeds the engine's own tree. ``aclk`` (500 MHz) is asynchronous to it, and every
crossing between them is inside the engine. The port budgets count from the engine's
registers, so the chip's timing takes the engine's clock insertion delay from its
Liberty model. In scan shift both clocks run at 100 MHz.

3.3 Resets
----------

``rst_n`` and ``aresetn`` are asynchronous, active low and synchronized inside the
engine, so they need no timing relation to either clock. Both clocks must run while
either reset is asserted. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``aresetn`` for at least 32 ``aclk`` cycles (Monteria-MXU Interface, section 5.1). They
may be asserted alone or together, in either order. From the edge at which a reset is
sampled low, every port behind it stops accepting and offering transfers (Monteria-MXU
Interface, section 5.2). The synchronizers have no test bypass: in test mode the
engine's resets come from the synchronizer flops, which scan loads like any other.

3.4 Scan
--------

The engine has ten scan chains, with ``scan_in[c]`` and ``scan_out[c]`` at the ends of
chain c. Chains 0 to 8 are clocked by ``clk`` and chain 9 by ``aclk``. In shift mode
``scan_en`` and ``test_mode`` are 1, and in functional mode both must be held at 0.
``scan_en`` is also the test enable of every clock gate. The chains and their lengths
are given in Monteria-MXU Specification, section 9. The longest holds 3,816 flops, so a
load takes 38.2 us at 100 MHz.

3.5 Power
---------

The engine's supply pins are its M9 straps, and the chip's grid connects to them. The
engine's signals use M1 to M7 and its supply mesh M8 and M9, 1.6 um straps every 5.4 um.
Chip wires therefore cannot cross the engine on M1 to M7, and may cross it on M8 and M9
between the straps (section 2). Of the specification's 3% of static IR drop on each rail,
2% is taken from the engine's M9 pins down and 1% inside each tile. The analysis takes
5 mW for each SRAM. It measured 1.35% in the engine (run 9) and 0.19% in the tile
(run 8).

4 Reference model
=================

The reference model, ``model/mxu_model.py``, is part of the hand-off. It gives, bit for
bit, the result words that the result port sends for a sequence of loads and jobs,
saturation included. The testbench checks the engine against it, and the chip's own
tests can use it the same way.

5 Status
========

Both levels are signed off. The sign-off command gave SIGNOFF PASS for ``mxu_tile`` in
run 8 and for ``mxu_top`` in run 9, whose ``levels`` check found the tile's own run passing
on the same GDS and RTL. The RTL is frozen at commit ``b41a00b``, and the views of
section 2 are those of the signed-off layouts. No ECO was needed. The state of each
item is listed below.

=========================== ============================ ==========================================
Item                        Result                       Figures
=========================== ============================ ==========================================
``mxu_tile``                SIGNOFF PASS, run 8,         Setup +34.1 ps at SS, hold +6.4 ps at FF,
                            26 checks                    IR drop 0.19%
``mxu_top``                 SIGNOFF PASS, run 9,         Setup +23.0 ps at SS, hold +14.2 ps at
                            29 checks                    FF, IR drop 1.35%
Flat timing, eight tiles    Pass, ``make checks``        Neighbor paths: setup at least 258.1 ps
                                                         at SS, hold at least 52.9 ps at FF
Flat skew on ``clk``        Pass, ``make checks``        25.7 ps at SS, 32.0 ps at FF, against
                                                         100 ps
=========================== ============================ ==========================================

Timing through ``fakeram_256x128`` is an estimate (section 2).
