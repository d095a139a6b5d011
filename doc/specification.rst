.. ===========================================================================
.. specification.rst
.. Engine specification, floorplan and clocking
.. ===========================================================================

===========================
Monteria-MXU Specification
===========================

1 Design
========

Monteria-MXU is a bit-serial INT8 matrix engine in ASAP7, timed at 1.0 GHz and, as a
speed grade of the same function, at 1.1 GHz (section 12). Weights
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
Tile       ``mxu_tile`` Chain registers, activation shadow and active buffers,       20,294 each
                        ``COLUMNS`` columns, ``4*COLUMNS`` INT32 accumulators and a
                        result store of the same size
Engine     ``mxu_top``  Eight tiles in one west-to-east row, ten ``fakeram_256x128`` 21,372 own
                        SRAMs and the units of section 1.2
========== ============ ============================================================ ===========

The tile's count is that of the routed tile of run 3, which runs 8 and 20 signed off. Of those
cells 13,583 are the synthesized netlist, and the rest are taps, port buffers, the clock
tree and hold buffers (section 5.1). The engine's own count is that of the routed engine
signed off in run 21, taps not counted, and 10,846 of those cells are the synthesized
netlist. Without taps the flat engine holds 174,116 cells (19,093 in each tile).

``COLUMNS`` (in ``mxu_pkg``) stays 8 after the tile's trial synthesis (run 1), and
throughput scales with it. A value of 9 would need a 288-bit plane, which the 256-bit
weight banks cannot supply. Below 8, the plane and result registers hold ``32*COLUMNS`` bits, the upper
``e_plane`` and ``e_res`` bits are tied to 0, and the upper ``w_`` bits are ignored.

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

The loader spends one cycle on a group's width and then writes one plane a cycle, and
it reports the load done when the last plane is in its SRAM write registers. Planes
above a group's width, and the widths of groups beyond the load's count, keep their
old contents, which no job reads. An abort drops ``wt_ready`` in its own cycle and
returns the loader to idle. The activation writer puts set 0 of every job in
bank 0 and alternates from there. It raises ``bank_full[b]`` with the set's last word,
and an abort clears both flags and returns the writer to idle.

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
sections 3 to 5, and are not repeated here.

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
tile and the channel (about 49.5 um), and the hold buffers at the next tile's inputs.

A plane sideband that is not valid and a result sideband that is not a slot pass a
tile unchanged. The hop of an activation word that is not valid is still decreased,
which is harmless. The activation data register loads only a valid word whose hop is
not 0, so a tile that takes a word leaves its ``e_act`` at the previous data with
valid 0.

3.2 Plane latency
-----------------

A plane takes 9 cycles from its SRAM read to the plane register of tile 7, against the
specification's limit of 11. Cycle 0 is the clock edge at which the weight SRAMs take
the read address from the sequencer's address register. Each register stage that the
plane data then passes adds one cycle. The stages are listed below.

======== ================================================= ==================
Cycle    Register                                          Unit
======== ================================================= ==================
0        Weight SRAMs take the read address and enable     ``mxu_sequencer``
1        Launch register takes the SRAM read data          ``mxu_launch``
2 to 9   Plane register of tiles 0 to 7                    ``mxu_tile``
======== ================================================= ==================

The plane-latency check of ``make checks`` counts these stages structurally, on the
engine's synthesized netlist and the tile's routed netlist, for all 256 bits of each
plane register. It measures 9 cycles, tile 0 at cycle 2 and tile 7 at cycle 9. Layout
adds no register on these paths, so the two stages that the limit leaves are unused.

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
accumulator lies within 32 x 128 x 128 in magnitude, which needs 21 bits. Each AND
term enters the tree with its sign bit inverted, and the tree ends in one unsigned and
one signed row, so acc holds the exact value. The shift-accumulator keeps acc through
planes that are not valid, so a group may have gaps between its planes.

3.4 Activation words
--------------------

The eight activation words of K-block k+1 (hop counts 7 down to 0, in any order) are
launched from the swap plane of K-block k to the cycle before the swap plane of K-block
k+1. Each tile takes its word into the shadow buffer and copies it to the active buffer
with the swap plane, so the columns see the new activations together with that plane.
The words of a job's first K-block are launched before its first plane, and those of
K-block 0 of set s+1 during the last K-block of set s. The sequencer releases an
activation bank in the cycle that issues the last activation read of the set it
holds.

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
cycle, because the chain cannot stall, and the port reads in the other cycles. A set
becomes readable only once its last slot has been written. ``res_ready`` reaches the
SRAM enable without a register, and the two-entry skid buffer covers the SRAM's one
cycle of read latency.

The sequencer starts a set's final K-block only while it holds a free region (eight at
reset). It reserves the region when that K-block starts. An abort before the set's last
plane has been issued gives the region back, because no slots are then owed. From that
plane on the slots are owed, even where the abort falls in a stretched K-block's
remaining cycles or in the cycle that both reserves the region and issues the last
plane of a one-plane K-block, and the region returns only when the set's last word is
read from the SRAM. ``region_freed`` and ``set_written``
reach the sequencer through the four stages of ``mxu_row_pipe`` (section 5.4).

The sequencer reports a job without DRAIN done 15 cycles after issuing its last plane,
and a DRAIN job once its last set has been written. It ignores ``job_start`` while a
job runs or an aborted job drains.

4 Stalls and throughput
=======================

4.1 Stall rules
---------------

The sequencer's three stall rules are stated in Monteria-MXU Interface, section 3.4.
Let ``P[k]`` be the planes of K-block k (the sum of its C widths) and
``L[k] = max(P[k], 8)`` its length in cycles. The rules cost a set the following:

* Each K-block of fewer than 8 planes, except the job's last, loses ``8 - P[k]``
  cycles, because its eight activation words take eight chain cycles.
* In a DRAIN job, every set after the first loses
  ``max(0, P[K-1] + 8*C + 5 - L[K-1] - B)`` cycles before its final K-block, where
  ``B`` is the length of its earlier K-blocks, because that K-block waits for the
  previous set's last slot.
* The single-port buffer writes and reads ``8*C`` words for each set, so with
  ``res_ready`` at 1 the job settles at one set per ``16*C`` cycles on average once
  the eight output regions are in use. Single sets are then shorter and longer than
  ``16*C`` by turns.

A set of the job therefore takes, in steady state with ``res_ready`` at 1,

``S = max(L[0] + ... + L[K-1],  P[K-1] + 8*C + 5,  16*C)`` cycles

against an ideal of ``P[0] + ... + P[K-1]``. The first set does not wait for slots, and
the first sets may run faster than ``16*C`` until the eight regions are taken. The job's
first plane follows the first set's ``8*K`` activation beats. No other stall is added
while activations arrive at one beat a cycle and ``res_ready`` is 1.

4.2 Cycle counts
----------------

A DRAIN job's result words leave at fixed clk edges while activations are offered at
one beat a cycle and ``res_ready`` is 1. Counted from the edge that takes the first
set's last activation beat (edge 0), the last word of set s is taken at edge

``R[s] = B + P[K-1] + 16*C + 27 + s*T``,  ``T = max(B + L[K-1],  P[K-1] + 8*C + 5)``

where ``B = L[0] + ... + L[K-2]`` is the length of the K-blocks before the final one
and T is the set length S of section 4.1 without the buffer term. The job's count is
``R[N-1]`` for N pixel sets. It holds for a job of one set, and for longer jobs while T
is at least ``16*C``. A set's port reads take the ``8*C`` cycles after its last buffer
write, and the next set's first write comes ``T - 8*C + 1`` cycles after that last
write, so the two meet only in shorter sets, for which no exact count is given. The
job's last K-block is not stretched, so ``P[K-1]`` appears in the first term and
``L[K-1]`` only in T.

The first term is the sum of the fixed latencies listed below, with X the cycle of the
first set's last plane. Plane and slot cycles are numbered as in section 3.2, where
cycle 0 is the weight SRAMs' read.

======================== ========================================================== ============
Edge                     Event                                                      Basis
======================== ========================================================== ============
1                        The activation writer writes the last beat into its bank   stated here
2 to 9                   The sequencer reads the eight words of K-block 0           section 3.4
10                       The first plane is read                                    section 3.4
``10 + B``               The final K-block's first plane is read                    section 4.1
``X = 9 + B + P[K-1]``   The last plane is read                                     section 1.3
``X + 6`` to             The ``8*C`` slots are issued, one a cycle                  section 3.5
``X + 8*C + 5``
slot + 9                 The slot reaches tile 7's result register                  section 3.2
slot + 10                The output stage captures the full slot                    stated here
slot + 11                The word is written into the output buffer                 stated here
last write + 1 to        The port reads the set's words, one a cycle                stated here
last write + ``8*C``
read + 2                 The word is taken at the port, after one cycle of SRAM     stated here
                         read latency and one in the port register
======================== ========================================================== ============

A slot moves through the launch register and the tiles in step with a plane read in
the cycle it is issued. The last word of the first set is therefore taken at
``X + 8*C + 5 + 11 + 8*C + 2``, which is the first term of ``R[s]``. For 8 K-blocks,
4 channel groups and every w = 1, B is 56 and ``P[7]`` is 4, so the first set's last
word is taken at edge 151 and the next set's 64 edges later.

