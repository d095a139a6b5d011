.. ===========================================================================
.. engine_first_placement.rst
.. Engine placement with the tile's placed views
.. ===========================================================================

=====================================
Run 5: Engine first placement
=====================================

The engine was synthesized with the tile and the ten SRAMs as macros,
floorplanned, given scan flops and its power grid, placed globally, had its
ten scan chains stitched by location and was placed with repair
(``make top-place``), all against the tile's views of run 3.

The die is 648.8 by 137.7 um: a west region of 205.3 um, eight tiles at a
pitch of 49.5 um with seven channels of 8.016 um, and an east region of
55.5 um. Every tile is R0, and in each SRAM pair the ``_lo`` memory is
mirrored so that the pair faces one pin channel.

The first complete placement missed its reset bound. The path from the
``rst_n`` pin through the raw-reset gate of ``res_valid`` to the east edge
took 670 ps against 500 ps, because synthesis shared one reset inverter
between ``wt_ready``, ``act_ready`` and ``res_valid`` and the placer put it
in the west region. The fix was threefold: ``rst_n`` moved to the north
edge above the channel between tiles 2 and 3, each gated port and the
synchronizer's eastern loads got private copies of the reset gates, and the
synchronizer's two flops got a fixed place at the top of that channel.

The results before and after are given below.

=========================== ========= =========
Figure                      Before    After
=========================== ========= =========
rst_n to res_valid (ps)     670       383
Worst setup slack (ps)      negative  +17.4
TNS (ps)                    negative  0
Hold at SS (ps)             n/a       +15.2
Utilization, regions        51.2%     51.2%
=========================== ========= =========

The worst remaining paths are the reset synchronizer's second stage to
``res_valid`` (+17.4 ps) and ``aresetn`` to the AXI ready and valid outputs
(+18.5 to +20.5 ps against their 100 ps budget). The clk scan chains hold
3,635 to 3,816 flops (4.7% apart) and the aclk chain 145.

Not run here: clock tree, routing and sign-off of the engine.
