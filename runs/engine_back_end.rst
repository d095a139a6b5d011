.. ===========================================================================
.. engine_back_end.rst
.. Engine clock tree, routing and GDS
.. ===========================================================================

=====================================
Run 6: Engine back end
=====================================

The engine went from placement through its clock tree, hold repair,
global and detailed routing to GDS (``make top``), on the tile's views of
run 3. Stages 8 to 10 take about a minute and a half and repeat byte for
byte.

The clock is built in two parts. The tree builder clocks the engine's own
registers, its 23 clock gates (balanced) and aclk, with the tiles' and
SRAMs' clock pins taken off. The H-tree then runs from the middle clk pin
through a root buffer in the middle channel, mid buffers in channels 1 and
5 and leaves in channels 0, 2, 4 and 6, on a double-width rule. Each SRAM
pair has its own buffer fed from a branch of the engine tree, timed 40 ps
ahead of the engine's mean at SS, and delay cells match the engine to the
tiles' pins plus their 183 ps of insertion.

The figures of each stage follow (cells count about 14,100 taps).

============== ============ ========= ========== ======== =====
Stage          Setup (ps)   Hold (ps) Hold cells Overflow DRC
============== ============ ========= ========== ======== =====
7 place        +5.4         +15.0     0          n/a      n/a
8 clock tree   -18.5        +13.7     719        n/a      n/a
9 global route +16.1        +14.9     1,431      0        n/a
10 route       +15.6        +14.8     1,431      0        0
============== ============ ========= ========== ======== =====

Two faults found on the way were fixed in the flow. Global routing spread
the engine's registers over about 50 ps, so stage 9 takes the tiles and
SRAMs off again, evens out the tree, and taps and matches them anew; stage
8's -18.5 ps came from that spread. Two M7 VSS straps lay on tile edges and
left 75 router markers, so the M7 straps now repeat with the tile pitch and
stay 1.26 um clear of every tile edge.

Global placement had put 2,086 buffers on the tile-to-tile hops. They were
not needed: with the hop nets held and the buffers removed, the routed hops
keep at least 256 ps of setup slack and 67.6 ps of hold slack at FF.

The clock figures after routing, extracted, are given below (ps).

=================================== ====== ======
Figure                              SS     FF
=================================== ====== ======
Engine register latency             368.6  229.1
Skew over engine registers          13.6   18.3
Spread of tile clk pins             2.8    1.7
Engine mean minus tiles' mean       -8.5   +4.9
SRAM clock advance                  40.9   32.6
=================================== ====== ======

A layout-only sign-off run (slack, electrical, clocks, placement,
routing) then passed with setup +23.2 ps and hold +14.0 ps. Its first try
failed ``electrical/port_buffers`` because repair had merged the buffers of
``res_ready`` and three ``wt_data`` bits into logic; stage 9 now puts a
buffer back behind such inputs.