The reference model computes ``R[N-1]`` and T for every DRAIN job of the test cases
where they hold, and the testbench compares them with the port exactly in the runs
that keep both streams at full rate (``+test=widths``, ``+test=drain``,
``+test=saturation`` and ``+test=workload``). The ``cycles`` case of ``+test=widths``
holds the stall examples of section 4.3 at w = 1 and 2 and at C = 1, 2, 3 and 4, and
jobs whose K-blocks mix stretched and full ones. All 36 counts of these runs match.

4.3 Examples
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

4.4 Throughput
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

The throughput goal is a ``plane_rate`` of at least 0.95 on the testbench's workload
run, with ``plane_rate`` as defined in Monteria-MXU Interface, section 3.4. The
workload has at least 32 pixel sets at 8 K-blocks and 4 channel groups, widths drawn
from 2 to 8, both streams at full rate and ``res_ready`` held at 1.

The workload run (``+test=workload``, on RTL) has 32 pixel sets whose groups add up to
144 planes a set. It reports ``ideal_cycles`` 4,608 and ``cycles`` 4,769, a
``plane_rate`` of 0.966. Each of the 31 intervals between sets is exactly 144 cycles,
so the 161 cycles lost are fixed costs: about 78 at the start, mostly the first set's
64 activation beats, and about 83 at the end, for the last set's slots and port reads.

5 Floorplan
===========

The tile's values come from its synthesis and from its layout in run 3, which runs 8 and 20
signed off unchanged. The engine's come from the engine signed off in run 21 and from the
floorplan check of ``make checks`` on it. The basis column of each table names the run,
and fixed marks a value set by the floorplan scripts.

5.1 Tile
--------

Synthesis gives the tile 13,583 cells of 2,216.7 um2 and 3,713 flops: 788
in the chains, 512 in the activation buffers, 2,048 in the accumulators and result
store, 352 in the column pipelines and 13 for flags and reset. The plan's estimate was
about 3,800 flops and 3,250 um2 after the clock tree and repair. In run 3, placement
adds 1,201 taps and endcaps and 1,595 port buffers (17,302 cells), and the clock tree,
hold repair and routing bring the tile to 20,294 cells and 2,930 um2 (2,895 um2 without
the taps). Of its cells 41% are LVT, 59% RVT and none SLVT. The
tile's sizes are listed below.

======================= ==================================================== ============
Item                    Value                                                Basis
======================= ==================================================== ============
Core                    39.31 um by 129.60 um (728 sites by 480 rows)        run 3
Die                     41.47 um by 131.76 um, about 3.2 times taller than   run 3
                        wide
Utilization             2,930 / 5,095 um2 = 57.5%                            run 3
Column bands            Eight bands of 60 rows (16.2 um), column 0 at the    run 3
                        north
Chain registers         Near the west edge                                   fixed
Activation buffers      Middle of the height, driving every band             fixed
Chain pins              788 on each of the west and east edges, M4 and M6    fixed
                        alternating within each band
Sideband pins           ``plane_ctl`` at the south end of band 3,            fixed
                        ``act_ctl`` and ``res_ctl`` at the north end of
                        band 4
North pins              M5, ``clk`` at the centre, ``scan_in`` near the      fixed
                        west end, ``scan_out`` near the east end
Routing layers          M1 to M6                                             fixed
Orientation             R0 for all eight instances                           fixed
======================= ==================================================== ============

Bit ``32*c + i`` of each chain lies in the band of column c, and each east pin sits on
the same track as its west counterpart, so neighbors connect straight across the
channel. A band has 337 M4 tracks and 253 M6 tracks. Its 96 chain data bits on each
edge alternate between the two layers, and the sideband bits are added in the two
middle bands, so the chain pins take 14% to 21% of a band's tracks on each layer. That
leaves the columns well over half of each.

5.2 Engine
----------

The engine's own area is the ten SRAMs (16.72 um by 84.0 um, 1,404.5 um2 each, 14,045
um2 in all) and its standard cells, 3,156.1 um2 after routing (run 21). The floorplan
sizes the west and east regions to hold the engine at the specification's 52%, counting
twice the synthesized cell area for scan flops, repair, taps, the clock tree and hold
buffers. The outline of the engine signed off in run 21, the same as that of run 9, is
listed below.

======================= ==================================================== ============
Item                    Value                                                Basis
======================= ==================================================== ============
West region             204.6 um: loader strip of 24.0 um at the west edge,  run 9
                        four SRAM pairs, launch strip against tile 0
Tile row                8 tiles of 41.47 um at a pitch of 49.49 um, with 7   run 9
                        channels of 8.016 um, 387.9 um
East region             55.5 um: result capture strip, output SRAM pair,     run 9
                        port strip with the skid buffer
Core                    648.05 um by 132.03 um (489 rows)                    run 9
North margin            5.13 um between core and die, routing only           run 9
Die                     648.05 um by 137.7 um (89,237 um2)                   run 9
Utilization             51.2% over the west and east regions                 floorplan
                                                                             check
SRAM pin channels       8 um, one for each face-to-face pair                 fixed
Routing layers          M1 to M7, power on M8 and M9                         fixed
======================= ==================================================== ============

The engine of runs 5 to 7 was 648.8 um wide, with a west region of 205.3 um. After run
7's fixes the engine synthesized to less cell area, and the floorplan sizes the loader
strip from that area, so the west region of the signed-off engine is 0.7 um narrower.
The run 6 figures of section 6.2 belong to that earlier outline.

Engine utilization is taken over the west and east regions, because the tile row,
channels included, is set by the tiles and the channel rule. Over the core less the
tiles, which adds the channels, the same engine is at 42.2%. The plan's outline showed
the same difference, 52.8% over 240 um of regions against 16,445 / (296 x 129.87) =
42.8% over the core less the tiles. Reaching 52% on that definition would leave 188 um
for both regions, less than the 207 um that the SRAMs (167 um side by side) and five
pin channels take.

The SRAMs stand at mid-height in face-to-face pairs, so each bank's two SRAMs share one
pin channel and each pair's read data reaches the north and south halves of tile 0
alike. The pairs are placed back to back, activation banks 0 and 1 and then weight
banks 0 and 1 going east, so the weight pairs are nearest tile 0, because the 256-bit
plane read feeds the launch registers. In each pair the ``_lo`` memory is mirrored (MY)
so that the pair faces its pin channel, and every tile is R0. Each SRAM is 84 um tall,
which leaves about 24 um of rows above and below the SRAMs across both regions for the
engine's logic. The SRAMs block M1 to M4 only, so M5 to M7 pass over them.

Each channel is 8.016 um, 8 um snapped to the 0.048 um track grid, against the
specification's limit of 10 um. It holds the clock tree's buffers (section 6.2) and the
repeaters and registers of the signals in section 5.4. The north margin exists because
the tiles fill the core height and the engine has no horizontal layer above them (M7 is
vertical, M8 and M9 carry power). Its 5.13 um give about 106 M4 and 80 M6 tracks,
several times the signals that run there.

5.3 Pins
--------

The engine's pins are placed by edge as listed below. Pins on the north edge are on M5,
except ``clk`` on M7, and pins on the west and east edges alternate between M4 and M6.

======= ==========================================================================
Edge    Pins
======= ==========================================================================
West    Weight stream on the north third, with ``wt_ready``, ``act_ready`` and
        ``wt_valid`` at the north end. Activation stream on the south two
        thirds, with ``act_valid`` at its north end.
East    Result stream along the whole edge, with ``res_valid``, ``res_last`` and
        ``res_ready`` at the north end
North   AXI4-Lite, ``irq``, ``aclk``, ``aresetn``, ``scan_in[8]`` and both
        ends of scan chain 9 over the west region. ``scan_in[0]`` to
        ``scan_in[7]`` above the west end of tile 0. ``rst_n`` above the
        channel between tiles 2 and 3. ``clk`` above the channel between tiles
        3 and 4, with ``scan_en`` and ``test_mode`` beside it. ``scan_out[0]``
        to ``scan_out[8]`` above the east end of tile 7.
======= ==========================================================================

The ``clk`` reset synchronizer gates the ready and valid outputs of both stream
edges, which must reach their pins within the port budgets of the constraints (550 ps
for ``wt_ready`` and ``act_ready`` and 500 ps for ``res_valid`` at 1.0 GHz, 459 ps and
409 ps in the grade). Those outputs therefore come first at the north end of each edge,
the synchronizer's two flops are fenced into the top of the channel between tiles 2 and
3, next to the middle of the die, and ``rst_n`` enters above them. The west edge
holds 388 pins, the east edge 259 and the north edge 131, and the floorplan check finds
none off its side.

5.4 Signals across the tile row
-------------------------------

Apart from the chains, few signals cross the roughly 390 um tile row. They run in the
north margin with their cells in the channel rows, as listed below.

=========================== ============= ============================================= ===========
Signal                      Direction     Carried by                                    Latency
=========================== ============= ============================================= ===========
``region_freed``            East to west  ``mxu_row_pipe`` registers fenced into the    4 cycles
                                          top 20 um of the channels after tiles 6, 4,
                                          2 and 0
``set_written``             East to west  The same four stages                          4 cycles
Synchronized ``rst_n``      To each tile  Repeaters, then the tile's own reset          1 cycle
                                          register
Synchronized ``rst_n``      To the east   Repeaters to the result port's gate           Port budget
``scan_en``, ``test_mode``  To each tile  Buffer tree in the channels                   Set by mode
Scan chains 0 to 7          West to east  Wires from each tile's lock-up latch to the   Shift only
                                          next tile
