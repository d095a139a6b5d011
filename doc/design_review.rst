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

A covering run is a testbench run, named by its ``+test`` argument, a flow or
sign-off run, numbered as in Monteria-MXU Runs, or one of the flow's own checks. The
twelve testbench runs pass on the RTL in the bench check of sign-off run 21, which
gave the testbench figures below, and in gate-level simulation of the final netlists
in sign-off runs 20 and 21. Each other figure comes from the run or check named beside
it. A part of a failing case that no run checks is marked not covered.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed below.

==== ======================================== ========= ======================================== ==============================================
ID   Failing case                             Severity  Fix, or reason for none                  Covered by
==== ======================================== ========= ======================================== ==============================================
R1   With 8 K-blocks, 4 channel groups and    serious   A four-word result store in each tile    ``+test=drain``, four back-to-back pixel sets
     every w = 2, a group's final sum stays             takes a DRAIN job's final sums. The      at every w = 2, bit-exact, sets 1 to 3 ended
     in the accumulator for only 8 cycles               slots are issued during the next set,    128 clk cycles apart at 64 planes a set, and
     before the next set clears it. All 32              whose final K-block waits until they     ``+test=workload``, plane rate 0.966, pass
     words would have to leave within 14                have been issued.
     cycles, so 18 are lost, or the next set
     stalls 18 cycles (plane rate 0.78).

R2   START written at 0 ns reaches the clk    serious   BUSY is set on the aclk side by the      ``+test=busy``, JOB, PIXEL_SETS and START
     side's busy flag at about 3 ns, which              START write itself and cleared by the    writes refused in every aclk cycle of a
     returns to aclk at about 6 ns. A                   returning done toggle. Job-register      running job, passes
     job-register write or a second START at            writes and START get SLVERR while it is
     4 ns still sees idle, and it changes the           set.
     running job or is lost.

R3   Nine pixel sets at one channel group     serious   The output buffer is eight regions of 32 ``+test=outbuf``, 12, 10 and 9 pixel sets at
     with ``res_ready`` low. Sets 0 to 7 hold           words, one per set. A region is freed    1, 2 and 3 channel groups with ``res_ready``
     64 words, 192 words seem free, and set 8           once all of its words have been read,    low for 1,200 clk cycles and then in long
     overwrites set 0's unread words.                   and a final K-block is issued only with  stretches, bit-exact, passes
     Counting 32 words reserved against 8               a free region.
     freed per set instead deadlocks after 10
     sets.

R4   After a START both request toggles are   serious   Each domain's reset state crosses to the ``+test=resets`` (seeds 1 and 2), each reset
     1. A reset of either domain alone clears           other as a level, START is refused while alone and both together during a load, a job
     its own toggle, and the clk side sees a            the clk domain is in reset, and a job    or waiting words, and ``+test=handshake`` at
     new request and runs the last job again.           cut off by a clk reset ends as           ``+domain=clk`` and ``+domain=aclk``, a reset
                                                        JOB_ABORTED. The toggles follow S1: the  in each clk cycle of the START request and the
                                                        request toggles are held at 0 while the  done return, pass
                                                        clk reset is seen, and the done toggles
                                                        while abort is high.

R5   Clock buffers chained from channel to    serious   An H-tree from a clk pin above the       Flat clock-skew check after routing, 25.7 ps
     channel put tile 7's pin about 190 ps              middle channel, with buffers in the      at SS and 32.0 ps at FF, tile pins 1.8 and 1.4
     after tile 1's. One unbuffered 336 um              channels and equal spurs. The tree       ps apart, engine to tiles +9.9 and +15.2 ps,
     net gives 40 to 150 ps with over 60 ps             builder inside the tile. Skew shared as  SRAM advance 33.2 to 42.3 ps at SS, passes
     of slew, and a trunk of the tile's own             45, 20 and 35 ps. SRAM clocks about 40
     with many gates adds about 84 ps. The              ps early and measured apart.
     100 ps limit fails.

R6   Over the core less the tiles the engine  serious   Engine utilization is taken over the     Floorplan check, engine utilization 51.4% over
     reaches only about 43% (16,445 um2 over            west and east regions, and the channels  the west and east regions, passes
     38,400 um2). 52% on that basis leaves              count with the tile row.
     too little width for the ten SRAMs (167
     um side by side) and their pin channels.

