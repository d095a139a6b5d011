.. ===========================================================================
.. engine_chain8.rst
.. Engine scan chain 8 ordered by placement
.. ===========================================================================

===============================================
Runs 13 and 14: Engine chain 8 by placement
===============================================

Chain 8 holds the engine's own ``clk`` registers outside the east region:
3,625 in the west region and 11 of the row pipeline in the channels. Up to
run 12 it walked the west region's 21 clock branches (20 clock gates and the
free-running clock) one by one, each in stripes, and visited the channels
on the way. The engine of run 12, read by ``make scan-hops`` on its routed
DEF, gave the chain 20.6 mm of flop-to-flop length and 47 hops over 50 um.
The longest ran from the east end of the row back to the west region
(403 um, 29 repair buffers).

Fix
===

The stitch stage now takes the west region's registers by placement,
nearest first from ``scan_in[8]``. A register on another clock branch
counts 30 um further away, so the chain stays on a branch while that
branch has a register nearby. A pure placement order would change branch
about 1,900 times, because the loader's 16 gated slices are interleaved,
and a latch at each change would add about a quarter to the engine's cell
area. With the 30 um penalty the chain changes branch 50 times. Each change
passes a ``DLLx1`` lock-up latch on the launching register's clock. The
chain then takes the row pipeline's registers from west to east, and
``scan_out[8]`` moves to the north edge above the east end of tile 7, so
the long hop back to the west region is gone.

Run 13 was the engine flow with that stitch alone. The routed engine missed
setup on one path at SS:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: res_valid (output port clocked by clk)
     1    1.3    8.4   27.7  112.1 v load_slew18347/Y (BUFx6f_ASAP7_75t_L)
     1    1.3    7.9   18.4  130.5 v load_slew18321/Y (BUFx6f_ASAP7_75t_L)
     1    1.3    8.0   18.2  148.7 v max_length16673/Y (BUFx6f_ASAP7_75t_L)
   ...
                             509.5   data arrival time
                             500.0   data required time
                              -9.5   slack (VIOLATED)

The raw reset crosses 300 um of north margin to the result port's gate.
Repair at global route had placed its repeaters along the wire, and
legalizing had pushed them into the channels (x = 448, 498, 544 um), five to
seven in a stack with 1.3 fF of load each. The same path took 337.6 ps in
run 12. Run 14 adds a second setup repair at global route after
legalization, on the legal placement, and the path then meets.

Figures
=======

The table below compares the engine of run 12 with that of run 14. Chain
figures come from ``make scan-hops`` on each routed DEF, and timing from the
route stage's report. Hold buffers are the repair's ``hold*`` cells. A
buffer counts on a hop when it lies between a register's output and the
next link's scan input, so buffers of functional nets that share the output
count too.

================================ ============ ============
Figure                           Run 12       Run 14
================================ ============ ============
Chain 8 flop-to-flop length      20,641 um    8,897 um
Chain 8 hops over 50 um          47           10
Chain 8 lock-up latches          0            50
Buffers on chain 8's hops        458          307
Hold buffers on chain 8's hops   38           54
Hold buffers in the engine       1,556        1,205
Engine cells (no taps, fillers)  21,951       21,372
Engine cell area                 3,210.9 um2  3,156.1 um2
Setup at SS, route stage         +22.8 ps     +20.1 ps
Hold at FF, route stage          +14.8 ps     +14.0 ps
================================ ============ ============

The hold buffers on chain 8's hops rose by 16, while those of the engine
fell by 351. The short hops of the placement order leave little wire delay
between neighbors on the free-running clock, whose leaves spread over the
west region. The latched hops took no hold buffer.

A variant with ``scan_out[8]`` left in the west region (the chain returning
along the north margin) met timing without the second repair, but gave
9,296 um of chain, 89 hold buffers on its hops and 1,708 in the engine, so
it was not kept.

Checks
======

On run 14's engine the scan shift simulation of ``make checks`` passed
through all ten chains (chain 8: 3,637 cycles, stitched 3,637), flat timing
at SS passed (worst neighbor path +259.5 ps), and the floorplan check gave
clk chains 4.7% apart. A partial sign-off run (``--only
slack,electrical,crossings,equiv,structure,sdc,constrained,clocks``) passed
every check it ran, with +20.3 ps of setup and +13.3 ps of hold. The whole
sign-off runs of both levels follow in the release record.