Scan chain 8                West to east  The row pipeline's registers in the channels, Shift only
                                          then the port above the east end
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
In run 3 the tree has 143 LVT buffers, an insertion delay of 183 ps at SS (110 ps at FF)
and 17.3 ps of skew at SS (16.8 ps at FF), against the tile's 45 ps share.

The engine's clock is built in two parts. The tree builder first clocks the engine's own
registers, its 23 clock gates (balanced) and ``aclk``, with the tiles' and the SRAMs'
clock pins taken off. An H-tree then drives the eight tile pins from the root buffer
under the ``clk`` pin. Its wires run in the north margin on a rule of double width and
spacing, and its buffers stand in the channels, where channel c lies between tiles c and
c+1. The levels are listed below.

============ ============================================ ==============================
Level        Buffer place                                 Drives
============ ============================================ ==============================
Root         Channel 3, under the ``clk`` pin             The engine's tree and the trunk
Trunk        Channel 3                                    Two mid buffers, 99 um each way
Mid          Channels 1 and 5                             Two leaf buffers each, 49.5 um
Leaf         Channels 0, 2, 4 and 6                       Two tile pins each, 24.7 um
============ ============================================ ==============================

The spurs are equal because the tiles repeat at a 49.5 um pitch (a 41.47 um tile and an
8.016 um channel) and each tile's pin is at the middle of its north edge.

Each SRAM pair has a buffer of its own in its pin channel. It hangs from the branch of
the engine's free-running tree that brings the pair's clock pins 40 ps ahead of the
engine registers' mean at SS (section 6.3). The advance is set at SS only, and the same
tree gives less at FF. Joining the tree at a branch keeps the common path long, so that
little of the advance is lost to derates.

Delay cells then match the engine's registers to the tiles' registers, whose arrival is
the tile pin's plus the tile's own insertion delay. The engine's tree has more wire than
the tiles' path and gains less at FF, so one corner cannot be matched alone. The match
adds delay cells ahead of the trunk where the engine is late, or ahead of the engine's
tree where it is early, while the worse of the two corners' differences falls, and stops
once that difference is within 5 ps or no longer falls. Global routing evens out the
engine's tree again with the tiles and SRAMs taken off, and then taps and matches them
anew.

The clock figures are listed below in ps, after routing and extraction. The run 6
columns are those of its record, and the flat columns those of the flat clock-skew
check of ``make checks`` on the engine signed off in run 21, with every tile in place.

=================================== ========= ========= =============== ===============
Figure                              Run 6 SS  Run 6 FF  Flat SS         Flat FF
=================================== ========= ========= =============== ===============
Engine register latency             368.6     229.1     337.9           210.7
Skew over the engine's registers    13.6      18.3      n/a             n/a
Skew inside each tile               n/a       n/a       17.3            16.8
Spread of the tile ``clk`` pins     2.8       1.7       1.4             0.7
Engine mean less the tiles' mean    -8.5      +4.9      -7.1            +3.2
SRAM clock advance                  40.9      32.6      36.4 to 48.3    28.2 to 40.6
Skew over every register, flat      n/a       n/a       22.6            28.7
=================================== ========= ========= =============== ===============

The engine's insertion delay of 335 to 370 ps at SS is the tile pins' arrival through
the H-tree (about 171 ps in the flat check of run 21) plus the tile's own insertion
delay, to which the engine's registers are matched. The port budgets count from the mean arrival at the
registers, so the delay takes nothing from them, and the chip's timing reads it from the
Liberty model.

6.3 Skew
--------

The specification's 100 ps of skew is measured flat over every register clock pin of
the tiles and the engine. It is shared as listed below, with the figures of the flat
clock-skew check on the engine signed off in run 21.

=============================================== ========= ============ ============
Part                                            Budget    SS           FF
=============================================== ========= ============ ============
Inside a tile                                   45 ps     17.3 ps      16.8 ps
Between tile clock pins                         20 ps     1.4 ps       0.7 ps
Between the engine's registers and the tiles'   35 ps     7.1 ps       3.2 ps
Over every register                             100 ps    22.6 ps      28.7 ps
=============================================== ========= ============ ============

A chain path runs between the same register in neighboring tiles. The tiles are
identical, so the part inside the tile largely cancels on those paths, and their hold
margin is set by the spread between tile pins, the OCV of the two tile trees and the
hold uncertainty. The flat timing check finds every neighbor path with at least
39.9 ps of hold slack at FF and 259.5 ps of setup slack at SS (engine of run 21).

Run 3 repairs hold at FF with a 15 ps margin, which covers the change from estimated
to extracted wires and what flat timing of the engine loses against the tile alone.
The kit's delay cells may be used for hold repair only. The repair adds 2,849 hold
buffers, 172 um2 or 5.87% of the tile's cell area, against the specification's 8%.

The SRAM clock pins are scheduled 40 ps early at SS on purpose and are measured on their
own, outside the 100 ps. ``fakeram_256x128`` requires 50 ps of hold on each of its inputs
(1,380 over the ten SRAMs), which with balanced clocks would leave each about 30 ps short
at FF. The paths into the SRAMs give up 40 ps of setup, which they can spare, and the
read data leaves 40 ps earlier. The flat check measures 36.4 to 48.3 ps of advance at SS
and 28.2 to 40.6 ps at FF over the ten SRAMs, and sign-off of run 21 met hold at FF with
them. The SRAM model has a typical view only, so every figure resting on it, the advance
included, is an estimate.

6.4 Tile port budgets
---------------------

The tile is timed alone against the port budgets below, counted from its mean clock
arrival. T is the clock period of the mode.

=============================== ======== ================ ==========
Ports                           Dir      Max              Min
=============================== ======== ================ ==========
``e_plane*``, ``e_act*``,       out      580 ps           -35 ps
``e_res*``
``w_plane*``, ``w_act*``,       in       450 ps           15 ps
``w_res*``
``rst_n``, ``scan_en``,         in       600 ps           0
``test_mode``
``scan_out``                    out      0.3 T            0
``scan_in``                     in       0.7 T + 30 ps    0
=============================== ======== ================ ==========

A chain hop runs from a register in one tile through its ``e_`` pin and the channel to
the next tile's ``w_`` pin. The output and input budgets of one hop together cover the
period, the 20 ps between tile clock pins and 10 ps of channel wire (580 + 450 = 1,000
+ 20 + 10). The split follows the placed paths, which need about 250 ps from a register
to its ``e_`` pin and about 350 ps from a ``w_`` pin to a register. For hold, the
launching tile holds its ``e_`` pins 35 ps past its clock and the receiving tile takes
its ``w_`` pins from 15 ps, which leaves the 20 ps between clock pins (35 - 15 = 20).

Each of the tile's eight scan chains ends in a lock-up latch (``DLLx1``) beside its
``scan_out`` pin, which opens on the falling edge, so the next tile captures the bit one
edge later. The scan pair again covers the period and 30 ps.

6.5 Clock gating
----------------

Clock gates are ``ICGx*`` cells behind ``mxu_clock_gate``, with the test enable driven
by ``scan_en``. One gate serves a group of many flops. A tile has 13 gates: one for the
256 data bits of each chain register (the plane by its valid, the activation word by a
valid word whose hop is not 0, the result word by a slot), one each for the activation
shadow and active buffers (by load and swap), and eight for the accumulators and the
result store, one for each channel group of each, enabled at group end. Each of these
eight covers all columns, 256 flops. The engine also gates its SRAM-side data
registers. Valid bits, flags, hop counts and every register with a reset value stay
on the free-running clock, so a stale valid can neither repeat nor outlive a reset.

6.6 Clock-domain crossings
--------------------------

Every crossing between ``clk`` and ``aclk`` is listed below. Each synchronizer has two
stages, and every crossing path is bounded to 1.0 ns.

======================== ========== ==========================================================
Signal                   Direction  Scheme
======================== ========== ==========================================================
Job request toggle       aclk to    Toggle through a synchronizer. ``job_start`` is a
                         clk        one-cycle pulse 3 to 4 ``clk`` cycles after the toggle
                                    changes. The job fields are held stable by BUSY and
                                    are sampled without one.
Job done toggle          clk to     Toggle through a synchronizer. BUSY clears when it
                         aclk       arrives.
Load request toggle      aclk to    Toggle through a synchronizer. The bank and group
                         clk        count are held stable by LOADING, and copied at the
                                    edge where ``load_start`` rises.
Load done toggle         clk to     Toggle through a synchronizer
                         aclk
``clk`` domain reset     clk to     The synchronized ``rst_n`` through a synchronizer. It
                         aclk       sets ENGINE_RESET and holds the aclk-side request
                                    toggles at 0.
``aresetn``              aclk to    The raw pin through a synchronizer, so ``abort`` rises
                         clk        at most 2 ``clk`` cycles after the pin falls and falls
                                    2 to 3 cycles after it rises. It aborts the running
                                    job and load and holds the clk-side done toggles at 0.
Engine idle              clk to     Level through a synchronizer. After an ``aclk`` reset,
                         aclk       ENGINE_RESET stays 1 until it is seen.
======================== ========== ==========================================================

All four toggles reset to 0. The aclk side holds its request toggles at 0 while it sees
the ``clk`` reset, and the clk side holds its done toggles at 0 while ``abort`` is high,
so a reset of either domain alone leaves all four at 0 with no request pending. This
replaces the plan's rule, under which each side loaded its toggle from its copy of the
other's during its own reset. With both domains in reset, that rule left the two toggles
copying each other with no known value (Monteria-MXU Design Review, finding S1). A
``job_done`` or ``load_done`` pulse that arrives after an abort is dropped. START is
refused until both sides are clear, so no reset of one domain alone starts, repeats or
completes a job.

