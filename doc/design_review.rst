.. ===========================================================================
.. design_review.rst
.. Reviewed faults of the plan and their fixes
.. ===========================================================================

===========================
Monteria-MXU Design Review
===========================

1 Review
========

The implementation plan was reviewed against the requirements before any design work.
A finding was accepted only with a failing case worked through the plan, and each was
fixed before the design went on. Rows R1 to R12 come from the first review and rows S1
to S5 from a second review of the plan. The fixes are part of the Monteria-MXU
Specification and of Monteria-MXU Interface, sections 3 to 5.

A covering run is a testbench run, named by its ``+test`` argument, or a flow or
sign-off run. A run whose result is not yet recorded here is marked planned.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed below.

==== ======================================== ========= ======================================== ============================
ID   Failing case                             Severity  Fix, or reason for none                  Covered by
==== ======================================== ========= ======================================== ============================
R1   With 8 K-blocks, 4 channel groups and    serious   A four-word result store in each tile    ``+test=drain``
     every w = 2, a group's final sum stays             takes a DRAIN job's final sums. The      (back-to-back sets at all w
     in the accumulator for only 8 cycles               slots are issued during the next set,    = 2, bit-exact, planned) and
     before the next set clears it. All 32              whose final K-block waits until they     the plane rate of
     words would have to leave within 14                have been issued.                        ``+test=workload`` (0.966 on
     cycles, so 18 are lost, or the next set                                                     RTL)
     stalls 18 cycles (plane rate 0.78).

R2   START written at 0 ns reaches the clk    serious   BUSY is set on the aclk side by the      ``+test=regs`` and
     side's busy flag at about 3 ns, which              START write itself and cleared by the    ``+test=handshake`` with
     returns to aclk at about 6 ns. A                   returning done toggle. Job-register      writes in every aclk cycle
     job-register write or a second START at            writes and START get SLVERR while it is  of a running job (planned)
     4 ns still sees idle, and it changes the           set.
     running job or is lost.

R3   Nine pixel sets at one channel group     serious   The output buffer is eight regions of 32 ``+test=outbuf`` at 1, 2 and
     with ``res_ready`` low. Sets 0 to 7 hold           words, one per set. A region is freed    3 channel groups with
     64 words, 192 words seem free, and set 8           once all of its words have been read,    ``res_ready`` low for long
     overwrites set 0's unread words.                   and a final K-block is issued only with  stretches (planned)
     Counting 32 words reserved against 8               a free region.
     freed per set instead deadlocks after 10
     sets.

R4   After a START both request toggles are   serious   Each domain's reset state crosses to the ``+test=resets`` with each
     1. A reset of either domain alone clears           other as a level, START is refused while reset alone in mid-traffic
     its own toggle, and the clk side sees a            the clk domain is in reset, and a job    and in each cycle of the
     new request and runs the last job again.           cut off by a clk reset ends as           request and acknowledge
                                                        JOB_ABORTED. The toggles follow S1: the  (planned)
                                                        request toggles are held at 0 while the
                                                        clk reset is seen, and the done toggles
                                                        while abort is high.

R5   Clock buffers chained from channel to    serious   An H-tree from a clk pin above the       Flat skew script after
     channel put tile 7's pin about 190 ps              middle channel, with buffers in the      placement and after the
     after tile 1's. One unbuffered 336 um              channels and equal spurs. The tree       clock tree, at SS and FF
     net gives 40 to 150 ps with over 60 ps             builder inside the tile. Skew shared as  (planned)
     of slew, and a trunk of the tile's own             45, 20 and 35 ps. SRAM clocks about 40
     with many gates adds about 84 ps. The              ps early and measured apart.
     100 ps limit fails.

R6   Over the core less the tiles the engine  serious   Engine utilization is taken over the     Floorplan check in CI
     reaches only about 43% (16,445 um2 over            west and east regions, and the channels  (planned)
     38,400 um2). 52% on that basis leaves              count with the tile row.
     too little width for the ten SRAMs (167
     um side by side) and their pin channels.

R7   When valid falls, tile 0's gated chain   moderate  Only the 256 data bits are gated by the  Gate-level runs from
     register keeps valid at 1, and tile 1              incoming valid. Valid bits, flags, hop   all-ones and random starts,
     applies the last plane every cycle. A              counts and every register with a reset   and ``+test=backpressure``
     reset cannot clear a flop that receives            value stay on the free-running clock.    with gaps between beats and
     no clock edge.                                                                              jobs (planned)

