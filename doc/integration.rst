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
signed-off engine is 648.05 um by 137.7 um (run 21). The engine's function, floorplan and
clocking are given in the Monteria-MXU Specification, and its ports, registers and reset
behaviour in Monteria-MXU Interface. Runs are numbered as in Monteria-MXU Runs.

2 Hand-off views
================

2.1 View set
------------

``make views`` builds every view from a clean checkout of the repository, and none is
kept in it. The views of the tile and of the engine after the ``irq`` ECO of release 1.1
are listed below. Release 1.0's engine views are built in ``build/mxu_top/`` by ``make
top-views``.

========== ============================ ================================ =========================================
View       Tile, ``build/mxu_tile/``    Engine, ``build/mxu_top_eco/``   Content
========== ============================ ================================ =========================================
GDS        ``final.gds``                ``final.gds``                    Full layout. The engine's holds the
                                                                         tile's GDS and an empty cell for each
                                                                         SRAM.
LEF        ``mxu_tile.lef``             ``mxu_top.lef``                  Outline, pins, obstructions and supply
                                                                         pins
Liberty    ``mxu_tile_ss.lib``,         ``mxu_top_ss.lib``,              Timing model seen from the pins, at SS,
           ``mxu_tile_tt.lib``,         ``mxu_top_tt.lib``,              TT and FF
           ``mxu_tile_ff.lib``          ``mxu_top_ff.lib``
Netlist    ``final.v``                  ``final.v``                      Routed Verilog netlist with scan
                                                                         stitched
SPEF       ``mxu_tile_ss.spef``,        ``mxu_top_ss.spef``,             Parasitics of the routed layout
           ``mxu_tile_tt.spef``,        ``mxu_top_tt.spef``,
           ``mxu_tile_ff.spef``         ``mxu_top_ff.spef``
SDC        ``mxu_tile_MODE_CORNER.sdc`` ``mxu_top_MODE_CORNER.sdc``      Constraints with every budget resolved,
                                                                         for MODE ``func`` and ``shift`` and
                                                                         CORNER ``ss``, ``tt`` and ``ff``
========== ============================ ================================ =========================================

The kit has one set of extraction rules, so the SPEF files of the three corners hold the
same parasitics. The Liberty models and the SDC files leave out the constraints' driving
cell (``BUFx2_ASAP7_75t_R``), which a timing model would count into every arc. The
Liberty models were made from the functional constraints. ``views.sdc``,
``mxu_top.sdc`` and ``views_shift.sdc`` in the same folders are the flow's inputs to the
views and are not handed off.

2.2 Constraints
---------------

The level's own constraints count every port budget from the mean clock arrival at its
registers. They do so through a procedure of the sign-off command, which names the
register clock pin nearest that mean. The hand-off SDC files are written from those
constraints on the routed netlist and SPEF, one corner and one mode a session, and the
arrival at that pin is added into each budget. Port delays therefore count from the
clock edge at the level's clock pin, with the late arrival in each ``-max`` delay and
the early arrival in each ``-min`` delay. Each file names the pin and the two arrivals
in its header. The bound of 1.0 ns from ``aresetn`` to the AXI4-Lite outputs ignores
clock latency, so it is cut by the same late arrival and those paths stay timed as
before.

The files name ports, clocks and one library cell only. The SRAM derate names
``fakeram_256x128``, so the SRAM's Liberty must be read with them, as it is for the
netlist. They source no file and name no inner pin. Times are in ps and loads in fF.

Each file is checked when ``make views`` writes it (``scripts/check_handoff_sdc.tcl``).
A fresh OpenSTA session reads the Liberty, netlist and SPEF of the level and the file,
records every file that Tcl opens or sources while the SDC is read, and counts the
warnings. A second session times the same netlist with the level's own constraints.
The slack of the paths through every port, at setup and hold, must then agree, and a
file that fails is removed again. All twelve files passed in run 19
(Monteria-MXU Runs), as listed below.