R7   When valid falls, tile 0's gated chain   moderate  Only the 256 data bits are gated by the  Gate-level simulation of all twelve testbench
     register keeps valid at 1, and tile 1              incoming valid. Valid bits, flags, hop   runs from all-ones and random starts (sign-off
     applies the last plane every cycle. A              counts and every register with a reset   runs 8 and 9), ``+test=backpressure`` with
     reset cannot clear a flop that receives            value stay on the free-running clock.    gaps between beats included, passes
     no clock edge.

R8   ``aresetn`` falls while RVALID waits,    moderate  Every valid and ready output is also     The port rule, checked at every clk and aclk
     and the synchronized reset drops RVALID            gated by its raw reset input.            edge of every run, passes. Resets come during
     three aclk cycles later, which AXI                                                          loads, jobs, waiting words and AXI writes in
     forbids. ``wt_ready`` stays high for                                                        ``+test=resets`` and ``+test=handshake``.
     three cycles after ``rst_n`` falls, and                                                     ``+test=resets`` also asserts ``aresetn``
     beats are dropped.                                                                          while a read and a write response wait,
                                                                                                 passes

R9   At 8 K-blocks, 2 channel groups and all  moderate  A K-block of fewer than 8 planes is      ``+test=widths``, 15 jobs at 1 to 4 channel
     w = 2 a K-block lasts 4 cycles, only 4             stretched to 8 cycles, and the lost      groups with most K-blocks stretched and the 9
     of its 8 activation words arrive, and              cycles are stated.                       jobs of the cycles case, bit-exact, passes.
     four tiles compute with the previous                                                        Each of their 22 DRAIN jobs with a stated
     K-block's activations.                                                                      count, at 1 to 4 channel groups and w = 1
                                                                                                 included, ends at exactly that count. The job
                                                                                                 of 8 K-blocks at 2 channel groups of w = 2
                                                                                                 ends its sets 119 and 183 cycles after its
                                                                                                 first set's last beat, passes

R10  The region credit and the done event     moderate  These signals run in the north margin    Engine run 6 after routing, setup +15.6 ps,
     must cross about 400 um of tile row,               with repeaters or registers in the       and flat timing, worst setup +38.1 ps at SS,
     where the engine has no horizontal layer           channel rows, and their latency is       pass
     and no rows. Unbuffered on M4 the wire             stated.
     takes about 0.6 ns with 550 ps of slew.

R11  ``fakeram_256x128`` needs 50 ps of hold  moderate  SRAM clocks are scheduled about 40 ps    Sign-off run 9, SRAM hold met at FF with 1,431
     on every input. With balanced clocks               early (R5), and the pin channels are     engine hold cells, passes
     each of the 1,380 inputs is about 30 ps            sized for the buffers that remain.
     short at FF, which takes 2,800 to 6,900
     hold buffers.

R12  The chains through the tiles hold about  moderate  The 10% rule applies to the clk chains.  Scan shift simulation through the 10 engine
     3,800 flops each and the aclk domain               The aclk registers form one chain of     and 8 tile chains passes. The floorplan check
     about 200, so an aclk chain cannot be              their own, whose length is stated.       gives clk chains 4.7% apart and an aclk chain
     within 10% of the others.                                                                   of 145 flops

S1   With both domains in reset, each side    serious   The plan's rule is replaced. All toggles ``+test=resets`` with both resets together,
     loaded its job toggle from its copy of             reset to 0, the aclk side holds its      gate-level simulation from all-ones and random
     the other's, so the two toggles copied             request toggles at 0 while it sees the   starts (sign-off runs 8 and 9), and
     each other and never reached a known               clk reset, and the clk side holds its    ``+test=handshake``, pass
     value.                                             done toggles at 0 while abort is high.
                                                        START is refused until both sides report
                                                        clear.

S2   After an aclk reset during a job, the    serious   An aclk reset aborts the clk-side job    ``+test=resets`` with ``aresetn`` in mid-job
     next job was reported done but had never           through the crossed reset level and      and in each clk cycle around the end of a set,
     run.                                               holds the done toggles at 0, a done      with a LOAD in the first aclk cycle after its
                                                        pulse that arrives after the abort is    release, passes
                                                        dropped, and START is refused until the
                                                        clk side reports idle.

S3   No rule said when a weight bank is       serious   A LOAD command names the bank and its    ``+test=regs``, refused LOAD of the running
     loaded or when it may be overwritten, so           group count, and only it overwrites a    job's bank, refused START on a bank not ready,
     a load could replace the weights of a              bank. LOAD is refused for the running    being loaded or with too few groups, and a
     running job.                                       job's bank, and START for a bank that is LOAD of the other bank during a job, passes
                                                        not ready or has too few groups.