``engine_idle`` is 1 except from the abort of a running job until the job's tail has
drained. The longest drain measured in RTL simulation ends 57 ``clk`` cycles after
``aresetn`` falls, within the 64 ``clk`` cycles of the shortest ``aresetn``, so the
``clk`` side is idle by the time the register file leaves reset.

7 Resets
========

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. No ASAP7 scan
flop has an asynchronous reset, so every register with a reset value has a synchronous
one, and each reset input passes ``mxu_reset_sync`` on assertion and on release. The
synchronizer has no test bypass, because a multiplexer from the raw pin left a path into
every register of the domain that case analysis could not cut (engine sign-off run 7);
in test mode scan loads its flops like any other. The tile takes the synchronized ``rst_n`` and
registers it once at its north edge, so it discards its chain inputs in the first cycle
after its ``rst_n`` rises. The AXI4-Lite valid and ready outputs are also gated by the
raw ``aresetn``, so that port accepts and offers no transfer from the cycle that
``aresetn`` is asserted, which AXI allows because ``aresetn`` resets both sides of the
port. The stream outputs are gated by the synchronized ``rst_n`` alone, so they change
only after ``clk`` edges. They close after the second ``clk`` edge that samples
``rst_n`` low, before the edge at which the logic behind them enters reset. The
minimum lengths and the effect of each domain's reset alone are given in Monteria-MXU
Interface, section 5.

With ``test_mode`` at 1 the tile bypasses its reset register and takes its ``rst_n`` pin
directly, so every tile is in reset exactly while the synchronizer's output is 0, and the
synchronizer's scan flops set the tiles' reset in capture. At the release the launch
registers hold the chains empty in the cycle that the register adds in ``func``, and at
the assertion the job that the register's cycle would carry on is cut off in either mode.
With ``scan_en`` at 0 the engine therefore behaves at its ports as in ``func``, and jobs,
loads, results and both resets follow Monteria-MXU Interface, sections 3 to 5. The
accumulators are undefined after an ``rst_n`` reset in both modes.

8 Power grid
============

The grid at each level is listed below. The specification's 3% of static IR drop on each
rail is shared out between the levels, because their drops add.

======== ================================================= ============ ======== ===========
Level    Grid                                              Supply pins  Budget   Measured
======== ================================================= ============ ======== ===========
Tile     Rails on M1 and M2, straps on M5 and M6 every     M6           1%       0.19%
         5.4 um                                                                  (run 20)
Engine   Rails on M1 and M2 and straps on M5 and M6 every  M9           2%       1.34%
         5.4 um in its own rows, straps on M7 0.544 um                           (run 21)
         wide every 9.90 um over the whole core, mesh on
         M8 and M9 1.6 um wide every 5.4 um
======== ================================================= ============ ======== ===========

The tile's drop is measured from its M6 pins to its cells, and the engine's from its M9
pins to every cell, SRAM pin and tile pin. The engine's supply pins are its M9 straps,
where the chip's grid connects.

The M7 straps cross the tiles' M6 straps and feed them. They repeat with the tile pitch,
five VDD and VSS pairs to each 49.49 um, and stand 1.26 um clear of every tile edge.
In run 6 two M7 VSS straps lay on tile edges. Their vias down to the channel's M6 straps
stood beside the tiles' chain pins and left 75 router markers, which fitting the strap
pitch to the tile pitch removed.

The analysis feeds the engine from 16 um bumps in two rows, at a quarter and three
quarters of the core height, 32.4 um apart along each row, with VDD and VSS alternating,
and each rail is fed at its bumps. It takes 5 mW for each SRAM and each tile's current
from its own workload run.

9 Scan
======

Every register is a scan flop, and the engine has ten chains, listed below with their
lengths in the engine signed off in run 21 and, for chain 9, after the ``irq`` ECO of
section 11 (run 26). In ``shift`` both clocks run at 100 MHz.

====== ======= ============================================= ============================
Chain  Clock   Path                                          Flops
====== ======= ============================================= ============================
0 to 7 clk     Band c of tiles 0 to 7 in order, then output  3,815: 3,712 in the tiles
               stage registers in the east region after      (chain 7: 3,720) and 103 in
               tile 7                                        the output stage (chain 7: 95)
8      clk     The engine's remaining ``clk`` registers, by  3,637, with 50 lock-up
               placement, then the row pipeline              latches
9      aclk    The ``aclk`` registers                        146 (145 in release 1.0)
====== ======= ============================================= ============================

The tile has eight chains, one for each band, with its scan ports on the north edge. In
run 3 chains 0 to 6 hold 464 flops and chain 7 holds 465, and each ends in the lock-up
latch of section 6.4. Chain c runs through tiles 0 to 7 across the north margin, then
takes a share of the east region's ``clk`` registers, so that it ends beside its port
above the east end of tile 7. The shares are dealt out so that the eight chains end as
nearly equal as they can. Chain 8 takes the west region's registers by placement from
its port. Each step goes to the nearest register left, where a register behind another
clock gate counts 30 um further away, so the chain stays on one branch of the clock tree
while that branch has a register nearby. It then takes the row pipeline's registers in
the channels from west to east and ends at its port above the east end of tile 7. Chain
9 runs south from its port and back north. The ``irq`` ECO put its new register into
chain 9 ahead of ``irq_status[0]``, at the hop where it added the least wire.

Wherever chain 8 passes from one clock branch to another (a clock gate's branch, or the
free-running clock), its bit passes a lock-up latch (``DLLx1``) on the launching
register's clock. The latch opens in the low phase and holds the bit through the high
phase, so the next register may be clocked up to half a period early or late. Each
tile's scan outputs leave through its own latch, so the next tile and the output stage's
registers need none, and no chain crosses between the two clocks. The ``clk`` chains 0
to 8 lie within 4.7% of the longest, against the specification's 10%.
Chain 9 is exempt from that rule and its length is stated instead. A load of the longest
chain (3,815 flops) takes 38.2 us. The scan shift check of ``make checks`` shifts a
pattern through every chain of the routed tile and engine netlists, and each chain's
length equals its stitched length.

10 Targets
==========

The targets of the engine, their limits and the place where each is measured are listed
below.

=============================== =========================================== ================================
Target                          Limit                                       Measured by
=============================== =========================================== ================================
``clk`` frequency               1.0 GHz at SS, 0.63 V, 100 C, 5% OCV        Sign-off timing at each level
                                (1.1 GHz for the grade of section 12)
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

11 Release 1.1 change
=====================

11.1 Registered ``irq``
-----------------------

Release 1.1 drives ``irq`` from a flip-flop on ``aclk``, because the chip's interrupt
controller samples it through a synchronizer on its own clock, and the OR of changing
terms could glitch where a hardware set and a clearing write meet at one edge. The
register ``irq_register`` in ``mxu_control`` takes ``irq_pending``, the OR of
``IRQ_STATUS & IRQ_ENABLE``, and is reset by the synchronized ``aresetn``. ``irq`` so
follows the registers one ``aclk`` cycle later, and is 0 from the same edge as the
registers in reset (Monteria-MXU Interface, sections 4.1 and 5.2). Nothing else changes
at the ports or registers.

11.2 Change by ECO
------------------

The change is made on release 1.0's routed engine, not by a new build. Release 1.0's
RTL, testbenches, constraints and flow stay as they are, and make still rebuilds its
routed engine, which is the start of the ECO. The RTL change and the testbench change
are patches in ``eco/``, which make applies to a copy of ``rtl/`` and ``tb/``. The
patched RTL marks ``irq_pending`` with the ``keep`` attribute, so that synthesis leaves
it as a net and the register's logic meets release 1.0's logic there.

``eco/irq_register.tcl`` works on the engine's database after the timing ECO stage:

1. It synthesizes nothing itself, but reads the netlist of the patched RTL, synthesized
   as the engine is, and takes the cones of the new register and of the ``irq`` port
   from it. A net of those cones is taken from the start database where it is
   ``irq_pending`` (the net that fed the ``irq`` port buffer in release 1.0), the
   output of a register of the same name, or the output of an inverter or buffer that
   the start database has on the same net. Every other cell is new.
2. The new register becomes the scan flop ``SDFHx1``, as every register of the flow.
   The new cells are placed at the register file under the ``irq`` pin, with every
   start cell locked, and only fill cells near them give way.
3. The register's clock comes from the nearest leaf buffer of the existing ``aclk``
   tree. It joins scan chain 9 at the hop where it adds the least wire, so chain 9
   grows by one flop.
4. Only the nets that gained or lost a pin are routed again, incrementally. The
   database is extracted and timed in both modes at SS and FF. Whatever fails that
   passed at the start is repaired by sizing and buffering, with start cells in place.
5. Fill cells close the gaps, and make writes the final database, GDS and views.

The change needs three cells: the scan flop, the AND of ``irq_pending`` with the
synchronized ``aresetn`` ahead of it, and the inverter from its ``QN`` to the port
buffer. The synchronized reset's inverter and the OR of release 1.0 are taken over.
The ECO's own sign-off configuration includes the engine's limits, compares the layout
with release 1.0's (no start cell moved or removed, pins, pin order, outline and clock
tree unchanged but for the new sink) and proves it equal to the patched netlist.

12 The 1.1 GHz grade
====================

