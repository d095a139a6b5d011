.. ===========================================================================
.. specification.rst
.. Engine specification, floorplan and clocking
.. ===========================================================================

===========================
Monteria-MXU Specification
===========================

1 Design
========

Monteria-MXU is a bit-serial INT8 matrix engine in ASAP7, timed at 1.0 GHz. Weights
are stored as bit-planes and streamed one plane per cycle past eight tiles. Each tile
holds one pixel's 32 activations, and each of its columns adds the activations selected
by one plane into a shift-accumulator, so a group of weights of width w takes w cycles.
Results are exact INT32 sums with saturation and no rounding.

1.1 Levels
----------

The engine is hardened at two levels, and each level is signed off on its own. The
engine is also timed flat with all eight tiles. The levels are listed below.

========== ============ ============================================================ ===========
Level      Module       Contents                                                     Cells
========== ============ ============================================================ ===========
Tile       ``mxu_tile`` Chain registers, activation shadow and active buffers,       20,000 each
                        ``COLUMNS`` columns, ``4*COLUMNS`` INT32 accumulators and a
                        result store of the same size
Engine     ``mxu_top``  Eight tiles in one west-to-east row, ten ``fakeram_256x128`` 14,000 own
                        SRAMs and the units of section 1.2
========== ============ ============================================================ ===========

The cell counts are estimates, about 174,000 placed in all. ``COLUMNS`` (in
``mxu_pkg``) is 8. Trial synthesis may set it from 6 to 8, and throughput scales with
it. A value of 9 would need a 288-bit plane, which the 256-bit weight banks cannot
supply.

1.2 Units
---------

The engine contains the following units besides the tiles.

=================== =========== ==============================================================
Unit                Clock       Function
=================== =========== ==============================================================
``mxu_control``     aclk, clk   AXI4-Lite register file, job and load handshakes, ``irq``
``mxu_loader``      clk         Weight stream, width of each group, transposition into planes,
                                weight bank writes, width flops (2 banks x 32 groups x 3 bits)
``mxu_act_writer``  clk         Activation stream into the activation banks, one pixel set
                                per bank
``mxu_sequencer``   clk         Job loops, SRAM read addresses, chain sidebands, stalls,
                                result slots, free output regions
``mxu_launch``      clk         Launch registers that drive tile 0's west ports
``mxu_output``      clk         Result capture from tile 7, output buffer, two-entry skid
                                buffer, result port
``mxu_row_pipe``    clk         Carries ``region_freed`` and ``set_written`` west across the
                                tile row
``mxu_reset_sync``  clk, aclk   One reset synchronizer for each domain
``mxu_sram``        clk         Wrapper of one ``fakeram_256x128``, ten instances
=================== =========== ==============================================================

Clock gates and level synchronizers are instantiated only through their wrappers,
``mxu_clock_gate`` and ``mxu_sync``.

1.3 Data flow
-------------

Weights enter on the west edge as 16 INT8 values per beat. The loader collects a group
of 32 inputs by ``COLUMNS`` output channels, finds the smallest two's-complement width w
(1 to 8) that holds every weight, and writes planes w-1 down to 0 into a weight bank.
Activations enter on the west edge as one pixel's 32 inputs of one K-block per beat, and
the activation writer fills one activation bank with one pixel set of 8 pixels.

The sequencer reads one plane a cycle from the job's weight bank and eight activation
words for each K-block from the activation bank. The launch stage registers them onto the
plane and activation chains, which run east through the tiles with one register per
tile. At the end of a DRAIN job's last K-block each tile holds its pixel's results in its
result store. The sequencer then sends empty slots down the result chain, each tile fills
the slots addressed to it, and the output stage writes them into the output buffer, from
which the result port sends them on the east edge.

1.4 Memories
------------

The ten SRAMs are used in pairs that share address, enable and write, so each pair is
one 256-word by 256-bit memory. Their use is given below.

===================== ======== ======================= =====================================
Memory                SRAMs    Contents                Word address
===================== ======== ======================= =====================================
Weight bank 0 and 1   2 each   32 groups of 8 planes   ``8*g + p``, p = 0 for the sign plane
Activation bank 0, 1  2 each   One pixel set           ``t*K + k`` for pixel t, K-block k
Output buffer         2        8 regions of 32 words   ``32*r + 4*t + c`` for region r, tile
                                                       t, channel group c
===================== ======== ======================= =====================================

