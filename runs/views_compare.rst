.. ===========================================================================
.. views_compare.rst
.. Hand-off constraints and timing model against the routed engine
.. ===========================================================================

==============================================
Run 19: Hand-off SDC and Liberty of the engine
==============================================

The hand-off SDC files used to source the sign-off command's procedure for
``at_mean_arrival``, so a chip's timing tool could not read them alone, and
nothing compared the engine's Liberty models with the routed engine. This run
wrote the SDC of both levels with every budget resolved and compared the
models (``make views``, then ``make views-compare``, with sta 3.1.0 at 4
threads). It was first made on the layouts of runs 11 and 12, and made again on
the engine of run 14 with chain 8 stitched by placement and the tile of run 11.
The figures below are those of the second making; the first differed by up to
8.5 ps on single ports and led to the same conclusions.

Each budget counts from a register clock pin that the procedure picks near the
mean clock arrival. ``scripts/handoff_sdc.tcl`` reads the routed netlist, the
SPEF and the views' constraints in one session for each mode and corner, writes
them out with ``write_sdc``, and adds that pin's arrival into each port delay,
late for ``-max`` and early for ``-min``. OpenSTA removes no pessimism on a
reference pin, so plain numbers time exactly alike. One exception did not: the
1.0 ns bound from the resets ignores clock latency, and with it the reference
arrival of the outputs' delays. The first engine file therefore gave a worst
setup slack of 64.1 ps at SS, where the own constraints gave 33.5 ps on the
path from ``aresetn`` to ``s_axi_arready`` (engine of run 12). The bound is now cut by the late
arrival for the outputs of each clock, and every port then agreed, as listed
below for the engine's functional file at SS.

=========================== ============= ============= ============= =============
Figure                      Own SDC,      First file,   Hand-off SDC, Hand-off SDC,
                            run 12        run 12        run 12        run 14
=========================== ============= ============= ============= =============
Worst setup slack (ps)      33.5          64.1          33.5          31.0
Worst hold slack (ps)       39.2          39.2          39.2          37.4
Port slacks that differ     n/a           not counted   0 of 1,558    0 of 1,558
=========================== ============= ============= ============= =============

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
         worst max slack 30.962 ps, own constraints 30.962 ps
         worst min slack 37.391 ps, own constraints 37.391 ps
   HANDOFF SDC SS func PASS

It was seen to fail twice: on a copy with one port's ``-max`` delay raised by
5 ps (one slack differed by 5.000 ps), and on the engine's own constraints given
as the hand-off file, which read ``/opt/signoff/sdc.tcl``. On the engine of
run 14 the shift-mode file at TT first failed on one port, 8,965.484 ps against
8,965.482 ps, a rounding in the printed slack; the check now allows 5 fs.

The comparison, in ps, of the engine's Liberty model in a wrapper against the
routed engine, both with the functional hand-off SDC of the corner, was:

.. code-block:: text

   Port             Dir  Check     Liberty     Routed Difference
   wt_valid         in   setup       129.4      129.4       +0.1
   wt_data[0]       in   setup       229.9      229.9       +0.0
   wt_data[127]     in   setup       161.2      161.1       +0.0
   wt_ready         out  setup       158.8      159.3       -0.5
   act_valid        in   setup        63.1       63.0       +0.1
   act_data[0]      in   setup       267.5      267.5       +0.0
   act_data[255]    in   setup       260.0      260.0       +0.0
   act_ready        out  setup       150.9      151.4       -0.5
   res_ready        in   setup       101.8      102.7       -0.9
   res_valid        out  setup       141.1      141.8       -0.7
   res_last         out  setup       209.1      210.1       -1.0
   res_data[0]      out  setup       284.1      284.9       -0.8
   res_data[255]    out  setup       256.9      257.9       -1.0
   s_axi_awvalid    in   setup       838.3      838.7       -0.4
   s_axi_wdata[0]   in   setup       938.9      938.9       +0.0
   s_axi_araddr[0]  in   setup       936.1      936.1       -0.0
   s_axi_rready     in   setup       927.8      928.3       -0.5
   s_axi_awready    out  setup       753.1      753.6       -0.5
   s_axi_bvalid     out  setup       785.5      786.0       -0.5
   s_axi_rdata[0]   out  setup       902.2      902.5       -0.2
   s_axi_rvalid     out  setup       760.8      761.4       -0.7
   Port             Dir  Check     Liberty     Routed Difference
   wt_valid         in   hold         26.7       28.5       -1.9
   wt_data[0]       in   hold         19.7       19.7       +0.0
   wt_data[127]     in   hold         16.0       16.0       +0.0
   wt_ready         out  hold        105.4      105.5       -0.1
   act_valid        in   hold         43.5       43.5       +0.0
   act_data[0]      in   hold         21.1       21.2       -0.1
   act_data[255]    in   hold         24.2       24.3       -0.0
   act_ready        out  hold        113.7      113.7       -0.0
   res_ready        in   hold         29.8       29.8       -0.0
   res_valid        out  hold         81.4       81.5       -0.1
   res_last         out  hold         90.2       90.4       -0.1
   res_data[0]      out  hold         70.7       70.8       -0.2
   res_data[255]    out  hold         82.3       82.4       -0.1
   s_axi_awvalid    in   hold         16.8       19.6       -2.7
   s_axi_wdata[0]   in   hold         13.6       13.8       -0.2
   s_axi_araddr[0]  in   hold         15.3       15.5       -0.2
   s_axi_rready     in   hold         16.2       16.3       -0.1
   s_axi_awready    out  hold         71.2       71.3       -0.0
   s_axi_bvalid     out  hold         77.5       77.5       -0.0
   s_axi_rdata[0]   out  hold         55.8       55.8       -0.0
   s_axi_rvalid     out  hold         77.5       77.6       -0.0
   VIEWS COMPARE PASS

The model is within 1 ps of the routed engine on every output and on most
inputs, and never more optimistic than it by more than 0.1 ps. ``wt_valid`` and
``s_axi_awvalid`` read 1.9 and 2.7 ps less hold slack in the model, which keeps
one setup and one hold table for each pin over all the registers that it
reaches.

Not checked: the tile's models against the routed tile, the TT corner in the
comparison, the shift mode in the comparison, and any chip-level timing
tool other than OpenSTA.