The engine is also built as a speed grade at 1.1 GHz, a drop-in for release 1.1. Its
function is release 1.1's, built from the same sources (``rtl/`` with the ``irq``
patch), and both levels keep release 1.1's outline, pins and pin order, and the
engine its supply feed points, so that the chip can take either grade in the same
place. Every target of section 10 holds as at 1.0 GHz but the ``clk`` period, which
is 909 ps in func mode at SS, 0.63 V and 100 C with 5% OCV. The grade is built by
``make GRADE=1100`` (or a target with the prefix ``grade-``) in folders of its own,
with the settings of ``flow/grade_1100/``, and is signed off as ``mxu_tile_1100`` and
``mxu_top_1100``.

12.1 What the period changes
----------------------------

The budgets that follow from the period are listed below. The engine's port budgets
are fixed in ps by section 10, so a ``clk`` port path keeps 91 ps less inside the
engine. ``aclk``, shift mode and the 1.0 ns bound on the crossings and the reset
inputs do not change, because the handshakes settle over two destination cycles.

=========================================== ============ ============ ==============================
Item                                        1.0 GHz      1.1 GHz      Rule
=========================================== ============ ============ ==============================
``clk`` period in func mode                 1,000 ps     909 ps       section 10
Tile ``e_`` output budget                   580 ps       489 ps       T + 30 ps - 450 ps
Tile ``w_`` input budget                    450 ps       450 ps       placed path from the pin
Tile ``rst_n``, ``scan_en``, ``test_mode``  600 ps       600 ps       across the north margin
Tile ``scan_out`` / ``scan_in`` in func     300 / 730 ps 273 / 666 ps 0.3 T and 0.7 T + 30 ps
Engine scan ports of chains 0 to 8, func    300 ps       273 ps       0.3 T
Engine stream, result and AXI budgets       450, 500,    unchanged    section 10
                                            900 ps
Crossings and reset inputs                  1.0 ns       1.0 ns       section 6.6
=========================================== ============ ============ ==============================

A budget is the time that a path spends outside the level, so the level keeps the
period less the budget. Cutting the ``e_`` budget to 489 ps (489 + 450 = 909 + 20 + 10)
keeps the 420 ps that a register has to reach its ``e_`` pin, and the ``w_`` side gives
up the 91 ps, from 550 to 459 ps. At 1.0 GHz the ``w_`` paths kept 58.3 ps and the
``e_`` paths 125.9 ps, so this split leaves the ``w_`` ends to layout repair, which
closes them (section 12.7). A balanced split of 568 and 371 ps would leave both sides
about 46 ps, and is the alternative if a layout cannot close the ``w_`` side.

The longest path between ``clk`` and ``aclk`` takes 341.5 ps at SS in the 1.0 GHz
engine and 295.9 ps in the grade's, inside half a ``clk`` period, so the cycle counts of
section 6.6 hold at the registers (``make checks``, run 97). Counted from the clock
ports, a crossing also moves by the difference of the two clocks' insertion delays. The
offset, the data's arrival less the capturing register's clock arrival, is listed below.

=========================== ======================== ========================
Direction                   1.0 GHz engine           1.1 GHz engine
=========================== ======================== ========================
``aclk`` to ``clk``         -185.5 to +31.2 ps       -158.2 to +4.7 ps
``clk`` to ``aclk``         +437.6 to +523.4 ps      +396.3 to +560.1 ps
=========================== ======================== ========================

The request toggles' synchronizers have the lowest offsets, so at the ports a ``clk``
edge less than 185.5 ps before the ``aclk`` edge of a request can take it. The done
toggles arrive 416 to 446 ps after their ``clk`` edge, so an ``aclk`` edge in between
misses them. Monteria-MXU Interface, section 3.4, states what this does to its latency
table.

12.2 Path classes
-----------------

The worst setup slack of each path class at 1.0 GHz, read from release 1.1's signed-off
databases at SS with the sign-off command's parasitics, is listed below with what it
keeps at 909 ps if nothing else changes. A register path within ``clk`` loses 91 ps, and
so does the inner share of a ``clk`` port path. Hold slack does not depend on the period.
Tile figures are of the tile alone. At 1.0 GHz the tile's classes read 6 to 9 ps worse
in flat timing than alone, so the grade is timed flat on every path, not only at the
hops.

=================================================== =========== =========== ================
Class                                               1.0 GHz     909 ps      Ends below 91 ps
=================================================== =========== =========== ================
Tile, stage 1: carry-save tree into the row         +46.8 ps    -44.2 ps    115 of 184
registers (``active`` to ``row_unsigned_q``)
Tile, stage 2: shift-accumulator loop               +55.0 ps    -36.0 ps    23
Tile, stage 3: saturating add into the              +67.2 ps    -23.8 ps    38 of 2,056
accumulators and the result store
Tile, ``w_`` pins to registers (450 ps)             +58.3 ps    -32.7 ps    43
Tile, registers to ``e_`` pins (580, then 489 ps)   +125.9 ps   +125.9 ps   0
Tile, ``scan_en`` to the scan enables (600 ps)      +44.8 ps    -46.2 ps    1,959
Tile, ``rst_n`` and ``test_mode`` (600 ps)          +77.3 ps    -13.7 ps    2
Tile, ``scan_in`` (0.7 T + 30 ps)                   +34.1 ps    +6.8 ps     0
Tile, ``scan_out`` (0.3 T)                          +72.9 ps    +9.2 ps     0
Engine, SRAM reads into the launch registers        +357.6 ps   +266.6 ps   0
(estimate)
Engine, loader and activation writer                +134.4 ps   +43.4 ps    0
Engine, sequencer                                   +129.1 ps   +38.1 ps    0
Engine, output stage                                +177.9 ps   +86.9 ps    0
Flat, chain hops between tiles (worst, result)      +259.5 ps   +168.5 ps   0
Flat, launch registers into tile 0 (activation)     +268.3 ps   +177.3 ps   0
Engine, ``wt_`` inputs (450 ps)                     +106.1 ps   +15.1 ps    0
Engine, ``act_valid`` to the writer's clock-gate    +26.8 ps    -64.2 ps    2
enable (450 ps)
Engine, ``res_ready`` to the output stage's         +85.5 ps    -5.5 ps     2
clock-gate enables (500 ps)
Engine, ``res_ready`` to the output SRAMs' enable   +116.3 ps   +25.3 ps    0
(estimate)
Engine, scan ports of chains 0 to 8 (0.3 T)         +283.7 ps   +219.7 ps   0
Engine, ``wt_ready``, ``act_ready``, ``res_*``      +136.1 ps   +45.1 ps    0
outputs (450 and 500 ps)
Engine, AXI4-Lite and ``irq`` on ``aclk``           +756.5 ps   unchanged   0
Engine, ``aresetn`` to the AXI ready outputs        +20.3 ps    unchanged   5, but bound
(1.0 ns bound)                                                              by 1.0 ns
=================================================== =========== =========== ================

The tile is the grade's main work: about 2,200 of its ends would fail as the layout
stands, 1,959 of them the scan enables that ``scan_en`` reaches, which the tile's own
constraints leave free in func mode, 176 in the column's three stages, whose logic is
about 770 ps of full adders (``FAx1``) and their inverters in 19 to 23 levels, and 43
on the ``w_`` side. The engine has four failing ends, all on input ports into
clock-gate enables. The SRAM's view gives no cycle time, so its reads and writes are
timed only through its pin arcs, and every figure through it is an estimate.

12.3 Threshold-voltage plan
---------------------------

SLVT joins LVT and RVT in the libraries of synthesis and layout. Synthesis takes an
SLVT cell only where its leakage price pays for the time it gains, which gave 861
SLVT cells in the tile's trial synthesis at 909 ps. Layout repair then changes cells
to SLVT on the failing paths as one of its sizing moves, flops included, since a
faster clock-to-output helps the path as much as faster logic. Clock-tree buffers
stay LVT by name, and hold repair uses the
LVT and RVT delay cells only, since an SLVT delay cell gives less delay for more
leakage. Fillers come in all three flavours, because the filler placer needs a filler
of each cell's implant.

The specification allows SLVT on at most 25% of the cells at each level. The own
Vt-mix check counts logic cells only, as before, on the routed DEF of each level and
flat, where a logic cell is every cell but taps, fillers and decaps (clock and hold
buffers count). SLVT has three costs:

* Speed and FF hold. In the kit's tables an SLVT cell is 16 to 18% faster than its
  LVT twin at SS and 11 to 13% faster at FF (``FAx1`` at a mid-table point: 36.9, 45.2
  and 58.5 ps at SS for SLVT, LVT and RVT), so short paths through SLVT cells need
  more hold buffers. Hold buffers must stay under 8%
  of the tile's cell area (5.87% at 1.0 GHz). Hold is repaired at FF with the same
  15 ps margin as at 1.0 GHz, which covers the 4 to 6 ps that flat timing loses.
* Leakage. At TT an SLVT cell leaks about 10 times as much as its LVT twin and 100
  times as much as its RVT twin (``INVx1``: 5.10 nW, 0.50 nW and 0.051 nW). The tile's
  cells leaked 10.4 uW at 1.0 GHz, 87% of it in LVT, against 5.32 mW of power on the
  workload, so a few thousand SLVT cells add tens of uW, under 1% of the tile's power.
* Share. The place stage's repair may swap more cells than the final layout keeps,
  because later repairs on better estimates give time back (section 12.7). The own
  check reads the share on the routed DEFs, and the run record gives it at
  placement too.

12.4 Sizing, placement and constraints
--------------------------------------