A set uses at most 64 words of an activation bank (8 pixels by at most 8 K-blocks).

2 Operation
===========

Software loads a weight bank with a LOAD command, sets a job in the JOB and PIXEL_SETS
registers and starts it with CONTROL.START. A job runs, for each pixel set, each K-block
k and each channel group c, the planes of group ``g = k*C + c`` of its bank, where C is
the job's channel-group count. CLEAR marks the first job of a pixel set and DRAIN its
last. A job without DRAIN adds to the accumulators, which lets K exceed 256 by chaining
banks on one pixel set. A DRAIN job gives ``8*C`` result words for each pixel set.

A LOAD may run on one bank while a job reads the other. Activations are taken only for a
started job, in that job's sets. The port-level rules (beat layout, refused writes,
order of results, done and abort reports) are given in Monteria-MXU Interface,
sections 3 and 4, and are not repeated here.

3 Chains and pipeline
=====================

3.1 Chains
----------

Three chains run west to east with one register per tile. Each carries 256 data bits and
its sideband in the same register. The tiles are identical and hold no index, so every
address rides in a hop count. The chains are listed below, and their sideband fields in
Monteria-MXU Interface, section 2.2.

========= ============================= ========= ===============================================
Chain     Data                          Sideband  Use
========= ============================= ========= ===============================================
``plane`` One bit-plane                 8 bits    Valid, first, last, channel group, clear, final,
                                                  swap
``act``   One pixel's 32 activations    4 bits    Taken by the tile whose hop count is 0
``res``   One result word               8 bits    Empty slot filled by the tile whose hop count
                                                  is 0, then passed to the output stage
========= ============================= ========= ===============================================

Every ``e_`` port is driven straight from a chain register, and every ``w_`` port feeds
one through buffers only. A hop is therefore a register's output, the wire across the
tile and the channel (about 51 um), and the hold buffers at the next tile's inputs.

3.2 Plane latency
-----------------

A plane takes 9 cycles from its SRAM read to the register of tile 7, against the
specification's limit of 11. The stages are listed below.

======== ================================================= ==================
Cycle    Register                                          Unit
======== ================================================= ==================
0        Read address and enable into the weight SRAMs     ``mxu_sequencer``
1        Launch register takes the SRAM read data          ``mxu_launch``
2 to 9   Plane register of tiles 0 to 7                    ``mxu_tile``
======== ================================================= ==================

At most two stages may be added where placement needs them. The count in this table is
then changed with them.

3.3 Column pipeline
-------------------

A column has three stages, and its flags are delayed to match. The stages are listed
below.

====== ======================================================================= ============
Stage  Work                                                                    Result
====== ======================================================================= ============
1      AND of 32 plane bits with the 32 activations, carry-save tree to two    2 x 13 bits
       rows
2      ``acc = first ? -s : 2*acc + s``, one three-input add, the only loop    21 bits
3      At the group's last plane, add into accumulator ``[c][group]`` or       32 bits
       replace it (clear), saturate, write the accumulator or, with final,
       the result store
====== ======================================================================= ============

The sum s lies within 32 x [-128, 127], so 13 bits hold it. After 8 planes the
accumulator lies within 32 x 128 x 128 in magnitude, which needs 21 bits.

3.4 Activation words
--------------------

The eight activation words of K-block k+1 (hop counts 7 down to 0, in any order) are
launched from the swap plane of K-block k to the cycle before the swap plane of K-block
k+1. Each tile takes its word into the shadow buffer and copies it to the active buffer
with the swap plane, so the columns see the new activations together with that plane.
The words of a job's first K-block are launched before its first plane, and those of
K-block 0 of set s+1 during the last K-block of set s.

3.5 Result drain
----------------

In a DRAIN job's last K-block the column's stage 3 writes the result store instead of
the accumulator, so the next pixel set can start at once. A result-store word is ready
for a slot that enters the tile 4 or more cycles after the group's last plane entered
it. The sequencer therefore issues a set's ``8*C`` slots one per cycle, starting 6 cycles
after the set's last plane, in the order tile 0 to 7 and channel group 0 to C-1 within
each tile. The final K-block of the next set is issued only after the last of these
slots.

The output stage writes each full slot into the output buffer. Chain writes take the
cycle, because the chain cannot stall, and the port reads in the other cycles through
the skid buffer. A region is freed when all of its words have been read, and the
sequencer starts a set's final K-block only while it holds a free region (eight at
reset). ``region_freed`` and ``set_written`` reach the sequencer through the four stages
of ``mxu_row_pipe`` (section 5.4).