S4   Activation beats that arrived before     serious   Activations are accepted only after      ``+test=regs`` with beats offered from the
     START were split into pixel sets by a              START, exactly the job's pixel sets at   start of the run, none taken before START or
     K-block count that was not the job's.              its own K-block count, in the stated     for a refused START, passes. The stream check
                                                        beat order.                              of every run, ``+test=backpressure`` included,
                                                                                                 fails a beat taken ahead of its START, and
                                                                                                 passes

S5   A split-K job with more than one pixel   serious   START with more than one pixel set is    ``+test=regs``, START of 2 pixel sets refused
     set lost its partial sums without an               refused unless CLEAR and DRAIN are both  with CLEAR alone, DRAIN alone and neither, and
     error, because each tile's accumulators            set.                                     ``+test=saturation``, 521 split-K jobs chained
     hold one pixel.                                                                             on one pixel set, pass

==== ======================================== ========= ======================================== ==============================================

A later change to the architecture is reviewed in the same way, and its findings are
added to this table.

3 Findings after sign-off
=========================

The signed-off design of runs 11 and 12 was read again, with its records and layout
pictures, before release. The findings below were fixed without a change to the RTL
or to the architecture, and are listed with the run or test that covers each.

==== ======================================== ========= ======================================== ==============================================
ID   Failing case                             Severity  Fix, or reason for none                  Covered by
==== ======================================== ========= ======================================== ==============================================
C1   The outline at RTL freeze was no target, minor     Each level's outline is a goal on die    The ``goals`` check of sign-off runs 20 and
     so a later layout could grow without a             area: the tile at most 5,470 um2, the    21, tile 5,464.35 um2 and engine 89,237 um2,
     check failing.                                     engine at most 89,300 um2.               passes

C2   Six mutants of the sign-off draw         moderate  The specification states the tile's      ``+test=resets`` at seeds 1 and 2 kill tile
     survived: the tile's test-mode reset               reset in test mode, and the resets runs  mutant 100 and engine mutant 104. The tile
     bypass (tile and engine), invalid                  run jobs with ``test_mode`` at 1. A      testbench's ``+test=activations`` and
     activation words, the tile's reset                 tile testbench on the tile's own ports   ``+test=reset`` kill tile mutants 93, 102 and
     register held, gaps inside a group and             drives invalid words, gaps inside a      106 in runs without ``--release``. Engine
     the activation bank flag after a job.              group and resets with busy chains.       mutant 1 is not covered: no port sequence
                                                                                                 reaches it

C3   The set length of the stall rules used   moderate  The specification and Monteria-MXU       ``+test=widths``, exact cycle counts of 22
     the stretched length of a set's final              Interface, section 3.4, take the final   DRAIN jobs; at K 2, C 1 and w 1 the sets end
     K-block, where its slots follow its last           K-block's planes. The RTL was already    16 cycles apart, passes
     plane. At K 2, C 1 and w 1 it gave 21              so.
     cycles a set for 16.

C4   CI did not run coverage, which the       minor     ``make ci`` runs coverage beside the     ``make ci``, function step, coverage of both
     specification asks for from RTL freeze             lock, design, bench and mutant checks,   levels, passes
     on.                                                both levels side by side.

C5   Scan chain 8 walked the clock-gate       minor     Chain 8 is ordered by placement, with a  Runs 13 and 14, chain 8 of 8.9 mm with 10
     groups one by one: 20.6 mm of hops, 47             lock-up latch at each of its 50 changes  hops over 50 um, engine hold buffers 1,205
     over 50 um, one of 403 um back from the            of clock branch, and ends above the      against 1,556, and the scan shift check
     east end of the row.                               east end of the row.                     through every chain, pass

C6   After chain 8 moved, legalizing pushed   serious   The global-route stage repairs setup     Run 14, setup +20.1 ps at SS after routing,
     the raw reset's repeaters into the                 once more after legalization, on the     and sign-off run 21, pass
     channels in stacks, and ``rst_n`` to               legal placement.
     ``res_valid`` took 509.5 ps of its 500
     (run 13).

C7   The routed database went straight to     moderate  An ECO stage after routing at each       Runs 15 to 18, a tile without hold repair
     GDS and views, with no stage to repair             level times every mode at SS and FF on   mended from -31.3 to +15.0 ps of FF hold and
     a late violation.                                  extracted wires, repairs and reroutes    passing sign-off's timing checks, and both
                                                        what fails, and leaves a clean layout    clean layouts left unchanged
                                                        unchanged.