The floorplans, densities, keep-outs, routing adjustments and repair margins are
those of 1.0 GHz. Synthesis aims 10% beyond the late corner at both levels, as
before. The tile's column logic is closed by sizing and SLVT in repair, not by a
shallower tree, because the trial synthesis at 909 ps missed by only 62 ps on its
derated estimate (section 12.7) and the RTL stays release 1.1's. A change of the
RTL needs a path that layout was shown unable to close, a row in the review table
and the locked testbench passing. The ``scan_en`` enables of the tile's clock gates
keep their 600 ps budget and are repaired like any other path, because the engine
holds ``scan_en`` at 0 in func mode and the tile alone must still meet it. The
engine's four failing input paths into clock-gate enables are left to the same
repair.

12.5 Clock trees
----------------

The trees are built as at 1.0 GHz. The tile's tree has a mean insertion of 181 ps at
SS and 110 ps at FF when the tile is timed alone, and about 174 ps at SS in flat
timing. The engine's H-tree reaches the eight tile pins 170 to 172 ps from
the root at SS, the tile registers at a mean of 345 ps, the engine's registers at 332 to
355 ps and the SRAM clock pins 36 to 48 ps before the engine's registers.

The insertion costs no port budget, because every port budget counts from the mean
clock arrival at the registers. It costs OCV on the part of each path's clock that
launch and capture do not share. Timed with and without the 5% clock derate at SS,
that part cost 12.3 ps inside one tile, 24.2 ps on a hop between two tiles on one leaf
buffer (the clocks split about 102 ps below the root), up to about 31 ps between tiles
3 and 4, whose clocks split at the trunk, and 30.9 ps from an engine register into a
tile (split after about 34 ps). The same costs hold at 909 ps, and the flat check
times every hop with them. A shorter engine tree would give back only the OCV of the
part below the split, so the tree is not rebuilt for the grade.

12.6 Drop-in
------------

The tile's outline, rows and pins are set by the flow's settings, which the grade
keeps. The engine's floorplan script sizes the west loader strip from the synthesized
cell area, so the grade fixes the strip at release 1.1's 24.048 um, which keeps the
outline at 648.054 um by 137.7 um, the tiles and SRAMs at their places, and the M9
feed points under the same bumps. The own drop-in check compares each level's LEF
abstract with release 1.1's (outline, pin names, layers, shapes, directions and
uses) and the engine's feed points with release 1.1's, and fails on any difference.

12.7 Trial runs
---------------

The tile was synthesized at 909 ps with LVT and RVT only and with SLVT added, and
both levels were then placed with SLVT, before the closure plan above was written.
The figures are listed below. Synthesis timed with ideal clocks and its 10% late
derate, and placement with ideal clocks.

=================================== ============ ============ ============ ============
Run                                 Cells        SLVT         Worst slack  Failing ends
=================================== ============ ============ ============ ============
Tile synthesis at 1,000 ps, L R     13,583       0            -59.0 ps     many
Tile synthesis at 909 ps, L R       13,809       0            -73.3 ps     many
Tile synthesis at 909 ps, L R SL    13,522       861          -61.8 ps     many
Tile placement at 909 ps            18,094       4,005        -6.3 ps      1
Engine synthesis at 909 ps          10,851       n/r          -18.1 ps     1
Engine placement at 909 ps          32,684       n/r          +21.3 ps     0
=================================== ============ ============ ============ ============

At 1.0 GHz the tile's synthesis estimate of -59.0 ps became +34.4 ps after placement,
so the estimate of -61.8 ps at 909 ps already pointed at closure by layout. The
tile's placement reached 23.7% SLVT of its logic cells, near the 25% limit, which
section 12.3 watches.

12.8 Closure
------------

The grade closed with the RTL and the floorplans of release 1.1 and the settings of
``flow/grade_1100/``. The routed figures are listed below, with the runs of
Monteria-MXU Runs that measured them.

=========================================== ===================== =====================
Figure                                      Tile                  Engine
=========================================== ===================== =====================
Setup at SS, sign-off                       +6.8 ps (run 35)      +23.3 ps (run 43)
Hold at FF, sign-off                        +11.2 ps (run 35)     +9.2 ps (run 43)
Worst flat register path, SS setup, FF hold in flat timing        +8.7 ps, +12.7 ps (run 39)
Neighbor paths, SS setup, FF hold           in flat timing        251.2 ps, 35.0 ps (run 39)
SLVT share of logic cells                   11.7% (run 39)        1.7% (run 39)
Hold buffers, share of cell area            6.00% (run 39)
Utilization                                 58.1% (run 35)        51.3% (run 39)
=========================================== ===================== =====================

The tile's classes closed by SLVT cells on their paths, not by fewer levels. Its
carry-save tree keeps +22.0 ps, its accumulator loop +13.5 ps and its saturating add
+40.8 ps, and the ``w_`` side +31.1 ps at SS (run 35). The routed tile holds 11.7% SLVT
against 23.7% after placement, because later repairs on better estimates gave time
back. The tile's utilization is 0.1 point over the plan's 58%, inside the floorplan
check's 60% bar, because the outline may not grow.

13 Spare cells
==============

Release 1.2 is release 1.1's function at 1.0 GHz, built with spare cells in the tile
and in the engine, so that a functional fix after tape-out can be made in the metal
layers alone. Both levels keep release 1.1's outline, pins, pin order and supply feed
points, and every target of section 10 holds. The levels are ``mxu_tile_spare`` and
``mxu_top_spare``, built from release 1.1's sources (``rtl/`` with the ``irq`` patch)
by ``make GRADE=spare`` (or a target with the prefix ``spare-``) in folders of their
own, with the settings of ``flow/grade_spare/``. The threshold-voltage plan is release
1.1's, LVT and RVT with no SLVT.

13.1 Mix and count
------------------

The mix follows the cells that a small fix of this design's control logic is built
from, weighted by release 1.1's routed netlists (the tile of run 20 and the engine of
run 26). The counts below are of logic cells, without fillers, taps, clock buffers and
hold buffers.

=========== =============================== =============================================
Level       Most used cells                 What a fix there usually changes
=========== =============================== =============================================
Tile        SDFH 3,713, INV 2,888,          A sideband flag, a hop count or a gate
            FA 2,246, NOR2 1,525,           enable of the column pipeline
            BUF 1,341, OR2 888, AO21 405,
            AO221 272, OA332 242, OA22 235,
            XNOR2 176
Engine      SDFH 4,599, INV 2,737,          A state bit or a count of the sequencer,
            AO32 1,244, OA332 634,          loader or output stage, a select term of a
            NAND2 270, OA331 248, AND2 163, register-file read or an enable
            AO22 120, XOR2 88
=========== =============================== =============================================

Each cluster holds the design's own scan flop, the basic gates, one AND-OR and one
OR-AND term, and an XOR. The tile adds a full adder, which serves a bit of a hop count
or a three-input parity as well as an adder bit, and the engine an AO32, its most used
complex gate. Flops are the largest spares, so the tile, whose area is tight (section
13.5), takes one a cluster and the engine two. Every spare is RVT, the lower-leakage
flavour of the two in use, at a drive of x1 or x2, because a metal-only change cannot
resize a spare for the load that it meets. No spare is one of the kit's ``xp`` cells,
which the levels bar for their pin access everywhere but in hold repair.

The contents of one cluster are listed below. Each cluster also holds one ``TIELOx1``
and one ``TIEHIx1``.

================ ====== ======= ================================================
Cell (RVT)       Tile   Engine  Use
================ ====== ======= ================================================
``SDFHx1``       1      2       register, already clocked and in a scan chain
``INVx1``        2      2       inversion, a short delay
``NAND2x1``      1      1       any function, with the inverters
``NOR2x1``       2      1       any function; the tile's netlist favours NOR2
``BUFx2``        1      1       a buffer for a longer spare connection
``AO21x1``       1      1       an added term in an enable or a select
``OA21x2``       1      1       a qualified condition
``AO32x1``       0      1       a two-way select with a qualifier
``XOR2x2``       1      1       compare, parity or a toggle
``FAx1``         1      0       a count or adder bit, a three-input parity
Logic spares     11     11
Area             1.43   1.62    um2, tie cells included
================ ====== ======= ================================================

The tile has 16 clusters, 176 logic spares and 32 tie cells (208 cells, 1.0% of its
20,294 cells in release 1.1). The engine has 24 clusters, 20 in its west and east
regions and 4 in the channels, 264 logic spares and 48 tie cells (312 cells, 1.5% of
its 21,375).

13.2 Placement
--------------

Spares are placed by the spare-cell stage (``flow/spare_cells.tcl``) right after
global placement, when the registers have their places, and before the chains are
stitched. The stage finds the registers of each named unit by query, cuts them into
slices of equal count along the longer side of their spread, and puts a cluster at
the register nearest each slice's centroid, because the centroid itself can fall on an
SRAM. Further clusters then go, one at a time, to the register of the west and east
regions that lies farthest from every cluster so far, which brings the largest
distance from a register to a spare down. Detailed placement then gives the cells of
each cluster legal sites around that place.

================ ========================================================== ==========
Level            Units and clusters                                         Clusters
================ ========================================================== ==========
Tile             one at the accumulator and result registers of each        16
                 column (8), then 8 at the registers farthest from a
                 cluster, which are the activation and chain registers
Engine           loader 4, sequencer 2, register file 2, output stage 3,    24
                 launch registers 2, activation writer 2, one at each of
                 the row pipeline's four stages in the channels (4), which
                 also serves the ``clk`` reset synchronizer beside stage 3,
                 then 5 at the registers farthest from a cluster