====== ===== ====== ============== ================= ================== ===========
Level  Mode  Corner Slacks equal   Worst setup (ps)  Worst hold (ps)    Warnings
====== ===== ====== ============== ================= ================== ===========
Tile   func  SS     3194 of 3194   38.1              18.7               0
Tile   func  TT     3194 of 3194   108.2             12.5               0
Tile   func  FF     3194 of 3194   128.1             5.9                0
Tile   shift SS     3194 of 3194   1869.8            18.8               0
Tile   shift TT     3194 of 3194   1904.9            14.0               0
Tile   shift FF     3194 of 3194   1923.5            10.2               0
Engine func  SS     1558 of 1558   31.0              37.4               0
Engine func  TT     1558 of 1558   51.9              20.3               0
Engine func  FF     1558 of 1558   63.4              9.3                0
Engine shift SS     1558 of 1558   653.4             36.8               0
Engine shift TT     1558 of 1558   771.8             22.5               0
Engine shift FF     1558 of 1558   832.4             13.1               0
====== ===== ====== ============== ================= ================== ===========

The worst slacks above are those of the views' SPEF without the driving cell, so they
differ from the sign-off figures of section 6.

2.3 Timing model against the routed engine
------------------------------------------

``make views-compare`` (``scripts/compare_views.tcl``) times boundary paths of each
stream, of AXI4-Lite and of ``irq`` two ways. The first takes the engine as one cell of
``mxu_top_ss.lib`` or ``mxu_top_ff.lib`` in a wrapper netlist. The second takes the
routed netlist with its SPEF, the tile's Liberty and the SRAM's. Both read the
functional hand-off SDC of the same corner and report the worst slack through the port,
setup at SS and hold at FF. Outputs count only paths from a clock. Its log is in
``build/mxu_top_eco/compare/``. The figures of the changed engine (run 26) are listed
below in ps. A negative difference means that the model is the more pessimistic. Every
port but ``irq`` gave the same figures within 0.5 ps for release 1.0's engine (run 19).

==================== ==== ====== ========== ========== ==========
Port                 Dir  Check     Liberty     Routed Difference
==================== ==== ====== ========== ========== ==========
``wt_valid``         in   setup       129.4      129.4       +0.1
``wt_data[0]``       in   setup       229.9      229.9       +0.0
``wt_data[127]``     in   setup       161.2      161.1       +0.0
``wt_ready``         out  setup       158.8      159.3       -0.5
``act_valid``        in   setup        63.1       63.0       +0.1
``act_data[0]``      in   setup       267.5      267.5       +0.0
``act_data[255]``    in   setup       260.0      260.0       +0.0
``act_ready``        out  setup       150.9      151.4       -0.5
``res_ready``        in   setup       101.8      102.7       -0.9
``res_valid``        out  setup       141.1      141.8       -0.7
``res_last``         out  setup       209.1      210.1       -1.0
``res_data[0]``      out  setup       284.1      284.9       -0.8
``res_data[255]``    out  setup       256.9      257.9       -1.0
``s_axi_awvalid``    in   setup       838.3      838.7       -0.4
``s_axi_wdata[0]``   in   setup       939.2      939.2       -0.0
``s_axi_araddr[0]``  in   setup       936.1      936.1       -0.0
``s_axi_rready``     in   setup       927.6      928.1       -0.6
``s_axi_awready``    out  setup       753.2      753.6       -0.5
``s_axi_bvalid``     out  setup       785.6      786.1       -0.5
``s_axi_rdata[0]``   out  setup       901.7      902.0       -0.2
``s_axi_rvalid``     out  setup       760.8      761.5       -0.7
``irq``              out  setup       915.8      915.9       -0.1
``wt_valid``         in   hold         26.7       28.5       -1.9
``wt_data[0]``       in   hold         19.7       19.7       +0.0
``wt_data[127]``     in   hold         16.0       16.0       +0.0
``wt_ready``         out  hold        105.4      105.5       -0.1
``act_valid``        in   hold         43.5       43.5       +0.0
``act_data[0]``      in   hold         21.1       21.2       -0.1
``act_data[255]``    in   hold         24.2       24.3       -0.0
``act_ready``        out  hold        113.7      113.7       -0.0
``res_ready``        in   hold         29.8       29.8       -0.0
``res_valid``        out  hold         81.4       81.5       -0.1
``res_last``         out  hold         90.2       90.4       -0.1
``res_data[0]``      out  hold         70.7       70.8       -0.2
``res_data[255]``    out  hold         82.3       82.4       -0.1
``s_axi_awvalid``    in   hold         16.5       19.2       -2.7
``s_axi_wdata[0]``   in   hold         13.4       13.6       -0.2
``s_axi_araddr[0]``  in   hold         15.3       15.5       -0.2
``s_axi_rready``     in   hold         16.2       16.3       -0.2
``s_axi_awready``    out  hold         71.2       71.2       -0.0
``s_axi_bvalid``     out  hold         77.6       77.7       -0.0
``s_axi_rdata[0]``   out  hold         56.0       56.0       -0.0
``s_axi_rvalid``     out  hold         77.5       77.5       -0.0
``irq``              out  hold         52.3       52.3       -0.0
==================== ==== ====== ========== ========== ==========