4 Stalls and throughput
=======================

4.1 Stall rules
---------------

A group of width w takes w cycles in every tile. Let ``P[k]`` be the planes of K-block k
(the sum of its C widths) and ``L[k] = max(P[k], 8)`` its length in cycles. The sequencer
adds cycles by three rules:

* A K-block of fewer than 8 planes is stretched to 8 cycles, because its eight
  activation words take eight chain cycles. It loses ``8 - P[k]`` cycles.
* In a DRAIN job, every set after the first waits before its final K-block until the
  previous set's slots have been issued. With ``B`` the length of its earlier K-blocks,
  it loses ``max(0, 8*C + 5 - B)`` cycles.
* A set waits before its final K-block until an output region is free. The single-port
  buffer writes and reads ``8*C`` words for each set, so with ``res_ready`` at 1 the job
  settles at one set per ``16*C`` cycles once the eight regions are in use.

A set of the job therefore takes, in steady state with ``res_ready`` at 1,

``S = max(L[0] + ... + L[K-1],  L[K-1] + 8*C + 5,  16*C)`` cycles

against an ideal of ``P[0] + ... + P[K-1]``. The first set does not wait for slots, and
the first sets may run faster than ``16*C`` until the eight regions are taken. The job's
first plane follows the first set's ``8*K`` activation beats. No other stall is added
while activations arrive at one beat a cycle and ``res_ready`` is 1.

4.2 Examples
------------

The table below applies these rules to uniform jobs. For all w = 1 at C = 4 each K-block
has 4 planes and is stretched to 8, so it loses 4 cycles.

==== ==== ==== ======= =============== ===================== ===========
K    C    w    P[k]    Ideal per set   Cycles per set (S)    Plane rate
==== ==== ==== ======= =============== ===================== ===========
8    4    8    32      256             256                   1.00
8    4    2    8       64              64                    1.00
8    4    1    4       32              64 (stretch)          0.50
8    1    2    2       16              64 (stretch)          0.25
2    4    8    32      64              69 (slots)            0.93
1    4    8    32      32              69 (slots)            0.46
1    4    2    8       8               64 (region)           0.13
==== ==== ==== ======= =============== ===================== ===========

4.3 Throughput
--------------

A column performs 32 MACs over the w cycles of a group. A tile has ``COLUMNS`` columns
and the engine eight tiles, so the engine performs ``8 * COLUMNS * 32 / w`` MACs per
cycle. Because a K-block takes at least 8 cycles, w below 2 at C = 4 gives no more than
w = 2. The figures at ``COLUMNS`` = 8 and 1.0 GHz are given below.

====== ================= ===============
w      MACs per cycle    GMAC/s
====== ================= ===============
8      256               256
4      512               512
2      1,024             1,024
1      1,024 (C = 4)     1,024
====== ================= ===============

The throughput goal is ``plane_rate = ideal_cycles / cycles`` of at least 0.95 on the
testbench's workload run. ``ideal_cycles`` is the sum of w over every group of every
pixel set of the job, and ``cycles`` counts ``clk`` cycles from the AXI write that
starts the job to the acceptance of its last result word. The workload has at least 32
pixel sets at 8 K-blocks and 4 channel groups, widths drawn from 2 to 8, both streams at
full rate and ``res_ready`` held at 1.

5 Floorplan
===========

Values marked planned in this section come from estimates and are corrected after trial
synthesis. The tile stays about three times taller than wide.

5.1 Tile
--------

About 3,800 flops are planned in a tile: 790 in the chains, 512 in the activation
buffers, 1,024 in the accumulators, 1,024 in the result store and about 450 in the
column pipelines. With their logic this gives about 3,250 um2 of cell area after the
clock tree and repair. At the specification's 58% utilization (cell area over core
area) the core needs 5,600 um2, which at a height of three widths is 43 um by 130 um.
The tile's sizes are listed below.

======================= ==================================================== ========
Item                    Value                                                Basis
======================= ==================================================== ========
Core                    43 um by 129.87 um (481 rows of 0.27 um)             planned
Utilization             3,250 / 5,584 um2 = 58%                              planned
Column bands            One band of about 60 rows (16.2 um) per column,      planned
                        column 0 at the north
