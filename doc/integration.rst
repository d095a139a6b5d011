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
outline in the trial floorplan is about 638 um by 137 um. The engine's function,
floorplan and clocking are given in the Monteria-MXU Specification, and its ports,
registers and reset behaviour in Monteria-MXU Interface.

2 Hand-off views
================

Every view is built by make from a clean checkout of the repository, and none is kept in
it. The views are listed below.

========== ================= ================ ==============================================
View       Levels            Corners, modes   Content
========== ================= ================ ==============================================
GDS        Engine            None             Full layout, tiles and SRAMs merged in
LEF        Engine, tile      None             Outline, pins, obstructions and supply pins
                                              (engine on M9, tile on M6)
Liberty    Engine, tile      SS and FF        Timing models seen from the pins
Netlist    Engine, tile      None             Routed Verilog netlist with scan stitched
SPEF       Engine, tile      One RC set       Parasitics of the routed layout
SDC        Engine, tile      func, shift      Constraints, one file for each mode
========== ================= ================ ==============================================

The engine's Liberty model leaves out the paths inside the tiles. Those are covered by a
flat timing report across all eight tiles, which is handed off with the views and in
which every neighbor path between tiles must meet setup and hold. The SRAM has a typical
timing view only, so the figures that rest on it are estimates.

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
the result consumer may sit across the die. The models assume that each input is driven
by a ``BUFx2_ASAP7_75t_R`` cell and that each output drives 4 fF (8 fF on the result
stream).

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
``scan_en`` is also the test enable of every clock gate. The chains and their planned
lengths are given in Monteria-MXU Specification, section 9.

3.5 Power
---------

The engine's supply pins are its M9 straps, and the chip's grid connects to them. The
engine's signals use M1 to M7 and its supply mesh M8 and M9, so its LEF obstructs the
whole outline and chip routing passes around it. Of the specification's 3% of static
IR drop on each rail, 2% is taken from the engine's M9 pins down and 1% inside each
tile. The analysis takes 5 mW for each SRAM.

4 Reference model
=================

The reference model, ``model/mxu_model.py``, is part of the hand-off. It gives, bit for
bit, the result words that the result port sends for a sequence of loads and jobs,
saturation included. The testbench checks the engine against it, and the chip's own
tests can use it the same way.

5 Status
========

The design is at the trial-netlist stage, and no level is signed off yet. The state of
each level is listed below.

========================= ================= ==================== =========================
Item                      Stage             Sign-off             Figures
========================= ================= ==================== =========================
``mxu_tile``              Trial netlist     Not run              None yet
``mxu_top``               Trial netlist     Not run              None yet
Flat timing, eight tiles  Not started       Not run              None yet
========================= ================= ==================== =========================