The model follows the routed engine within 1 ps on every output and on most inputs, and
it is never the more optimistic by more than 0.1 ps. The largest differences are on
the hold of single-bit controls that fan out widely, ``wt_valid`` (1.9 ps) and
``s_axi_awvalid`` (2.7 ps), where the model is the more pessimistic. The model gives
each input pin one setup and one hold table over all the registers that the pin
reaches, so it takes the worst of them at every slew. Both ways read the SDC
without a warning. The chip may therefore time the engine from its Liberty models, with
the hand-off SDC as the engine's side of each budget.

2.4 What the views leave out
----------------------------

``fakeram_256x128`` has a typical timing view only, and the kit holds no layout of it.
The engine's GDS places an empty cell of that name for each of the ten SRAMs, so each
SRAM is a black box that stands for itself through its LEF pins, and the chip must
supply its layout before its own GDS is complete. The typical view serves the SS and FF
models alike, with a 10% derate on the SRAM's own arcs. The figures that rest on it are
estimates and are listed in section 4.

The engine's Liberty model leaves out the paths inside the tiles. Those are covered by
the flat timing across all eight tiles that ``make checks`` runs on the routed netlists
and SPEF of both levels, in which every neighbor path between tiles must meet setup and
hold (section 6).

3 Connection
============

3.1 Port groups
---------------

The engine's ports are grouped by edge as listed below. The delay column is the part of
each cycle that the chip's side of the port may use, counted from the mean clock arrival
at the engine's registers. These are the specification's port budgets. The hand-off SDC
holds them counted from the ``clk`` and ``aclk`` pins (section 2.2).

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
result stream). The Liberty models and the hand-off SDC keep the loads and leave out
the driving cell (section 2.1).

Since release 1.1, ``irq`` comes from the flip-flop ``u_control.irq_register`` through
an inverter and the port buffer, so it changes only after a rising edge of ``aclk`` and
never glitches (Monteria-MXU Interface, section 4.1). The chip's interrupt controller
may sample it through a plain two-stage synchronizer on its own clock. The changed
engine's Liberty models hold its clock-to-output arc from the rising edge of ``aclk``.
By the comparison of section 2.3 (run 26), ``irq`` reaches the pin 207 ps after the
``aclk`` edge at the engine's pin at SS, and 90 ps after it at FF, against 325 ps and
105 ps for release 1.0's engine (``make top-views-compare`` in the build of run 26),
where it came from the OR of the registers. Counted
from the register clock arrival from which the hand-off SDC's budgets count (52.6 ps at
SS and 27.4 ps at FF), that is 154 ps and 62 ps, against 273 ps and 78 ps.

3.2 Pins and keep-outs
----------------------

The engine is 648.05 um by 137.7 um (run 21) and is placed R0. Its pins lie on three
edges, as listed below, and the south edge has none.

====== ============ ============================================================================
Edge   Layers       Pins
====== ============ ============================================================================
West   M4, M6       Weight stream on the north third, with ``wt_ready``, ``act_ready`` and
                    ``wt_valid`` at the north end, and the activation stream on the south
                    two thirds, with ``act_valid`` at its north end. 388 pins.