Chain registers         Near the west edge                                   fixed
Activation buffers      Middle of the height, driving every band             fixed
Chain pins              788 on each of the west and east edges, M4 and M6    fixed
Routing layers          M1 to M6                                             fixed
Orientation             R0 for all eight instances                           fixed
======================= ==================================================== ========

Bit ``32*c + i`` of each chain lies in the band of column c, and each east pin sits on
the same track as its west counterpart, so neighbors connect straight across the
channel. A band has 337 M4 tracks and 253 M6 tracks. Its chain bits (96 data bits and a
share of the 20 sideband bits, about 100 an edge) split between the two layers take
about 15% of the M4 and 20% of the M6 tracks, which leaves the columns well over half of
each. Clock, reset and scan pins are on the north edge, the clock pin at the middle.

5.2 Engine
----------

The engine's own area is the ten SRAMs (16.72 um by 84.0 um, 1,404.5 um2 each, 14,045
um2 in all) and about 2,400 um2 of standard cells, 16,445 um2 together. At the
specification's 52% the west and east regions need about 31,600 um2, or 243 um of width
at the core height. The outline is listed below.

======================= ==================================================== ========
Item                    Value                                                Basis
======================= ==================================================== ========
West region             180 um, holding the loader and activation writer at  planned
                        the west edge, the activation and weight SRAM pairs
                        and the launch registers against tile 0
Tile row                8 tiles of 43 um and 7 channels of 8 um, 400 um      planned
East region             60 um, holding the result capture, the output SRAM   planned
                        pair, the skid buffer and the result pins
Core                    640 um by 129.87 um                                  planned
North margin            About 5 um between core and die, routing only        planned
Die                     640 um by 135 um                                     planned
SRAM pin channels       About 8 um, one for each pair                        planned
Routing layers          M1 to M7, power on M8 and M9                         fixed
======================= ==================================================== ========

Engine utilization is taken over the west and east regions, because the tile row,
channels included, is set by the tiles and the channel rule. The planned outline gives
16,445 / (240 x 129.87) = 52.8%. Taken over the core less the tiles, which adds the
channels, the same outline gives 16,445 / (296 x 129.87) = 42.8%. Reaching 52% on that
definition would leave 188 um for both regions, less than the 207 um that the SRAMs
(167 um side by side) and five pin channels take.

The SRAMs stand against the south edge in face-to-face pairs, so each bank's two SRAMs
share one pin channel, and the pairs are placed back to back. The weight pairs are
nearest tile 0, because the 256-bit plane read feeds the launch registers. Each SRAM is
84 um tall, so about 46 um of rows remain north of the SRAMs across both regions for the
engine's logic. The SRAMs block M1 to M4 only, so M5 to M7 pass over them.

Each channel is 8 um (148 sites a row), against the specification's limit of 10 um. It
holds the clock tree's buffers (section 6.2), the repeaters and registers of the signals
in section 5.4, and the scan lock-up latches. The north margin exists because the tiles
fill the core height and the engine has no horizontal layer above them (M7 is vertical,
M8 and M9 carry power). Its 5 um give about 104 M4 and 78 M6 tracks, several times the
signals that run there.

5.3 Pins
--------

The engine's pins are placed by edge as listed below.

======= ==========================================================================
Edge    Pins
======= ==========================================================================
West    Weight stream and activation stream
East    Result stream
North   AXI4-Lite, ``irq``, ``aclk`` and ``aresetn`` over the west region, ``clk``
        above the channel between tiles 3 and 4, ``rst_n``, ``scan_en``,
        ``test_mode``, scan chains
======= ==========================================================================

5.4 Signals across the tile row
-------------------------------

Apart from the chains, few signals cross the roughly 400 um tile row. They run in the
north margin with their cells in the channel rows, as listed below.

=========================== ============= ============================================= ===========
Signal                      Direction     Carried by                                    Latency
=========================== ============= ============================================= ===========
``region_freed``            East to west  ``mxu_row_pipe`` registers in the channels    4 cycles
                                          after tiles 6, 4, 2 and 0
``set_written``             East to west  The same four stages                          4 cycles
Synchronized ``rst_n``      To each tile  Repeaters, then the tile's own reset          1 cycle
                                          register
Raw ``rst_n``               To the east   Repeaters to the result port's gate           Within
                                                                                        1.0 ns
``scan_en``, ``test_mode``  To each tile  Buffer tree in the channels                   Set by mode
Scan chains 0 to 7          West to east  A lock-up latch after each tile's scan output Shift only
=========================== ============= ============================================= ===========