C8   The hand-off SDC sourced the sign-off    moderate  The hand-off SDC is written per mode     Run 19, each file read alone with no warning
     command's helper, so no other timing               and corner with every budget resolved    and every port's slack equal to the own
     tool could read it, and nothing                    on the routed tree, and the engine's     constraints', the model within 1 ps of the
     compared the engine's Liberty with the             Liberty is compared with its routed      routed engine on every output
     routed engine.                                     netlist at boundary paths.
==== ======================================== ========= ======================================== ==============================================


4 Findings on the release 1.1 change
====================================

The change to a registered ``irq`` was worked through the specification and the
released layout before the ECO was scripted. Its findings are listed below, with the
runs numbered as in Monteria-MXU Runs.

==== ======================================== ========= ======================================== ==============================================
ID   Failing case                             Severity  Fix                                      Covered by
==== ======================================== ========= ======================================== ==============================================
E1   JOB_DONE is set at the same ``aclk``     serious   ``irq`` comes from a flip-flop on        ``+test=irq``, which makes the coincidence
     edge as a write clears LOAD_DONE, both             ``aclk`` that holds the OR, one cycle    happen and checks ``irq`` at every edge, and
     enabled. The OR of the changing terms              later (Monteria-MXU Interface, section   the sign-off bench of run 26
     can fall for a moment, and the                     4.1).
     interrupt controller's synchronizer
     takes a new edge.
E2   A register without a reset holds its     moderate  The register is reset by the             ``+test=irq`` and ``+test=resets``, ``irq``
     last value one cycle into the                      synchronized ``aresetn``, at the same    checked through ``aresetn`` and ``rst_n``, and
     synchronized reset, so ``irq`` would               edge as IRQ_STATUS and IRQ_ENABLE.       the four-state reset check of ``make checks``
     fall 3 to 4 ``aclk`` cycles after
     ``aresetn`` falls, against the 2 to 3
     of section 5.2.
E3   Resynthesized, the register's logic      moderate  The patched RTL keeps ``irq_pending``    The ECO's report and the ``frozen`` check of
     took the synchronized reset into the               as a net, so the ECO meets release       run 24: 3 cells added, none moved or removed
     OR (an OA332, an OA22 and an                       1.0's logic there and adds only the
     inverter). Copied as it stood, it                  register, the AND with the reset and
     would have added four cells and left               the output inverter.
     release 1.0's OR (an AO221 and an
     AO32) driving nothing.
E4   The new register is a sink of the        minor     The ECO takes the nearest ``aclk`` leaf  Run 24: leaf 2.0 um away, chain 9 one hop
     ``aclk`` tree and a flop of chain 9. A             buffer, and the chain hop where the      longer by 1.08 um, FF hold of the hop
     new branch would shift the tree's                  flop adds the least wire (1.08 um), and  20.4 ps, scan shift of 146 flops in
     skew, and a far hop would cost hold                the frozen check allows only the new     ``make checks``
     buffers.                                           sink.
==== ======================================== ========= ======================================== ==============================================

5 Findings on the 1.1 GHz grade
===============================

The grade's closure plan (Monteria-MXU Specification, section 12) was worked through
by a reviewer who had only the specification, after the trial synthesis and the
first placements at 909 ps (runs 30 to 32). Its findings are listed below with the
runs, numbered as in Monteria-MXU Runs, and the checks that cover them.

==== ======================================== ========= ======================================== ==============================================
ID   Failing case                             Severity  Fix, or reason for none                  Covered by
==== ======================================== ========= ======================================== ==============================================
G1   A port budget is time outside the tile.  serious   Section 12.1 and the path table now say  Tile sign-off of runs 33 and 35 meets every
     Cutting ``e_`` from 580 to 489 ps keeps            that the ``w_`` side gives up the 91 ps  ``w_`` and ``e_`` end at SS and FF. The flat
     the 420 ps from a register to its pin,             and the register-to-pin side keeps its   check of run 39 finds every neighbor path at
     and the ``w_`` side falls from 550 to              420 ps. The split is kept, because       251.2 ps or more of setup
     459 ps. Its worst end (+58.3 ps at                 layout repairs the ``w_`` ends that
     1.0 GHz) would miss by 32.7 ps, and the            miss, and the flat hop has the margin.
     plan said the reverse.                             The balanced split of 568 and 371 ps
                                                        is the alternative if a later layout
                                                        cannot close them.