East   M4, M6       Result stream along the whole edge, with ``res_valid``, ``res_last`` and
                    ``res_ready`` at the north end. 259 pins.
North  M5, ``clk``  AXI4-Lite, ``irq``, ``aclk``, ``aresetn``, ``scan_in[8]`` and both ends of
       on M7        scan chain 9 over the west region, ``scan_in[0]`` to ``scan_in[7]`` above
                    the west end of tile 0, ``rst_n`` above the channel between tiles 2 and
                    3, ``clk`` with ``scan_en`` and ``test_mode`` above the channel between
                    tiles 3 and 4, and ``scan_out[0]`` to ``scan_out[8]`` above the east end
                    of tile 7. 131 pins.
====== ============ ============================================================================

The pin counts are those of the floorplan check on the engine of run 21 (Monteria-MXU
Specification, section 5.3). The engine's LEF obstructs M1 to M7 over the whole
outline, so chip wires cannot cross it on those layers. On M8 and M9 it obstructs only
its supply straps, so chip wires may cross it on those layers between the straps. The
tile's LEF obstructs M1 to M6 over its outline, and its supply pins are its M6 straps.

3.3 Clocks
----------

``clk`` (1.0 GHz) enters on M7 on the north edge above the channel between tiles 3 and
4, and ``aclk`` (500 MHz) on M5 over the west region. ``aclk`` is asynchronous to
``clk``, and every crossing between them is inside the engine. In scan shift both
clocks run at 100 MHz. ``clk`` reaches the engine's registers about 300 ps later than
``aclk``, so counted at the pins the latencies between the register file and the
streams can be one edge shorter or longer than their table (Monteria-MXU Interface,
section 3.4).