The job-done event does not cross the row, because the sequencer counts the
``set_written`` pulses itself and the register file sits in the west region.

6 Clocks
========

6.1 Clocks and modes
--------------------

The engine has two asynchronous clocks and two modes, listed below.

======== ============ =========== ==============================================
Clock    ``func``     ``shift``   Domain
======== ============ =========== ==============================================
``clk``  1.0 GHz      100 MHz     Tiles and every engine unit but the register
                                  file
``aclk`` 500 MHz      100 MHz     AXI4-Lite register file, ``irq``
======== ============ =========== ==============================================

In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case analysis. In ``func`` both
are 0. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 30 ps
of setup uncertainty and 10 ps of hold uncertainty.

6.2 Clock trees
---------------

Each tile builds its own tree from its north ``clk`` pin, balancing the gated branches.
The engine drives the eight tile pins with an H-tree whose wires run in the north
margin and whose buffers stand in the channel rows, as listed below.

============ ============================================ ===========================
Level        Buffer place                                 Drives
============ ============================================ ===========================
Root         Channel between tiles 3 and 4                Two mid buffers, 102 um
Mid          Channels between tiles 1 and 2, 5 and 6      Two leaf buffers each, 51 um
Leaf         Channels between tiles 0 and 1, 2 and 3,     Two tile pins each, 25.5 um
             4 and 5, 6 and 7
============ ============================================ ===========================

The spurs are equal because the tiles repeat at a 51 um pitch and each tile's pin is at
the middle of its north edge. The engine's own registers hang from the root with a
delay matched to the tile's insertion delay.

6.3 Skew
--------

The specification's 100 ps of skew is measured flat over every register clock pin of
the tiles and the engine. It is shared as listed below.

=============================================== =========
Part                                            Budget
=============================================== =========
Inside a tile                                   45 ps
Between tile clock pins                         20 ps
Between the engine's registers and the tiles'   35 ps
=============================================== =========

A chain path runs between the same register in neighboring tiles. The tiles are
identical, so the part inside the tile largely cancels on those paths, and their hold
margin is set by the 20 ps between tile pins, the OCV of the two tile trees and the hold
uncertainty.

The SRAM clock pins are scheduled about 40 ps early on purpose and are measured on their
own, outside the 100 ps. ``fakeram_256x128`` requires 50 ps of hold on each of its inputs
(1,380 over the ten SRAMs), which with balanced clocks would leave each about 30 ps short
at FF. The paths into the SRAMs give up 40 ps of setup, which they can spare, and the
read data leaves 40 ps earlier. The SRAM model has a typical view only, so every figure
resting on it is an estimate.

6.4 Clock gating
----------------

Clock gates are ``ICGx*`` cells behind ``mxu_clock_gate``, with the test enable driven
by ``scan_en``. One gate serves a group of many flops. The gated groups are the 256 data
bits of each chain register (by the incoming valid), the activation shadow and active
buffers (by load and swap), the accumulators and result store (by channel group at
group end), and the SRAM-side data registers. Valid bits, flags, hop counts and every
register with a reset value stay on the free-running clock, so a stale valid can neither
repeat nor outlive a reset.

6.5 Clock-domain crossings
--------------------------

Every crossing between ``clk`` and ``aclk`` is listed below. Each synchronizer has two
stages, and every crossing path is bounded to 1.0 ns.

======================== ========== ==========================================================
Signal                   Direction  Scheme
======================== ========== ==========================================================
Job request toggle       aclk to    Toggle through a synchronizer. The job fields are held
                         clk        stable by BUSY and are sampled without one.
Job done toggle          clk to     Toggle through a synchronizer. BUSY clears when it
                         aclk       arrives.
Load request toggle      aclk to    Toggle through a synchronizer. The bank and group count
                         clk        are held stable by LOADING.
Load done toggle         clk to     Toggle through a synchronizer
                         aclk
``clk`` domain reset     clk to     The synchronized ``rst_n`` through a synchronizer. It
                         aclk       sets ENGINE_RESET and holds the aclk-side request
                                    toggles at 0.
``aresetn``              aclk to    The raw pin through a synchronizer, so the abort follows
                         clk        within 3 ``clk`` cycles. It aborts the running job and
                                    load and holds the clk-side done toggles at 0.
Engine idle              clk to     Level through a synchronizer. After an ``aclk`` reset,
                         aclk       ENGINE_RESET stays 1 until it is seen.