G2   The 1,959 ends behind ``scan_en`` in     moderate  The text names them. ``scan_en`` stays   Tile sign-off of runs 33 and 35: setup met at
     func mode cannot all be clock-gate                 free in the tile's func mode, as at      SS in func mode with ``scan_en`` free
     enables (a tile has 13 gates). They are            1.0 GHz, so that layout also repairs
     the flops' scan enables, and they must             hold on the shift paths, and the
     gain 46.2 ps.                                      repair closes these ends.
G3   The trial placement of the tile has      moderate  The Vt-mix check counts every cell but   ``make checks`` of run 39: 11.7% in the tile,
     23.7% SLVT of its logic cells, 218                 taps, fillers and decaps, clock and      1.7% in the engine and 10.5% flat
     cells under the 25% limit, and the plan            hold buffers included. The share after
     gives no later figure.                             routing is given in section 12.7.
G4   The tile's outline is fixed, and at      moderate  The routed figures are given. The        Runs 33 and 35: 58.1% of the core (cells
     58% it leaves 24.9 um2 over release                grade's tile reaches 58.1%, 0.1 point    and taps), hold buffers 5.70% of cell area;
     1.1's cell area, while the grade adds              over the plan's 58% and inside the       floorplan check of run 39 within its 60% bar
     repair and hold cells.                             floorplan check's 60% bar, because the
                                                        outline may not grow. It is listed
                                                        as an open item.
G5   The tile's classes read 6 to 9 ps worse  moderate  The grade is timed flat on every path,   Flat check of run 39: worst flat register
     flat than alone, and the plan sets no              not only at the hops, and the plan       path +8.7 ps at SS (accumulator loop of
     setup margin for it. The stated cause              gives the measured figure instead of     tile 0), against +6.8 ps for the tile alone
     cannot act inside one tile.                        the cause.                               in run 33
G6   ``act_valid`` into the writer's clock-   moderate  The engine's repair closes it, as the    Engine flow of run 36 (+22.6 ps worst setup
     gate enable must gain 64.2 ps, and the             routed engine shows, so the RTL stays    on extracted wires) and the engine's
     trial's ideal clocks say nothing of the            release 1.1's.                           sign-off of run 43
     gate's early clock.
G7   ``rst_n`` gates the stream outputs       moderate  Measured on the routed engine against    Run 38: ``rst_n`` reaches ``res_valid`` in
     "within half a period" (section 5.3),              T - budget: 409 ps for ``res_valid``,    250 ps, ``wt_ready`` in 405 ps and
     454.5 ps at 909 ps, and no port may                459 ps for the ready outputs. The        ``act_ready`` in 383 ps at SS
     offer a transfer from the cycle of its             1.0 ns bound stays the constraint.
     reset, which leaves 409 ps for
     ``res_valid``.
G8   A crossing bound of 1.0 ns is longer     minor     The crossing wires are far shorter than  Run 38: worst ``aclk`` to ``clk`` crossing
     than the 909 ps ``clk`` period, so a               a period, which section 12.1 now says.   314 ps, ``clk`` to ``aclk`` 192 ps at SS
     toggle could be caught one edge late               The bound is the specification's and
     and ``job_start`` come 5 cycles after              stays.
     the toggle.
G9   With the loader strip fixed, nothing     moderate  The engine's utilization is measured on  Floorplan check of runs 34 and 39: 51.3%
     holds the engine at 52%.                           the routed grade.                        of the west and east regions
G10  The engine's cell count against its      minor     Counted as at 1.0 GHz, without taps.     Sign-off ``size`` check of run 43, and the
     28,000 limit cannot be checked from                                                         Vt-mix check of run 39: 21,435 cells
     the trial, which counts taps.
G11  The plan gives no figure for the tile's  minor     Section 12.2 adds them.                  Tile sign-off of run 35, engine sign-off of
     ``scan_out``, the engine's scan ports,                                                      run 43
     ``res_ready`` into the output SRAM
     enables or the SRAM's cycle time.
G12  The hop's split point of 102 ps fits     minor     Section 12.5 is corrected. The hop       Flat check of run 39: every hop meets with at
     the pairs of tiles on one leaf buffer              figure comes from the flat check over    least 251.2 ps at SS
     only. Tiles 3 and 4 split at the                   every hop, so it stands.
     trunk, up to 31.1 ps of OCV.
G13  The drop-in check reads the LEF, which   minor     The check also compares the port order   ``make checks`` of run 39 (drop-in). In run
     carries no port order.                             of each level's netlist header.          34 the same check found 91 engine pins
                                                                                                 moved, which runs 36 and 38 mended
