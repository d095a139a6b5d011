.. ===========================================================================
.. tile_first_layout.rst
.. Tile placement and back end at full size
.. ===========================================================================

=====================================
Runs 2 and 3: Tile layout
=====================================

Run 2 took the tile from synthesis through floorplan, scan swap, power
grid, global placement, scan stitching by location and placement with
repair (``make tile-place``). Run 3 continued with the clock tree, hold
repair with the SS and FF libraries loaded, global and detailed routing,
GDS and the hand-off views (``make tile``).

The floorplan is a core of 39.31 by 129.60 um (480 rows) cut into eight
column bands of 60 rows, column 0 at the north. Each chain bit's west and
east pins sit on one M4 or M6 track of its column's band, and 14% to 21% of
each layer's tracks in a band are used by pins. The picture below is the
routed tile (``build/mxu_tile/final.png``, committed as tile_final.png).

.. image:: tile_final.png

The figures of each stage follow.

============== ============ ======= ============ ========== ========== =========
Stage          Setup (ps)   Hold    Skew SS/FF   Latency    Hold cells Util.
============== ============ ======= ============ ========== ========== =========
7 place        +34.4        +12.8   ideal        ideal      0          53.6%
8 clock tree   +29.1        +11.5   15.9 / 16.9  189 / 114  2,353      57.0%
9 global route +17.4        +15.0   19.4 / 18.0  190 / 115  2,849      57.5%
10 route       +34.4        +8.6    17.3 / 16.8  183 / 110  2,849      57.5%
============== ============ ======= ============ ========== ========== =========

The worst setup path after placement runs through the carry-save tree of
column 6, from ``plane_q[203]`` through 13 cells (8 full adders) to
``row_unsigned_q[4]``, arriving at 885 ps against 919 ps required. The
clock tree builds its own tree from the north pin with 143 LVT buffers.

Hold. With plain buffers, a hold margin of 15 ps would have cost 9.1% of
the cell area, over the specification's 8%. Allowing the kit's delay cells
for hold repair only brought the cost to 2,849 cells and 172 um2, 5.87% of
the cell area. Margins of 10, 15, 17 and 20 ps were tried; 20 ps reached
7.95%, so 15 ps was kept, which covers the 6 ps lost from global route to
extraction and the 4 to 6 ps that flat timing loses.

Not run here: power, IR drop, DRC and LVS (see run 4).