R8   ``aresetn`` falls while RVALID waits,    moderate  Every valid and ready output is also     ``+test=resets`` with each
     and the synchronized reset drops RVALID            gated by its raw reset input.            reset asserted mid-transfer
     three aclk cycles later, which AXI                                                          and the port outputs checked
     forbids. ``wt_ready`` stays high for                                                        in that cycle (planned)
     three cycles after ``rst_n`` falls, and
     beats are dropped.

R9   At 8 K-blocks, 2 channel groups and all  moderate  A K-block of fewer than 8 planes is      ``+test=widths`` at 1, 2 and
     w = 2 a K-block lasts 4 cycles, only 4             stretched to 8 cycles, and the lost      3 channel groups and at w =
     of its 8 activation words arrive, and              cycles are stated.                       1, bit-exact with the stated
     four tiles compute with the previous                                                        cycle counts (planned)
     K-block's activations.

R10  The region credit and the done event     moderate  These signals run in the north margin    Engine timing after routing,
     must cross about 400 um of tile row,               with repeaters or registers in the       and the floorplan check's
     where the engine has no horizontal layer           channel rows, and their latency is       list of channel cells
     and no rows. Unbuffered on M4 the wire             stated.                                  (planned)
     takes about 0.6 ns with 550 ps of slew.

R11  ``fakeram_256x128`` needs 50 ps of hold  moderate  SRAM clocks are scheduled about 40 ps    Hold at FF in sign-off, and
     on every input. With balanced clocks               early (R5), and the pin channels are     the hold-buffer count in the
     each of the 1,380 inputs is about 30 ps            sized for the buffers that remain.       run record (planned)
     short at FF, which takes 2,800 to 6,900
     hold buffers.

R12  The chains through the tiles hold about  moderate  The 10% rule applies to the clk chains.  Scan shift simulation
     3,800 flops each and the aclk domain               The aclk registers form one chain of     through every chain
     about 200, so an aclk chain cannot be              their own, whose length is stated.       (planned)
     within 10% of the others.

S1   With both domains in reset, each side    serious   The plan's rule is replaced. All toggles ``+test=resets`` with both
     loaded its job toggle from its copy of             reset to 0, the aclk side holds its      resets together from a
     the other's, so the two toggles copied             request toggles at 0 while it sees the   random start, and
     each other and never reached a known               clk reset, and the clk side holds its    ``+test=handshake``
     value.                                             done toggles at 0 while abort is high.   (planned)
                                                        START is refused until both sides report
                                                        clear.

S2   After an aclk reset during a job, the    serious   An aclk reset aborts the clk-side job    ``+test=resets`` with
     next job was reported done but had never           through the crossed reset level and      ``aresetn`` in mid-job and a
     run.                                               holds the done toggles at 0, a done      LOAD in the first cycle
                                                        pulse that arrives after the abort is    after its release (planned)
                                                        dropped, and START is refused until the
                                                        clk side reports idle.

S3   No rule said when a weight bank is       serious   A LOAD command names the bank and its    ``+test=regs`` with refused
     loaded or when it may be overwritten, so           group count, and only it overwrites a    LOAD and START, and
     a load could replace the weights of a              bank. LOAD is refused for the running    ``+test=workload`` loading
     running job.                                       job's bank, and START for a bank that is the other bank during a job
                                                        not ready or has too few groups.         (planned)

S4   Activation beats that arrived before     serious   Activations are accepted only after      ``+test=backpressure`` with
     START were split into pixel sets by a              START, exactly the job's pixel sets at   beats offered before START
     K-block count that was not the job's.              its own K-block count, in the stated     (planned)
                                                        beat order.

S5   A split-K job with more than one pixel   serious   START with more than one pixel set is    ``+test=regs`` with a
     set lost its partial sums without an               refused unless CLEAR and DRAIN are both  refused START, and
     error, because each tile's accumulators            set.                                     ``+test=saturation`` with
     hold one pixel.                                                                             split-K jobs chained on one
                                                                                                 set (planned)
==== ======================================== ========= ======================================== ============================

A later change to the architecture is reviewed in the same way, and its findings are
added to this table.