==== ======================================== ========= ======================================== ==============================================

6 Findings on the spare cells
=============================

The spare-cell plan of release 1.2 (Monteria-MXU Specification, section 13) was worked
through by a reviewer who had only the specification, after the placement trial of run
51 and before the spare levels' first layouts. The reviewer computed with the kit's LEF
and Liberty. The findings are listed below with the runs, numbered as in Monteria-MXU
Runs, and the checks that cover them.

==== ======================================== ========= ======================================== ==============================================
ID   Failing case                             Severity  Fix, or reason for none                  Covered by
==== ======================================== ========= ======================================== ==============================================
P1   A spare ``FAx1`` 18 um from a column's   serious   Section 13.2 states the reach: a spare   The own spare-cell check of run 61 holds the
     stage 1 gains 3.1 fF on its output and             at the limit costs about 100 ps, so      distances of section 13.2
     each input, about 100 ps and 85 ps at              spares serve paths with 250 ps or
     SS. Stages 1 to 3 keep 47 to 67 ps, so             more, the control paths of both
     the fix misses setup by 50 to 150 ps.              levels. A fix inside a column needs
                                                        base layers unless a spare is a few um
                                                        away. The mix stays RVT, because LVT
                                                        spares would not close this case either.
P2   The engine's registers in the channels   moderate  One cluster stands at each of the row    Spare engine of run 58 and its check in run
     (row pipeline, ``clk`` reset                       pipeline's four stages in the            60: every register within the limit,
     synchronizer) lie 41.5 to 190 um from              channels, which also serves the reset    channel registers included
     any cluster of the west and east                   synchronizer, so the limit holds over
     regions, against the 30 um limit.                  every register. The engine's limit is
                                                        now 50 um, because the first trial's
                                                        20.1 um had left out the registers
                                                        between the SRAMs by a fault of the
                                                        stage, and the corrected trial gave
                                                        45.6 um.
P3   Moving a spare flop to a gated clock or  moderate  A spare flop keeps its clock, and an     Section 13.3; no layout change
     to ``aclk`` puts a branch change without           enable is built as a recirculating
     a lock-up latch into its chain, or a               select (AO21 or AO32 and an inverter
     ``clk`` flop into the ``aclk`` chain,              on QN). Clock moves are not allowed.
     and the frozen clock tree refuses it.
P4   On a changed level a used spare fails    moderate  The check takes the list of used spares  Section 13.7; the check's run on the base
     the tie and open-output rules and can              and leaves them out of those rules and   levels in run 61
     break the distance limit, and the plan             of the distances. A changed level is
     gives no equivalence proof of the fix.             proven equal to its patched RTL with
                                                        the used flops mapped by name.
P5   Barring ``xp`` cells at both levels      moderate  The text is corrected: no spare is an    Hold-buffer check of run 61: hold repair
     would take the delay cells (``HB*xp67``)           ``xp`` cell, and hold repair keeps the   uses the kit's delay cells as in release 1.1
     from hold repair, which then needs                 kit's delay cells, as in release 1.1.
     ``BUFx2`` at 25% more area a buffer.
P6   The leakage of sections 13.4 and 12.3    minor     Corrected to 1.52 and 1.61 nW a          Section 13.4
     is half the kit's, because the VSS                 cluster, and the ``INVx1`` figures of
     groups (0 nW) were averaged in.                    section 12.3 to 5.10, 0.50 and 0.051 nW.
P7   The scan-link counts of section 13.5     minor     Recounted on the routed tile of run 20:  Run 56: 65.2 um2 of hold buffers and 56.0%
     add to 3,584 links where the chains                3,705 links, 2,621 between branches      at global routing
     have 3,705, and the areas do not                   with 2,222 hold buffers, 997 on one leaf
     close.                                             with 63.
P8   A band can hold one to three spare       minor     The chains are cut by count, so each     Stitch report of run 56: chains of 466 and
     flops, so "each chain gains two" does              tile chain holds 466 or 467 flops,       467 flops; floorplan check of run 61
     not follow, and engine chains 0 to 7               and the text says so.
     also take the tiles' spares.