================ ========================================================== ==========

One cluster serves about 320 um2 of the tile's core (an 18 um square), and about
1,700 um2 of the engine's west and east regions (a 41 um square), where the clusters
crowd around the units. The stage was tried on the placed tile of release 1.1 and on
the placed engine of the 1.1 GHz grade, because release 1.1's engine is an ECO on
release 1.0's database and the grade's engine has release 1.1's sources and
floorplan. The largest distance from a register to the nearest spare of each type was
22.8 um in the tile and 45.6 um in the engine, channels included, with every
cluster's cells within 2.2 um of its centroid. Trials with fewer clusters at the units
and up to 18 placed by distance alone brought the engine's figure no lower than 39 um,
because 20 clusters cannot come closer over regions of this size. The plan therefore
sets the limits below, which the own check of section 13.7 holds each layout to. The
distance is the Manhattan distance between cell centres, over every register of the
level, and for a spare flop it counts only registers on the same clock.

============================================= ========= =========
Limit                                         Tile      Engine
============================================= ========= =========
Clusters                                      16        24
Largest register-to-spare distance, each type 25 um     50 um
Largest distance of a cell from its cluster   5 um      5 um
============================================= ========= =========

A spare at the distance limit costs a fix its wire. In the kit's tables an RVT x1 gate
driving 18 um of M2 and M3 (3.1 fF) and one input loses about 100 ps at SS against a
cell in place, and each input wire costs about as much again. Spares therefore serve
fixes on paths with 250 ps of slack or more, which are the control paths of both levels
(sideband flags, hop counts, clock-gate enables, the sequencer, the loader, the output
stage and the register file). The column paths of the tile keep 47 to 67 ps at SS
(section 12.2), so a fix inside a column's tree or shift-accumulator can use a spare
only within a few um of the path, and otherwise needs base layers.

13.3 Connection
---------------

Every input of a logic spare is tied to its cluster's ``TIELOx1``, never to a rail,
and every output is left open. The ``TIEHIx1`` has no load, and stands ready as the
constant 1 that a fix may need, because a metal-only change cannot add a tie cell. The
tie nets (``spare_NN_lo`` and ``spare_NN_hi``) reach only their own cluster.

A spare flop's D is tied low as well. Its clock pin is on the free-running clock of
the registers around it: ``clk``, or ``aclk`` for the clusters at the register file.
The tree builder then makes it a leaf like any register, so its insertion delay and
skew are balanced and signed off in the base. Its SE is on the scan-enable net of the
nearest functional flop, and the stitch stage takes it into a scan chain by location,
like any flop. The tile's chains hold 466 or 467 flops, the 16 spare flops included,
and the engine's chains take 48 spare flops of its own, four of them in the ``aclk``
chain, besides the tiles' spares in chains 0 to 7. Full scan is kept for every
functional flop, and a spare flop brought into use is already scanned, so the chains'
order and lengths stay as they are. The test patterns must still be generated again
for a changed level, because a used spare flop captures new logic. The tied spares
cannot be tested in the base, so the fault list of the test program leaves them out.

A metal change brings a spare into use as follows. The wire from the tie net to each
used input is removed and the input is wired to the fix's logic. The output is wired
to its loads. A flop's D is moved from the tie net to the new logic, and its QN, which
already feeds the next flop's SI, also drives the new loads. A spare flop keeps its
clock: it never moves to a gated branch or to the other clock, because that would put
a branch change without a lock-up latch into its chain (section 9), or an ``aclk``
flop into a ``clk`` chain. A register with a load enable is built as a recirculating
select from the cluster's AO21 or AO32 and an inverter on QN.

13.4 Flow treatment and leakage
-------------------------------

Spares are created after global placement, placed and then fixed, so that no later
step moves them. Logic spares, tie cells and tie nets are marked dont_touch, so
repair neither sizes nor buffers them. Spare flops stay free of that mark, because the
tree builder must connect their clock pins to its leaves, and repair does not size
them, since no timed path starts or ends at them but the scan path. Fillers and
decaps fill around them like around any cell. The router reaches the cells' pins with
short M1 stubs, so every tie net carries some routing on M1 (each of the tile's 32 in
run 57), which a change must be able to cut.

The spares' leakage from the kit's TT Liberty is 1.52 nW a tile cluster and 1.61 nW an
engine cluster, 24.3 nW for a tile and 38.7 nW for the engine, about 0.2% of the
tile's leakage. Their clock pins add 16 flops to the tile's tree and 48 to the
engine's.

13.5 Area
---------

The clusters take 22.9 um2 in the tile and 38.8 um2 in the engine. Release 1.1's tile
holds 2,930.4 um2 of cells in its 5,094.8 um2 core (57.52%), which leaves 24.6 um2
below the specification's 58%. Two first layouts of the tile with its spares ended at
58.1% and 58.7%, because the repairs after the spares move the total by 10 to 30 um2
from run to run, so the tile recovers area.

Most of it lies in hold buffers on the scan paths. Release 1.1 stitches each chain in
stripes across its band, so consecutive flops often hang from different clock gates.
In its routed tile (run 20), 2,621 of the 3,705 scan links join flops on different
branches of the tree and took 2,222 hold buffers, 0.85 a link, while the 997 links
between flops on one leaf took 63, 0.06 a link. The spare tile's chains therefore walk
from their ``scan_in`` pin to the nearest flop at each step, where a flop behind
another clock gate counts 20 um further away, so that a chain keeps to one branch
while that branch has a flop nearby. Each chain keeps its flops, its lock-up latch and
its length. A trial of this order from the spare stage's database took the hold buffers
from 184 to 65 um2 and the tile from 58.7% to 56.0% at global routing. The hold margin
of repair stays at release 1.1's 15 ps, and no cell of a critical path class is made
smaller. The engine's clusters add 0.1 point to the 51.3% of the west and east regions that
release 1.1's engine fills (its ``make checks``).

13.6 Rules of a metal-only change
---------------------------------

A later fix keeps every cell of the base: none is added, moved, removed or resized, and
no cell's threshold flavour changes. Only the signal routing changes, on M1 to M6 in
the tile and M1 to M7 in the engine, with the vias between them. The base layers under
M1, the cells' own layouts (their M1 shapes included), the rails and the power grid
(the tile's M5 and M6 straps, the engine's M7 straps and the M8 and M9 mesh) are held. A spare that a fix uses loses its
dont_touch mark in the changed database only. The changed level is signed off with a
``[frozen]`` table that keeps placement, pins, pin order, outline and clock tree and
allows no added, moved or removed cell, and with its netlist proven equal to the
patched RTL with scan held off, the used spare flops mapped to the new registers by
name. Its spare-cell map (section 13.7) is written again.

13.7 Checks and hand-off
------------------------

The own check ``spare-cells`` of ``make checks`` reads each routed level and holds it
to this plan: the clusters and their contents by type, each cell fixed and within 5 um
of its cluster's centroid, every spare input on its own cluster's tie net and every
output open (a spare flop's QN only on the scan path), the spare flops' clock and scan
enable shared with functional flops, and the largest register-to-spare distance of
each type against section 13.2. On a changed level the check is given the spares that
the change used, which it leaves out of the tie and output rules and of the
distances. ``make views`` writes a spare-cell map of each level beside the views, with
each spare's instance, cell, type, cluster, place and the net on each pin, for the
engineer of a later fix.

13.8 Closure
------------

Both levels closed with release 1.1's RTL, floorplans and Vt plan and the settings of
``flow/grade_spare/``. The routed figures are listed below, with the runs of
Monteria-MXU Runs that measured them.

=========================================== ===================== =====================
Figure                                      Tile                  Engine
=========================================== ===================== =====================
Setup at SS, sign-off                       +23.6 ps (run 62)     +23.0 ps (run 60)
Hold at FF, sign-off                        +10.6 ps (run 62)     +13.4 ps (run 60)
Worst flat register path, SS setup, FF hold in flat timing        +26.6 ps, +13.0 ps (run 61)
Neighbor paths, SS setup, FF hold           in flat timing        203.6 ps, 39.6 ps (run 61)
Hold buffers, share of cell area            2.28% (run 61)
Utilization                                 56.0% (run 61)        51.5% (run 61)
Largest register-to-spare distance          22.9 um (run 61)      41.8 um (run 61)
Largest distance of a cell from its cluster 1.63 um (run 61)      1.84 um (run 61)
=========================================== ===================== =====================

The tile's worst end is ``scan_in[0]`` into the first flop of chain 0 (+23.6 ps against
its 730 ps budget), which the chain walk reaches in one hop across the band, and its
carry-save tree keeps +38.0 ps against +46.8 ps in release 1.1. The tile leaks 10.3 uW
at TT, about as before, because it has 1,800 fewer hold buffers.

14 Release 1.3 change
=====================

Release 1.3 is release 1.2 with one software-visible control, LOAD.FULL_WIDTH, made as a
metal-only change on release 1.2's routed spare engine. A load started with the bit at 1
stores every group at w = 8 without width detection (Monteria-MXU Interface, sections
3.1 and 4.1). The tile is release 1.2's ``mxu_tile_spare``, unchanged, and the level is
``mxu_top_width_eco``, signed off against the engine's limits of section 10 with a
``[frozen]`` table that allows no added, moved, removed or resized cell.