The chip's tree drives each clock pin, and the engine's own tree carries it to the
registers. The insertion delay from each pin to the engine's registers is listed below
in ps, for balancing the 128 engines on the chip's tree. The mean arrival is that of the
register nearest the mean, early and late with the 5% derates, as the hand-off SDC of
run 19 holds it. The Liberty range is the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` at the smallest input slew, on the views of the same engine,
which run 21 signed off.

======== ======== ==================== ==================== ===================
Clock    Corner   Mean arrival, early  Mean arrival, late   Liberty range
======== ======== ==================== ==================== ===================
``clk``  SS       298.3                344.9                271.5 to 348.5
``clk``  FF       187.8                218.2                161.2 to 222.1
``aclk`` SS       43.5                 52.6                 45.0 to 50.6
``aclk`` FF       27.4                 32.5                 27.9 to 31.6
======== ======== ==================== ==================== ===================

The Liberty range is the spread over the engine's registers that the model gives the
chip's clock tree builder. The port budgets count from the mean, so the insertion delay
takes nothing from them, but the chip's tree must reach the clock pins of all 128 engines
within its own skew budget.

3.4 Resets
----------

``rst_n`` and ``aresetn`` are asynchronous, active low and synchronized inside the
engine, so they need no timing relation to either clock. Both clocks must run while
either reset is asserted. The minimum lengths are listed below (Monteria-MXU Interface,
section 5.1).

=========== ====================== =====================================================
Reset       Minimum length         Domain
=========== ====================== =====================================================
``rst_n``   16 ``clk`` cycles      ``clk``: tiles, sequencer, loader, output stage
``aresetn`` 32 ``aclk`` cycles     ``aclk``: AXI4-Lite register file, ``irq``, and the
                                   abort of a running job on the ``clk`` side
=========== ====================== =====================================================

They may be asserted alone or together, in either order. The AXI4-Lite port stops
accepting and offering transfers from the ``aclk`` edge at which ``aresetn`` is sampled
low. ``aresetn`` must also reset the AXI4-Lite master's side of the port, as AXI
requires, because the engine's outputs on that port follow the ``aresetn`` pin and a
response may be waiting when it falls. The stream ports change only after ``clk``
edges, in a reset too, so stream partners that keep running through a reset of the
engine alone sample them as any other ``clk`` output. They close after the second
``clk`` edge that samples ``rst_n`` low, and a beat or word that moves at either of
those two edges belongs to the load or job that the reset cuts off. At power-up they are
unknown until that second edge, so the stream partners must move nothing before it
(Monteria-MXU Interface, section 5.2). Each path from a reset pin is bounded to 1.0 ns
with no hold check. The synchronizers have no test bypass: in test mode the engine's
resets come from the synchronizer flops, which scan loads like any other, and shift mode
holds both reset pins at 1.

3.5 Power
---------

The engine has one supply, with the pins ``VDD`` and ``VSS``. Its LEF gives each as 1.6
um straps on M9 at a pitch of 5.4 um, VDD and VSS alternating (120 VDD and 119 VSS
straps), which the chip's grid joins from above, and as 48 straps each on M8. The
engine's signals use M1 to M7.

The analysis of run 21 fed the grid from 16 um bumps in two rows, at a quarter and three
quarters of the core height (y = 27.5 to 39.5 um and 93.6 to 105.6 um), 32.4 um apart
along each row, with VDD and VSS alternating and each rail fed at its bumps on the M9
straps under them. The chip's bumps or straps should feed the engine at points no
sparser than these. Of the specification's 3% of static IR drop on each rail, 2% is the
engine's share, from its M9 pins down, and 1% the tile's. The analysis takes 5 mW for
each SRAM and each tile's current from its own workload run. It measured 1.35% in the
engine (run 21, 1.18% on VSS) and 0.19% in the tile (run 20). The engine's power was
128.2 mW on the workload in run 21.

3.6 Scan
--------

The engine has ten scan chains, with ``scan_in[c]`` and ``scan_out[c]`` at the ends of
chain c. For shift, ``scan_en`` and ``test_mode`` are held at 1, ``rst_n`` and ``aresetn``
at 1, and both clocks run at 100 MHz. Each scan input may arrive up to 3 ns after the
mean clock arrival and each scan output is given 3 ns outside, as the shift-mode SDC
holds them. In functional mode ``scan_en`` and ``test_mode`` must be held at 0. ``scan_en``
is also the test enable of every clock gate.

The chains are listed below, with their lengths in the changed engine of run 26
(``build/mxu_top_eco/reports/12_irq_register.chains.txt``). Chain 9 gained the ``irq``
register there, and the other chains are those of release 1.0 (run 21).

====== ======= ========= =========================================== =====================
Chain  Clock   Flops     Path                                        Lock-up latches
====== ======= ========= =========================================== =====================
0 to 6 clk     3,815     Band c of tiles 0 to 7, then 103 output     One in each tile, at
                         stage registers                             its ``scan_out`` pin
7      clk     3,815     Band 7 of tiles 0 to 7, then 95 output      One in each tile
                         stage registers
8      clk     3,637     The engine's other ``clk`` registers, by    50, one at each change
                         placement from ``scan_in[8]``, then the     of clock branch
                         row pipeline in the channels
9      aclk    146       The ``aclk`` registers                      None
====== ======= ========= =========================================== =====================

Each tile's lock-up latch (``DLLx1``) opens on the falling edge, so the next tile and the
output stage capture the bit one edge later and need none of their own. Chain 8 passes a
``DLLx1`` lock-up latch on the launching register's clock wherever it changes from one
clock gate's branch to another or to the free-running clock. No chain crosses between the
two clocks. A load of the longest chain (3,815 flops) takes 38.2 us at 100 MHz.

4 Estimates
===========

``fakeram_256x128`` has a typical view only (section 2.4), so the figures below rest on
it and are estimates.

* The timing of every path into or out of an SRAM, at SS and FF alike, and the SRAM
  arcs of the engine's Liberty models.
* The SRAM clock advance, 36.4 to 48.3 ps at SS and 28.2 to 40.6 ps at FF in the flat
  clock-skew check on the engine of run 21, and the hold into the SRAMs that it buys.
* The engine's IR drop of 1.34% (run 21) and its power of 128.2 mW (run 21), which take
  5 mW for each SRAM.

5 Reference model
=================

The reference model, ``model/mxu_model.py``, is part of the hand-off. It gives, bit for
bit, the result words that the result port sends for a sequence of loads and jobs,
saturation included. The testbench checks the engine against it, and the chip's own
tests can use it the same way.

6 Status
========

The current products are release 1.4 at 1.0 GHz and release 2.1 at 1.1 GHz, whose
differences at the chip section 10 gives. The rest of this section records release 1.1,
the first signed-off engine with the registered ``irq``.

Release 1.1 is signed off. It is release 1.0 with ``irq`` from a flip-flop, made by an
ECO on release 1.0's routed engine (Monteria-MXU Specification, section 11). The sign-off
command gave SIGNOFF PASS for ``mxu_tile`` and for the changed engine (configuration
``mxu_top_eco``, which includes the engine's limits) in run 26, whose ``levels`` check
found the tile's own run passing on the same GDS and RTL, and both again with the
release bars in run 27, a ``make signoff`` from a clean checkout of the release commit
``424b8af``.
The views of section 2 are those of the signed-off layouts. Release 1.0 was signed off
in runs 20, 21 and 23, and ``make top`` still rebuilds its engine, which is the ECO's
start. The state of each item is listed below.

=========================== ============================ ==========================================
Item                        Result                       Figures
=========================== ============================ ==========================================
``mxu_tile``                SIGNOFF PASS, run 26,        Setup +34.1 ps at SS, hold +6.4 ps at FF,
                            27 checks                    IR drop 0.19%
``mxu_top_eco``             SIGNOFF PASS, run 26,        Setup +20.3 ps at SS, hold +13.3 ps at
                            30 checks                    FF, IR drop 1.34%, 3 cells added, none
                                                         moved or removed
Flat timing, eight tiles    Pass, ``make checks``        Neighbor paths: setup at least 259.5 ps
                                                         at SS, hold at least 39.9 ps at FF
Flat skew on ``clk``        Pass, ``make checks``        22.6 ps at SS, 28.7 ps at FF, against
                                                         100 ps
=========================== ============================ ==========================================

Timing through ``fakeram_256x128`` is an estimate (section 4).

The 1.1 GHz grade of section 7 gave SIGNOFF PASS for its tile (``mxu_tile_1100``, run
35) and its engine (``mxu_top_1100``, run 43), and passed every own check, the
drop-in comparison included (run 39). It is release 2.0 (commit ``ca6f62e``), whose
release run from a clean checkout gave SIGNOFF PASS with the release bars at both
grades' levels and passed every own check (run 49).

7 The 1.1 GHz grade
===================

The 1.1 GHz grade of the engine is a drop-in for release 1.1 (Monteria-MXU
Specification, section 12). Its LEF abstracts equal release 1.1's in outline, pins,
pin layers and places, and its netlists' port order and the engine's M9 feed points
are the same, which the drop-in check of ``make grade-checks`` holds (run 39). ``make
grade-views`` builds its views under the names of section 2.1 in
``build/mxu_tile_1100/`` and ``build/mxu_top_1100/``. The engine takes its tiles as a
whole, so a chip uses one grade's engine macro, never tiles of one grade in the other.
The differences at the chip are listed below, each from the run named beside it.

=============================== ============================= =============================
Item                            Release 1.1                   1.1 GHz grade
=============================== ============================= =============================
``clk`` period at SS            1,000 ps                      909 ps
``clk`` mean arrival at SS,     298.3 ps, 344.9 ps            305.0 ps, 357.0 ps (run 38)
early and late
``clk`` mean arrival at FF,     187.8 ps, 218.2 ps            187.1 ps, 217.3 ps (run 38)
early and late
``clk`` Liberty range at SS     271.5 to 348.5 ps             284.1 to 350.7 ps (run 38)
``clk`` Liberty range at FF     161.2 to 222.1 ps             165.8 to 214.1 ps (run 38)
``aclk`` mean arrival at SS     43.5 ps, 52.6 ps              43.2 ps, 52.1 ps (run 38)
Worst port setup slack, SS      ``act_valid`` in, 63.1 ps     ``res_ready`` in, 52.6 ps
                                (run 26)                      (run 44)
Worst port hold slack, FF       ``s_axi_wdata[0]`` in,        ``wt_data[127]`` in, 12.7 ps
                                13.4 ps (run 26)              (run 44)
``irq`` setup slack at SS       915.8 ps                      907.3 ps (run 44)
Power on the workload           128.2 mW (run 26)             137.6 mW (run 43)
Static IR drop, engine          1.34% (run 26)                1.52% (run 43)
Static IR drop, tile            0.19% (run 26)                0.35% (run 35)
SLVT share, tile and engine     0%, 0%                        11.7%, 1.7% (run 39)
Hold buffers in the tile        5.87% of cell area            6.00% of cell area (run 39)
Tile leakage at TT              10.4 uW                       44.8 uW (run 35)
=============================== ============================= =============================

The Liberty models of the grade were compared with its routed netlist at the boundary
paths, as in section 2.3. They agreed within 5.3 ps at every port, and were nowhere
more than 0.1 ps more optimistic than the netlist (run 44). The port
budgets count from the mean clock arrival, so the grade's later arrival takes nothing
from them, but the chip's tree must allow for about 12 ps more insertion at SS than
with release 1.1 when it balances the engines. The power and IR drop figures come
from the workload at 1.1 GHz on ``clk`` with ``aclk`` at 500 MHz, with 5 mW taken for
each SRAM as before, so they are estimates.

8 Release 1.2, spare cells
==========================

Release 1.2's engine is a drop-in for release 1.1's (Monteria-MXU Specification,
section 13). Its LEF abstracts equal release 1.1's in outline, pins, pin layers and
places, and its netlists' port order and the engine's M9 feed points are the same,
which the drop-in check of ``make spare-checks`` holds (run 61). ``make spare-views``
builds its views under the names of section 2.1 in ``build/mxu_tile_spare/`` and
``build/mxu_top_spare/``, with the spare-cell maps beside them. The differences at the
chip are listed below, each from the run named beside it.

=============================== ============================= =============================
Item                            Release 1.1                   Release 1.2
=============================== ============================= =============================
Engine registers, mean ``clk``  337.9 ps at SS, 210.7 ps at   348.3 ps at SS, 217.0 ps at
arrival                         FF                            FF (run 61)
Tile registers, mean ``clk``    345.0 ps at SS, 207.4 ps at   356.0 ps at SS, 211.9 ps at
arrival in the engine           FF                            FF (run 61)
``aclk`` arrival at SS, first   42.8 to 53.3 ps (run 26)      47.3 to 57.2 ps (run 58)
and last register
Worst port setup slack, SS      ``act_valid`` in, 63.1 ps     ``res_ready`` in, 79.7 ps
                                (run 26)                      (run 61)
Worst port hold slack, FF       ``s_axi_wdata[0]`` in,        ``s_axi_rready`` in, 14.6 ps
                                13.4 ps (run 26)              (run 61)
``irq`` setup slack at SS       915.8 ps                      912.1 ps (run 61)
Power on the workload           128.2 mW (run 26)             128.8 mW (run 60)
Clock power of the engine       1.39 mW (run 49)              1.54 mW (run 60)
Engine leakage at TT            1.295 mW (run 49)             1.295 mW (run 60)
Static IR drop, engine          1.34% (run 26)                1.22% (run 60)
Static IR drop, tile            0.19% (run 26)                0.28% (run 62)
Spare and tie cells             none                          208 a tile, 312 in the engine
=============================== ============================= =============================

The Liberty models of release 1.2's engine were compared with its routed netlist at the
boundary paths, as in section 2.3. They agreed within 2.8 ps at every port, and were
nowhere more optimistic than the netlist. The port budgets count from the mean clock
arrival, so the later arrival takes nothing from them, but the chip's tree must allow
for about 10 ps more insertion at SS than with release 1.1 when it balances the
engines. The power and IR drop figures come from the workload, with 5 mW taken for each
SRAM, so they are estimates. The 16 spare flops of each tile and the 48 of the engine
are in the scan chains, which are therefore longer than release 1.1's: 3,833 flops in
the longest engine chain against 3,815, and 150 in the ``aclk`` chain against 146. A
test program must use release 1.2's chain map.

9 Release 1.3, LOAD.FULL_WIDTH
==============================

Release 1.3 was not released, and the current engines do not contain its change
(Monteria-MXU Specification, section 14). This section describes it as built at commit
``01c8f4d``, where its scripts run. Release 1.3 changes one register bit:
LOAD.FULL_WIDTH. The change is made in the metal layers M1 to M4 of release 1.2's routed
engine from its spare cells (Monteria-MXU Specification, section 14), so every cell,
the base layers, the power grid and the clock tree are release 1.2's, and the tile is
release 1.2's ``mxu_tile_spare``. Software that writes ones to the reserved bits of
LOAD must write 0 to bit 15 to keep release 1.2's load timing.

At the chip nothing else changes. The engine's LEF abstract equals release 1.2's in
outline, 780 pins, pin layers and places, and its netlist's 38 ports are in the same
order, which the drop-in check of ``make width-checks`` holds (run 80). The M9 feed
points are those of release 1.2, since the grid is held. ``make width-views`` builds
the views under the names of section 2.1 in ``build/mxu_top_width_eco/``, with the tile's
in ``build/mxu_tile_spare/`` and the spare-cell map, which marks the ten used spares,
beside them. The flat figures of ``make width-checks`` equal release 1.2's: neighbor
paths at least 203.6 ps of setup at SS and 39.6 ps of hold at FF, skew 25.2 ps at SS
and 22.3 ps at FF, the engine's registers 348.3 ps after ``clk`` at SS (run 80).

The changed engine's Liberty models agree with its routed netlist within 2.8 ps at every
compared port, ``irq`` included, and are nowhere more optimistic than the netlist
(``make width-views-compare``, run 80). At those ports they differ from release 1.2's
by at most 0.7 ps, in hold at FF, so the chip's timing closed with release 1.2's models
holds for release 1.3 within that margin.

The scan chains keep their lengths and order, and the two used spare flops now capture
the new logic, so a test program must regenerate its patterns for release 1.3 with
release 1.2's chain map. The 1.1 GHz grade (release 2.0) keeps bit 15 of LOAD reserved.

10 Releases 1.4 and 2.1
=======================

Releases 1.4 and 2.1 are releases 1.2 and 2.0 laid out again from sources with two
faults fixed (Monteria-MXU Design Review, section 8). Their tiles are those of releases
1.2 and 2.0, and their engines keep the outline, pins, pin order and M9 feed points of
release 1.1, which the drop-in check of ``make spare-checks`` and ``make grade-checks``
holds (run 93). Two things change at the ports:

* ``wt_ready``, ``act_ready`` and ``res_valid`` follow the synchronized ``rst_n`` and
  change only after ``clk`` edges. In a reset of ``clk`` they now close after the second
  edge that samples ``rst_n`` low, where they fell with the pin before, so a stream
  source must count a beat taken at either of those edges as taken (Monteria-MXU
  Interface, section 5.2). The engines' Liberty models have no arc from ``rst_n``, and
  the three outputs are timed from ``clk`` alone.
* After an ``aresetn`` abort of a set whose final K-block has a single plane, the next
  job's results are no longer overwritten. No other behaviour changes.

The engines' Liberty models agree with their routed netlists within 5.6 ps at SS in
release 1.4 and 5.2 ps in release 2.1, on the setup of ``act_valid``, and within 2.8 ps
at every other compared port, and are more optimistic than the netlist by at most
0.1 ps (``make spare-views-compare`` and ``make grade-views-compare``, run 86). The
views are built under the names of section 2.1 by ``make spare-views`` and ``make
grade-views``, in ``build/mxu_top_spare/`` and ``build/mxu_top_1100/``. Scan chains and
spare-cell maps are rebuilt with the engines, so a test program must take the chain map
and the patterns of the new release.