P9   The base figures mix release 1.1 with    minor     Section 13 cites the tile of run 20,     Section 13
     the 1.1 GHz grade (51.3%, the trial on             the engine of run 26 and release 1.1's
     the grade's engine).                               own 51.3%, and says why the trial used
                                                        the grade's placed engine.
P10  A used spare flop changes the test       minor     Section 13.3 says that the patterns are  Section 13.3
     responses, and the tied spares cannot              generated again after a change and that
     be tested.                                         the tied spares leave the fault list.
P11  Section 13.6 holds M1, but M1 is an      minor     The router reaches pins with M1 stubs,   Routed tile of run 57: every one of its 32
     allowed routing layer, so a tie wire on            so section 13.6 now lets a change edit   tie nets has M1 stubs
     M1 could not be removed.                           the routing on M1 and holds the cells'
                                                        own M1 shapes and the rails.
==== ======================================== ========= ======================================== ==============================================

The reviewer found sound: the cluster areas and counts against the kit's LEF, the tile's
57.52% and 24.6 um2 of room, the tie cells' loads (21 and 22 inputs, with no capacitance
limit in the Liberty), two sample fixes built from one cluster within the layer rules
(a sideband qualifier in the tile and a state bit with a synchronous reset in the
sequencer), and a used spare flop's chain order, length and polarity.

7 Findings on the release 1.3 change
====================================

Release 1.3 was not released (Monteria-MXU Specification, section 14). The fixes below
stand in the documents at commit ``01c8f4d``, where its scripts run.

The change of release 1.3 (Monteria-MXU Specification, section 14, with Monteria-MXU
Interface, sections 3.1 to 5) was worked through by a reviewer who had only those two
documents, after the ECO's first complete run (run 76). The reviewer found the cases of
a refused LOAD with the bit set, a LOAD in the first ``aclk`` cycle after ``aresetn``,
a full-width load beside a job on the other bank, the crossing's qualification and
bound, hold of the used flops, the tie nets' loads, the seven opened masks and scan to
hold as written. The findings are listed below with the runs and tests that cover them.

==== ======================================== ========= ======================================== ==============================================
ID   Failing case                             Severity  Fix, or reason for none                  Covered by
==== ======================================== ========= ======================================== ==============================================
W1   After a full-width load the clk copy     serious   None in the design: ``differs`` is       Testbench run of a full-width load followed by
     stays 1 and gate 10 sets ``differs[6]``            cleared in the ``load_start`` cycle,     a load of narrow groups with the bit at 0,
     in idle. If ``differs`` were cleared               when the copy already holds the new      each group's ``wt_ready`` gap and the job's
     only in the width cycle, the next load             bit, and no beat is taken in that        cycles checked; equivalence of run 79
     with the bit at 0 would store its first            cycle. Section 14.1 now states when
     group at width 8.                                  ``differs`` is cleared and when bit 6
                                                        first rises.
W2   ``rst_n`` no longer resets               moderate  None: ``differs`` had no reset in        Four-state reset check of run 80; testbench
     ``differs[6]``, and the copy, which has            release 1.2 either, and the first        reset runs
     no reset, leaves it X after power-up.              ``load_start`` clears it. Section 14.1
                                                        says so.
W3   By the rule of section 13.2 a spare at   moderate  The ECO times its database in both       Run 77: gate 10 from ``spare_14`` at 73 um,
     the 50 um reach costs about 560 ps, more           modes at SS and FF and fails on any      192.2 ps of setup on the loader's path
     than the loader's path into                        miss. The rule is restated in section
     ``differs[6]`` keeps, and the script               14.4 with the measured 1.8 ps an um of
     takes the nearest spare with no bound.             the routed case.
W4   The rule of one buffer for a run over    minor     The rule is stated as the script         Run 77; electrical check of run 79
     60 um does not match two runs of 73 and            applies it: one buffer nearest the
     91 um, and no slew is given.                       middle of a run whose ends lie more
                                                        than 60 um apart.
W5   The engine's worst slacks in section     minor     They are the ECO stage's own             Runs 77 and 79
     14.4 (+22.8 ps, +14.2 ps) differ from              extraction, before and after the change
     section 13.8's sign-off figures.                   alike. Sign-off's figures are in the
                                                        runs table.
W6   Gate 5 is right only if the base's       minor     Section 14.2 states that the select is   Equivalence of run 79; readback test of every
     LOAD read select is active low.                    active low and that gate 5 takes the     address with the bit at 0 and 1
                                                        two terms whose AND is the LOAD read.
W7   Gate 10's A inputs share one net, so     minor     Section 14.5 lists the four redundant    Section 14.5
     their stuck-at-1 faults are                        pin faults, of gates 5 and 10.
     undetectable.