Release 1.3 was signed off in the working build but not released. Its patches and
scripts (``eco/full_width.patch``, ``eco/full_width_tb.patch``, ``eco/full_width.tcl``
and ``eco/width.mk``) stay in the repository outside the build and CI, and run at
commit ``01c8f4d`` on release 1.2's sources and routed engine. The current engines,
releases 1.4 and 2.1, do not contain the change, and bit 15 of LOAD is reserved in
them. This section describes the change as it stands at that commit.

14.1 Function
-------------

The RTL change is the patch ``eco/full_width.patch`` on top of the ``irq`` patch, and
the testbench change is ``eco/full_width_tb.patch``. Four registers change.

============================= ====== ========================================================
Register                      Clock  Next state
============================= ====== ========================================================
``load_full_width_register``  aclk   0 in reset, ``write_data[15]`` on an accepted LOAD,
                                     else held
``read_data[15]``             aclk   As before, OR ``load_full_width_register`` where a
                                     read of LOAD is taken
``load_full_width``           clk    ``load_full_width_register`` when the load request is
                                     taken, else held, as ``load_bank``
``u_loader.differs[6]``       clk    As before, OR ``load_full_width``
============================= ====== ========================================================

The loader's ``differs`` has no reset, in release 1.2 as now. It is cleared in the
cycle of ``load_start`` and in each width cycle, and takes the OR of the beats in
between. The copy on ``clk`` changes at the edge where ``load_start`` rises, so in the
``load_start`` cycle ``differs[6]`` takes the new copy alone, and from the next edge on
it is 1 for a full-width load and follows the beats otherwise. A stale copy from an
earlier full-width load, after a reset of either domain included, therefore sets
``differs[6]`` only in idle and is cleared before the first beat of the next load, for
which no beat is taken in the ``load_start`` cycle. Every group of a full-width load
finds ``w - 1 = 7`` in its width cycle, and the writes, the stored widths and
``wt_ready`` follow as for a group of width 8. With the bit at 0 the engine runs exactly
as release 1.2. A refused LOAD does not write the bit, and ``aresetn`` clears it with
LOAD's other fields. ``rst_n`` alone leaves it, as the register contents are kept. The
copy on ``clk`` has no reset, like ``load_bank``, and is X after power-up until the
first load, as ``differs`` is.

14.2 The change as gates
------------------------

The ECO script ``eco/full_width.tcl`` builds each gate from a spare of release 1.2's
spare-cell map. The spare of each type is the free one nearest to the cells that the
gate joins (a flop also by its clock), found by query of the map. A logic spare is
passed over where its use would leave a flop of the level farther than the reach of
section 13.2 (50 um) from a free spare of its type, because a later fix needs it there.
Two gates copy the next-state gate of a register of the same kind. LOAD.BANK's register
and its copy on ``clk`` each have an ``AO32`` that keeps the register or takes new data,
and the new registers are made in the same way on the same enable and reset nets. The
table gives the gates and the spares that run 77 took.

=== =================== ============== ===================================================
#   Gate                Spare          Inputs
=== =================== ============== ===================================================
1   ``SDFHx1`` (aclk)   ``spare_07``   D from 3. QN keeps its scan hop and feeds 2 and 4
2   ``INVx1``           ``spare_07``   QN of 1, the register's value
3   ``AO32``            ``spare_07``   LOAD.BANK's next-state nets, with write data bit 15
                                       in place of bit 0 and 2 in place of LOAD.BANK
4   ``NOR2x1``          ``spare_06``   QN of 1 and the read hold select of ``read_data``,
                                       which is 1 while no read is taken
5   ``AO32``            ``spare_06``   A1 and A2 the two address terms whose AND is the
                                       LOAD read, A3 from 4, B1 and B2 the old next state
                                       of ``read_data[15]``
6   ``SDFHx1`` (clk)    ``spare_04``   D from 8. QN keeps its scan hop and feeds 7
7   ``INVx1``           ``spare_04``   QN of 6, the copy's value
8   ``AO32``            ``spare_04``   ``load_bank``'s next-state nets, with 7 and 2 in
                                       place of ``load_bank`` and LOAD.BANK
9   ``BUFx2``           ``spare_01``   7, repeated on the way to 10
10  ``AO21x1``          ``spare_14``   9 on A1 and A2, B the old next state of
                                       ``differs[6]``
=== =================== ============== ===================================================

``read_data[15]`` and ``differs[6]`` take their D from gates 5 and 10 instead of their
old drivers. The LOAD read select of the base is active low. It runs on M5 and is
driven by a NAND of two address terms, each 1 when LOAD's address is read, so gate 5
takes the two terms, which run on M1 to M3, and M5 and V4 stay unchanged.

The loader's own cluster (``spare_20``) holds the only ``AO21`` within 50 um of the
loader's flops, so gate 10 comes from ``spare_14`` at the west edge, 73 um from
``differs[6]`` (52 um south and 21 um west), and ``spare_20``'s stays free. ``load_full_width`` then runs 241 um from
the control to gate 10. From one ``INVx1`` the run of about 160 um to ``spare_20`` had
a slew of 412 ps at SS against the cell's 320 ps limit (run 75), so the script takes a
spare buffer nearest the middle of any run whose ends lie more than 60 um apart, once. ``spare_00``'s buffer, the
nearest, is passed over for reach, and ``spare_01``'s drives the last 168 um.

The change cuts 25 input pins from the tie nets of clusters 01, 04, 06, 07 and 14 and
joins them as above. Each of those tie nets keeps at least 15 loads. A ``TIELO`` whose
net lost every load would still be legal, since the ``TIEHI`` of every cluster has
none. No spare is resized, and the used spares lose their dont_touch mark in the changed
database only.

14.3 Layers
-----------

The change opens M1, V1, M2, V2, M3, V3 and M4, seven masks. M1 is needed because each
spare input reaches its tie net through a short M1 stub, which the change must cut. M4
is needed because the copy crosses the west region, for which M2 is too full and too
resistive and M3 runs north to south, and because six of the nets that the change
rewires already have M4 wire. M5 and above are held: the script routes the changed nets
with each one's layer range set to M2 to M4 (with M1 for pin access), keeps their
wires, which the router trims and extends, and leaves every other net as it was. No net
that the change joins has wire above M4. M5 to M9 with V4 to V9, the M7 straps and the
M8 and M9 mesh, the base layers and every cell stay as they were, which the
``[frozen]`` table holds.

14.4 Timing budget
------------------

Every new path has a ``clk`` or ``aclk`` period, or the 1.0 ns bound of the crossings,
to itself. By the rule of section 13.2, an ``x1`` spare loses about 100 ps for 18 um of
output wire and as much again on its input wire, about 11 ps an um, or 560 ps at the
engine's 50 um reach. The short paths of the register file therefore cost tens of ps
against a period of 2.0 ns. The loader's path into ``differs[6]`` kept 315.7 ps with
gate 10 taken from ``spare_20``, 5 um away (run 76), and keeps 192.2 ps with it 73 um
away, about 1.8 ps an um of distance, well under the rule's figure because the wire
lies on M4 and the gate drives one pin. The script does not bound the distance itself. It times the changed database in both
modes at SS and FF and fails where anything fails. The table gives the worst slack
through each part of the change in run 77, of ``func`` and ``shift``, which is
``func`` in every case. Hold is the same in both modes.

====================================== ================= ============ ==========
Through                                Wire              Setup at SS  Hold at FF
====================================== ================= ============ ==========
3, into 1 (``aclk``)                   13 um             980.3 ps     60.1 ps
1: the crossing into 8                 7 um              768.5 ps     not timed
4 and 5, into ``read_data[15]``        5 um              1,487.2 ps   54.7 ps
The take enable of ``load_bank`` into  12 um and 13 um   539.5 ps     54.2 ps
8 and 6
6 and 7: into 8, and 9 to 10           73 um and 168 um  364.7 ps     21.0 ps
10, into ``differs[6]``                75 um and 73 um   192.2 ps     121.0 ps
====================================== ================= ============ ==========

The 192.2 ps through gate 10 belongs to the loader's own path into ``differs[6]``,
which the 148 um to ``spare_14`` and back lengthen. The engine's worst slacks are those
of release 1.2 by the ECO stage's own extraction, +22.8 ps setup at SS and +14.2 ps
hold at FF, before and after the change (run 77). Sign-off's figures are given in
Monteria-MXU Runs. A used flop's hold at FF is met by its own loop of three cells.

14.5 Scan and test
------------------

The used flops stay in their chains at their places: ``spare_07_sdfh_0`` in the ``aclk``
chain and ``spare_04_sdfh_0`` in a ``clk`` chain. Their QN still feeds the next flop's
SI, and their SE and clock are unchanged, so every chain keeps its order and length and
the scan shift check holds as in release 1.2. The two flops now capture logic, so the
test patterns must be generated again for release 1.3. The eight other used spares are
combinational, and the fault list gains their pins. Gate 10 takes one net on both A
inputs and gate 5 one net on both B inputs, so a stuck-at-1 fault of each of those four
pins leaves the function as it is and is redundant.

14.6 Sign-off
-------------

The level's configuration includes the engine's locked limits and holds ``[frozen]``
with release 1.2's routed engine as its start, keeping ``base_layers``, placement, pins,
pin order, outline and clock tree, with M5 to M9 and V4 to V9 as held layers, and goals
of 0 added, removed, moved and resized cells. The netlist is proven equal to the patched
RTL, synthesized as release 1.2's engine was, with scan held off. The crossing of the
new register is listed with LOAD's other fields as qualified. The spare-cell check of
section 13.7 runs with ``SPARE_USED`` naming the ten spares, and the spare-cell map is
written again beside the views.