======================== ========== ==========================================================

All four toggles reset to 0, and each domain's reset clears the other side's toggles
through its crossed reset level. START is refused until both sides are clear, so no
reset of one domain alone starts, repeats or completes a job.

7 Resets
========

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. No ASAP7 scan
flop has an asynchronous reset, so every register with a reset value has a synchronous
one, and each reset input passes ``mxu_reset_sync`` on assertion and on release. In test
mode the synchronizer is bypassed. The tile takes the synchronized ``rst_n`` and
registers it once at its north edge. Every valid and ready output of a port is also gated
by its raw reset input, so no port accepts or offers a transfer from the cycle its reset
is asserted. The minimum lengths and the effect of each domain's reset alone are given in
Monteria-MXU Interface, section 5.

8 Power grid
============

The grid at each level is listed below. The specification's 3% of static IR drop on each
rail is shared out between the levels, because their drops add.

======== ================================================= ============ =========
Level    Grid                                              Supply pins  IR drop
======== ================================================= ============ =========
Tile     M1 rails, straps on M5 and M6                     M6           1%
Engine   Straps on M7 over the tiles and SRAMs, mesh on    M9           2%
         M8 and M9
======== ================================================= ============ =========

The tile's drop is measured from its M6 pins to its cells, and the engine's from its M9
pins to every cell, SRAM pin and tile pin. The engine's supply pins are its M9 straps,
where the chip's grid connects, and the analysis feeds each rail over all of them. The
analysis takes 5 mW for each SRAM and each tile's current from its own workload run.

9 Scan
======

Every register is a scan flop, and the engine has ten chains, listed below. In ``shift``
both clocks run at 100 MHz.

====== ======= ============================================= ==================
Chain  Clock   Path                                          Flops (planned)
====== ======= ============================================= ==================
0 to 7 clk     Band c of tiles 0 to 7 in order               8 x 475 = 3,800
8      clk     The engine's own ``clk`` registers            3,420 to 4,220
9      aclk    The ``aclk`` registers                        About 200
====== ======= ============================================= ==================

The tile has eight chains, one for each band, with its scan ports on the north edge.
Chain c runs through tiles 0 to 7 across the north margin, and a lock-up latch follows
each tile's scan output. The ``clk`` chains 0 to 8 are balanced within 10% of the
longest, which bounds chain 8 as shown. Chain 9 is exempt from that rule and its length
is stated instead. A load of the longest chain takes about 40 us.

10 Targets
==========

The targets of the engine, their limits and the place where each is measured are listed
below.

=============================== =========================================== ================================
Target                          Limit                                       Measured by
=============================== =========================================== ================================
``clk`` frequency               1.0 GHz at SS, 0.63 V, 100 C, 5% OCV        Sign-off timing at each level
Hold                            Met at SS and FF in every mode              Sign-off timing at each level
Clock uncertainty               Setup 30 ps, hold 10 ps                     Constraints, sign-off timing
``aclk``                        500 MHz, asynchronous to ``clk``            Sign-off timing and crossings
Shift mode                      100 MHz on both clocks                      Sign-off timing, scan shift
                                                                            simulation of every chain
Scan and clock gating           Full scan, clock gating throughout          Scan shift simulation,
                                                                            sign-off timing of the gates
Stream input delay              450 ps (weight and activation)              Sign-off port budgets
Result output delay             500 ps                                      Sign-off port budgets
AXI4-Lite delay                 900 ps in and out                           Sign-off port budgets
``clk`` skew                    100 ps over all tiles and the engine        Own flat skew script
Hold buffers                    Under 8% of the tile's cell area            Own script, routed tile
Vt mix                          SLVT at most 25% of cells                   Own script, each level
Utilization                     Tile 58%, engine 52%                        Floorplan check in CI
Channels between tiles          At most 10 um                               Floorplan check in CI
Layers                          Tile M1 to M6, engine M1 to M7, power on    Sign-off routing, floorplan
                                M8 and M9                                   check
Static IR drop                  3% per rail, 5 mW per SRAM                  Sign-off IR at each level
Plane latency                   At most 11 cycles, SRAM read to tile 7      Own script on the netlist
Plane rate                      At least 0.95                               Testbench workload run
Neighbor paths                  Setup and hold met                          Own flat timing, eight tiles
Cells                           At most 40,000 a tile, 28,000 engine own    Sign-off
=============================== =========================================== ================================
