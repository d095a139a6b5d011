.. ===========================================================================
.. views_compare.rst
.. Hand-off constraints and timing model against the routed engine
.. ===========================================================================

==============================================
Views comparison: hand-off SDC and Liberty
==============================================

The hand-off SDC files used to source the sign-off command's helper for
``at_mean_arrival``, so a chip's timing tool could not read them alone, and
nothing compared the engine's Liberty models with the routed engine. This run
wrote the SDC of both levels with every budget resolved and compared the
models, on the layouts signed off in runs 11 and 12 (``make tile-views``,
``make top-views``, then ``make views-compare``, with sta 3.1.0 at 4 threads).

Each budget counts from a register clock pin that the helper picks near the
mean clock arrival. ``scripts/handoff_sdc.tcl`` reads the routed netlist, the
SPEF and the views' constraints in one session for each mode and corner, writes
them out with ``write_sdc``, and adds that pin's arrival into each port delay,
late for ``-max`` and early for ``-min``. OpenSTA removes no pessimism on a
reference pin, so plain numbers time exactly alike. One exception did not: the
1.0 ns bound from the resets ignores clock latency, and with it the reference
arrival of the outputs' delays. The first engine file therefore gave a worst
setup slack of 64.1 ps at SS, where the own constraints gave 33.5 ps on the
path from ``aresetn`` to ``s_axi_arready``. The bound is now cut by the late
arrival for the outputs of each clock, and every port then agreed, as listed
below for the engine's functional file at SS.

=========================== ============= ============= =============
Figure                      Own SDC       First file    Hand-off SDC
=========================== ============= ============= =============
Worst setup slack (ps)      33.5          64.1          33.5
Worst hold slack (ps)       39.2          39.2          39.2
Port slacks that differ     n/a           not counted   0 of 1,558
=========================== ============= ============= =============

``scripts/check_handoff_sdc.tcl`` reads each file in a fresh session with the
level's Liberty, netlist and SPEF only, records each file that Tcl opens or
sources while it reads, and compares the slack of the paths through every
port, setup and hold, with a session on the level's own constraints. All twelve
files passed. The engine's functional file at SS gave:

.. code-block:: text

   PASS  reads no other file
   PASS  read with 0 warnings
   PASS  names no source
   PASS  names no get_pins
   PASS  names no get_cells
   PASS  names no get_nets
   PASS  names no reference_pin
   PASS  names no at_mean_arrival
   PASS  1558 slacks compared, 0 differ
         worst max slack 33.500 ps, own constraints 33.500 ps
         worst min slack 39.222 ps, own constraints 39.222 ps
   HANDOFF SDC SS func PASS

It was seen to fail twice: on a copy with one port's ``-max`` delay raised by
5 ps (one slack differed by 5.000 ps), and on the engine's own constraints given
as the hand-off file, which read ``/opt/signoff/sdc.tcl``.

The comparison, in ps, of the engine's Liberty model in a wrapper against the
routed engine, both with the functional hand-off SDC of the corner, was:

.. code-block:: text

   Port             Dir  Check     Liberty     Routed Difference
   wt_valid         in   setup        64.1       64.1       +0.0
   wt_data[0]       in   setup       224.6      225.0       -0.4
   wt_data[127]     in   setup       146.3      146.4       -0.1
   wt_ready         out  setup        94.5       94.9       -0.4
   act_valid        in   setup        74.2       82.7       -8.5
   act_data[0]      in   setup       247.8      247.8       +0.0
   act_data[255]    in   setup       270.6      270.6       +0.1
   act_ready        out  setup       151.0      151.4       -0.4
   res_ready        in   setup        66.2       66.1       +0.0
   res_valid        out  setup       152.9      153.5       -0.6
   res_last         out  setup       240.7      241.5       -0.9
   res_data[0]      out  setup       287.4      288.3       -0.9
   res_data[255]    out  setup       292.6      293.5       -0.9
   s_axi_awvalid    in   setup       853.6      853.9       -0.4
   s_axi_wdata[0]   in   setup       927.6      927.6       +0.0
   s_axi_araddr[0]  in   setup       936.4      936.4       +0.0
   s_axi_rready     in   setup       925.7      926.2       -0.5
   s_axi_awready    out  setup       761.0      761.4       -0.5
   s_axi_bvalid     out  setup       794.2      794.7       -0.5
   s_axi_rdata[0]   out  setup       904.2      904.5       -0.3
   s_axi_rvalid     out  setup       767.8      768.4       -0.5
   Port             Dir  Check     Liberty     Routed Difference
   wt_valid         in   hold         30.7       30.7       +0.1
   wt_data[0]       in   hold         29.3       29.4       -0.0
   wt_data[127]     in   hold         17.7       17.7       -0.0
   wt_ready         out  hold        132.7      132.8       -0.2
   act_valid        in   hold         38.6       41.2       -2.7
   act_data[0]      in   hold         32.9       32.9       -0.0
   act_data[255]    in   hold         24.7       24.7       -0.0
   act_ready        out  hold        114.2      114.2       -0.1
   res_ready        in   hold         25.8       28.4       -2.6
   res_valid        out  hold         67.8       67.9       -0.1
   res_last         out  hold         76.9       77.0       -0.2
   res_data[0]      out  hold         60.8       60.9       -0.1
   res_data[255]    out  hold         58.4       58.5       -0.1
   s_axi_awvalid    in   hold         15.5       18.3       -2.8
   s_axi_wdata[0]   in   hold         18.0       18.2       -0.2
   s_axi_araddr[0]  in   hold         15.8       15.9       -0.1
   s_axi_rready     in   hold         17.8       18.0       -0.1
   s_axi_awready    out  hold         72.9       72.9       -0.0
   s_axi_bvalid     out  hold         74.1       74.1       -0.0
   s_axi_rdata[0]   out  hold         54.5       54.5       -0.0
   s_axi_rvalid     out  hold         75.8       75.8       -0.0
   VIEWS COMPARE PASS

The model is within 1 ps on every output and on most inputs, and never more
optimistic than the routed engine by more than 0.1 ps. ``act_valid``,
``res_ready`` and ``s_axi_awvalid`` are 2.6 to 8.5 ps more pessimistic in the
model, which keeps one setup and one hold table for each pin over all the
registers that it reaches.

Not checked: the tile's models against the routed tile, the TT corner in the
comparison, the shift mode in the comparison, and any chip-level timing
tool other than OpenSTA.