W8   The crossing table of section 6.6        minor     The load request row names FULL_WIDTH,   Crossing check of run 79; run 77
     lacks the new bit, and section 14.4                and section 14.4 gives the enable
     lacks the enable path into the new clk             path (539.5 ps setup, 54.2 ps hold).
     flop.
W9   Section 14.1 leaves out                  minor     Corrected.                               Section 14.1
     ``read_data[15]`` and puts the rise of
     ``differs[6]`` one cycle early.
==== ======================================== ========= ======================================== ==============================================

8 Faults after release and the review of their fixes
=====================================================

Two faults were found in the sources of every release after release 1.2 and release 2.0
were made, each with the failing case below (D1 and D2). Their fixes changed the port
gating of the plan's reset rule (R8), so a reviewer who had only the specification, the
interface and the integration notes worked the changed behaviour through them (X1 to
X5), and sign-off's gate-level simulation found X6. The rows are listed below.

==== ======================================== ========= ======================================== ==============================================
ID   Failing case                             Severity  Fix, or reason for none                  Covered by
==== ======================================== ========= ======================================== ==============================================
D1   A DRAIN job's final K-block has one      serious   The set's last plane ends the region     ``+region_after``: the case and an abort
     plane, so the reserve and the set's                hold before the reserve is looked at,    swept around the plane, failing on the RTL
     last plane come in one cycle and the               so a later abort owes the region and     before the fix and passing after it, in the
     region stays held. ``aresetn`` during              returns nothing. Specification section   bench check of run 93
     the set's drain returns the region,                3.5 states it.
     and the output stage frees it again,
     so the credit counts nine regions.
     Set 8 of the next job overwrites set
     0's words, and the port stops after
     eight sets.
D2   ``rst_n`` falls 30 ps before a ``clk``   serious   The stream outputs follow the            ``+stream_reset_after``: ``rst_n`` dropped
     edge during a load. ``wt_ready``,                  synchronized ``rst_n`` alone and close   between edges while each output is 1, each
     gated by the raw pin, falls at once,               after the second edge that samples it    held until the next edge, failing before the
     and the source's flops sample it                   low. R8's fix now holds for the          fix and passing after it; the port rule of
     metastable, so a beat is dropped or                AXI4-Lite port alone, and the path of    every run, run 93
     repeated. ``act_ready`` and                        G7 no longer exists.
     ``res_valid`` fail the same way.
X1   A stretched final K-block goes on        moderate  Section 3.5 now gives the region back    ``+region_after``, run 93
     after the set's last plane, and                    only for an abort before the last
     section 3.5 gave the region back for               plane.
     an abort anywhere inside it.
X2   Interface section 5.3 gives the fourth   minor     Section 5.3 now gives the fourth edge    ``+test=resets``, whose port rule holds ready
     ``clk`` edge after ``aresetn`` for the             as the latest one. The exact count was   at 0 from the fourth edge
     ready outputs, and specification                   not restated.
     sections 1.3 and 6.6 imply an earlier
     one.
X3   The latency table of interface section   minor     The table states that its counts are of  Crossing check of ``make checks``, run 97:
     3.4 holds only for crossing paths under            edges at the registers and need paths    longest path 341.5 ps at 1.0 GHz and 295.9 ps
     half a period, and a path near the                 under half a period, and how the clocks' at 1.1 GHz
     1.0 ns bound could also let a done                 insertion delays move them at the ports.
     toggle reach ``aclk`` before the reset.            The 1.0 ns bound stays, because the
                                                        wires are far shorter.
X4   "0 from the second edge" reads one way   minor     Interface section 5.2 and integration    ``+stream_reset_after`` and the port rule of
     for the streams and another for the                notes section 3.4 say after which edge   every run, run 93
     AXI4-Lite port.                                    each port closes and at which a
                                                        transfer can still move.
X5   Specification section 5.3 gave half a    minor     The port budgets of the constraints are  Sign-off timing of run 93
     period for the synchronizer's path to              given, and section 5.4 lists the
     the stream ports, and section 5.4 no               synchronized ``rst_n``'s run to the
     longer listed its run to the east.                 result port.
X6   At power-up the stream outputs follow    minor     Interface section 5.2 states that the    Gate-level simulation from all ones in the
     flops of unknown state until the                   partners must move nothing before that   sign-off of run 93
     synchronized reset reaches them, so a              edge, and the testbench counts no
     word is offered at the second ``clk``              transfer before the first reset has
     edge of the power-up reset. Sign-off's             taken effect.
     simulation from all ones failed on it
     (run 91).
==== ======================================== ========= ======================================== ==============================================
