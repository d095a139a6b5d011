.. ===========================================================================
.. interface.rst
.. Ports, registers and their behaviour
.. ===========================================================================

===============================
Monteria-MXU Interface
===============================

1 Overview
==========

The engine (``mxu_top``) computes ``OUT[p][n] = sum over K of W[n][k] * A[p][k]`` in
INT8 by INT8 with saturating INT32 accumulation. Weights are loaded into one of two
weight banks by a load command, activations stream in per job, and results leave
through the result port. Software controls the engine through AXI4-Lite registers on
``aclk``. Everything else runs on ``clk``. ``COLUMNS`` is 8 in this release, so one
channel group holds 8 output channels and a result word holds 8 INT32 values.

The numbers below are written for ``COLUMNS`` = 8. A group is 32 inputs by
``COLUMNS`` output channels, a K-block is 32 inputs, and a pixel set is 8 pixels,
one for each tile.

2 Ports
=======

2.1 Engine ports
----------------

The engine has the following ports.

=================== ====== ======= ===== ============================================
Port                Dir    Width   Clock Description
=================== ====== ======= ===== ============================================
``clk``             in     1             Engine clock, 1.0 GHz
``rst_n``           in     1       async Engine reset, active low
``aclk``            in     1             Register clock, 500 MHz, asynchronous to clk
``aresetn``         in     1       async Register reset, active low
``wt_valid``        in     1       clk   Weight beat valid
``wt_ready``        out    1       clk   Weight beat accepted
``wt_data``         in     128     clk   16 INT8 weights
``act_valid``       in     1       clk   Activation beat valid
``act_ready``       out    1       clk   Activation beat accepted
``act_data``        in     256     clk   32 INT8 activations
``res_valid``       out    1       clk   Result word valid
``res_ready``       in     1       clk   Result word accepted
``res_data``        out    256     clk   8 INT32 results
``res_last``        out    1       clk   Last word of a pixel set
``s_axi_awvalid``   in     1       aclk  AXI4-Lite write address channel
``s_axi_awready``   out    1       aclk
``s_axi_awaddr``    in     8       aclk
``s_axi_awprot``    in     3       aclk  Ignored
``s_axi_wvalid``    in     1       aclk  AXI4-Lite write data channel
``s_axi_wready``    out    1       aclk
``s_axi_wdata``     in     32      aclk
``s_axi_wstrb``     in     4       aclk  A write with any strobe low is refused
``s_axi_bvalid``    out    1       aclk  AXI4-Lite write response channel
``s_axi_bready``    in     1       aclk
``s_axi_bresp``     out    2       aclk  OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in     1       aclk  AXI4-Lite read address channel
``s_axi_arready``   out    1       aclk
``s_axi_araddr``    in     8       aclk
``s_axi_arprot``    in     3       aclk  Ignored
``s_axi_rvalid``    out    1       aclk  AXI4-Lite read data channel
``s_axi_rready``    in     1       aclk
``s_axi_rdata``     out    32      aclk
``s_axi_rresp``     out    2       aclk  OKAY (0) or SLVERR (2)
``irq``             out    1       aclk  Level interrupt from a flip-flop, section 4.1
``scan_en``         in     1             Scan shift enable, 0 in functional mode
``test_mode``       in     1             Test mode, 0 in functional mode
``scan_in``         in     10            Scan chain inputs
``scan_out``        out    10            Scan chain outputs
=================== ====== ======= ===== ============================================

All stream ports follow the valid/ready rule: a beat moves on a rising edge of
``clk`` where valid and ready are both 1. The source holds valid and data stable
until the beat moves. The engine holds ``res_valid``, ``res_data`` and ``res_last``
stable until the word is taken, except in an ``rst_n`` reset (section 5.2). The
engine's ready outputs may rise and fall without a beat.

2.2 Tile ports
--------------

The tile (``mxu_tile``) is a hardened block. Eight copies sit in one row, and each
copy's east ports drive the next copy's west ports. The tile has no index of its
own; every address rides in the chain sidebands.

=================== ====== ===== ===============================================
Port                Dir    Width Description
=================== ====== ===== ===============================================
``clk``             in     1     Engine clock
``rst_n``           in     1     Synchronized reset, active low, registered once
``w_plane``         in     256   Bit-plane from the west
``w_plane_ctl``     in     8     Plane sideband from the west
``w_act``           in     256   Activation word from the west
``w_act_ctl``       in     4     Activation sideband from the west
``w_res``           in     256   Result word from the west
``w_res_ctl``       in     8     Result sideband from the west
``e_plane``         out    256   Bit-plane to the east
``e_plane_ctl``     out    8     Plane sideband to the east
``e_act``           out    256   Activation word to the east
``e_act_ctl``       out    4     Activation sideband to the east
``e_res``           out    256   Result word to the east
``e_res_ctl``       out    8     Result sideband to the east
``scan_en``         in     1     Scan shift enable
``test_mode``       in     1     Test mode
``scan_in``         in     8     Scan chain inputs, one for each column band
``scan_out``        out    8     Scan chain outputs
=================== ====== ===== ===============================================

Every ``e_`` output comes straight from a register of the tile, and every ``w_``
input goes to a register of the tile through buffers only. A chain therefore
moves one tile a cycle.

The tile registers ``rst_n`` once. With ``test_mode`` at 0 its registers are reset
at each edge that follows an edge at which ``rst_n`` was sampled low, so the
plane valid, activation valid and result slot bits at the ``e_`` ports are 0 from
the second edge that samples ``rst_n`` low, and the chain inputs at the first edge
that samples it high are discarded. With ``test_mode`` at 1 the registers are
reset at exactly the edges that sample ``rst_n`` low.

The plane sideband has the following fields.

===== ========= ===============================================================
Bit   Field     Meaning
===== ========= ===============================================================
0     valid     The plane is valid
1     first     Sign plane of the group (p = 0)
2     last      Last plane of the group (p = w - 1)
4:3   group     Channel group c of the group
5     clear     First K-block of a CLEAR job: replace the accumulator
6     final     Last K-block of a DRAIN job: write the result store
7     swap      First plane of a K-block: copy the shadow activations in
===== ========= ===============================================================

A plane that is not valid changes neither the activations nor the column
arithmetic, whatever its other fields hold.

The activation sideband holds ``valid`` (bit 0) and ``hop`` (bits 3:1). A tile
takes a valid word whose hop is 0 into its shadow buffer and passes nothing on.
It passes any other valid word on with the hop decreased by 1. A word that is not
valid is neither taken nor passed on, so it leaves the tile with valid 0.

The result sideband holds ``slot`` (bit 0), ``full`` (bit 1), ``hop`` (bits 4:2),
``group`` (bits 6:5) and ``last`` (bit 7, the set's last slot, passed unchanged).
The sequencer issues empty slots (slot 1, full 0) with the target tile in hop. A
tile passes an empty slot on with the hop decreased by 1, and fills an empty slot
whose hop is 0 with its result store word of that channel group, setting full and
a hop of 0. A full slot passes every later tile with the hop increased by 1, so a
full slot leaves tile 7 with hop ``7 - t``, where t is the tile that filled it.

Bit ``32*c + i`` of a plane is the weight bit of input i for column c. Byte i of
an activation word (bits ``8*i+7`` to ``8*i``) is input i. Bits ``32*j+31`` to
``32*j`` of a result word are the INT32 result of column j.

3 Operation
===========

3.1 Loading weights
-------------------

A write to LOAD names a bank and a group count n (1 to 32). The engine then
raises ``wt_ready`` and takes exactly ``16*n`` beats, 16 for each group, in group
order. Beat b of a group holds the weights of output channel ``b/2`` of the
channel group, inputs ``16*(b%2)`` to ``16*(b%2)+15``, with the weight of input
``16*(b%2)+j`` in bits ``8*j+7`` to ``8*j``. Group g of a bank serves K-block
``g / C`` and channel group ``g % C`` of a job with C channel groups.

For each group the loader finds the smallest two's-complement width w (1 to 8)
that holds every weight of the group and stores w and the planes w-1 down to 0.
``wt_ready`` is 0 for exactly w + 1 cycles after each group's last beat, one cycle
to find the width and one for each plane. With a source that offers a beat every
cycle, ``wt_ready`` therefore has no gap inside a group and a gap of at most 9
cycles between groups. During a load ``wt_ready`` is 1 in every cycle but those w + 1,
whatever the source offers. The load ends after the last group is written. The bank then
counts as ready with n groups, LOAD_DONE is set in IRQ_STATUS, and ``wt_ready``
stays 0 until the next LOAD.

A load replaces the bank's contents. The bank is not ready from the LOAD write
until the load ends. A job never reads a bank that is not ready, and a load is
never accepted for the bank of the running job, so the loader and a job never
share a bank. Weight beats that arrive with no load in progress wait, with
``wt_ready`` at 0.

3.2 Running a job
-----------------

A job is set by JOB and PIXEL_SETS and started by a write of 1 to CONTROL.START.
It computes, for every pixel set, every K-block k of the job and every channel
group c, the group ``g = k*C + c`` of the job's bank.

After START is accepted, the engine takes exactly ``8*K`` activation beats for
each pixel set of the job, in set order, where K is the job's K-block count.
Within a set, beat ``t*K + k`` holds pixel t's inputs ``32*k`` to ``32*k+31``, so
each pixel's activations arrive together. ``act_ready`` is 0 outside a job, after
the job's last beat, and while both activation banks hold sets that are not yet
computed. Activation beats that arrive before START or after the job's last beat
wait. Both banks are free when a job starts, so with a source that offers a beat
every cycle ``act_ready`` has no gap in the job's first two pixel sets.

A tile computes one pixel. For each group and column, the weight planes are
applied sign plane first, and the column forms
``acc = first ? -s : 2*acc + s``, where s is the signed sum over the 32 inputs of
the activations whose plane bit is 1. At the group's last plane acc equals the
exact INT8 dot product of the group. Then, for column j of channel group c:

* with clear, the accumulator becomes acc;
* without clear, the accumulator becomes ``sat(accumulator + acc)``;
* with final, the same value goes to the result store instead of the accumulator.

``sat`` saturates to the INT32 range. There is no rounding. Saturation is applied
at each K-block, so once a sum has been held at a bound, later K-blocks add to
the bound and the result differs from the exact sum.

CLEAR marks the first job of a pixel set and DRAIN its last. A job with neither
adds to the accumulators left by the previous job. The accumulators hold one
pixel for each tile, so a job with more than one pixel set must have both CLEAR
and DRAIN (see 4.3).

The final K-block of a DRAIN job writes only the result store, so after a DRAIN
job the accumulators hold the sums from before that K-block. After power-up or a
``rst_n`` reset each channel group's accumulators are undefined until a job with
CLEAR has written that channel group. The same holds for each channel group of a job
that ``aresetn`` aborts, because the planes issued before the abort still reach the
tiles.

3.3 Results
-----------

A DRAIN job gives ``8*C`` result words for each pixel set. The result port sends
them in pixel order with channel groups inside each pixel: the word for pixel t and
channel group c of a set is word ``t*C + c`` of that set. ``res_last`` is 1 on the
set's last word. Words of later sets and later jobs follow in order. A job without
DRAIN gives no result words.

3.4 Timing and throughput
-------------------------

A group of width w takes w cycles in every tile. The sequencer adds stall cycles
in three cases only:

* each K-block's first plane follows the previous K-block's first plane by at
  least 8 cycles, because each K-block carries 8 activation words, so a K-block of
  fewer than 8 planes (the sum of its groups' widths) is stretched to 8 cycles,
  unless it is the job's last;
* in a DRAIN job, the last K-block of a pixel set starts only after the previous
  set's ``8*C`` result slots have been issued, and these start 6 cycles after the
  previous set's last plane, so a set loses ``max(0, 8*C + 5 - G)`` cycles, where G
  is the number of cycles after the previous set's last plane and before the set's
  last K-block would otherwise start;
* a pixel set waits until the output buffer has a free region, because each
  region is freed only when its ``8*C`` words have been read; with ``res_ready``
  at 1 this costs nothing while sets last at least ``16*C`` cycles.

A job of 8 K-blocks, 4 channel groups and every width of 2 or more therefore runs
without stalls, as long as activations arrive at one beat a cycle and
``res_ready`` is 1. The first pixel set starts once all of its activation beats
have been written.

The job is done when its last accumulation has been made and, for a DRAIN job,
its last result word has been written into the output buffer. The done event
crosses to ``aclk`` and sets JOB_DONE. Result words may still be waiting at the
result port at that time.

The latencies between the register file and the streams are listed below. A request
crosses to ``clk`` and a done event to ``aclk`` through a two-stage synchronizer, so
each crossing takes one edge more where the first stage misses the change. w is the
width of the load's last group.

=================================== ============================ ==========================================
From                                To                           Latency
=================================== ============================ ==========================================
``aclk`` edge at which an accepted  First ``clk`` edge at which  5th or 6th ``clk`` edge after it
LOAD takes effect (its response     ``wt_ready`` is 1
rises)
``aclk`` edge at which an accepted  First ``clk`` edge at which  5th or 6th ``clk`` edge after it
START takes effect                  ``act_ready`` is 1
``clk`` edge that takes the load's  LOAD_DONE set                w + 2 ``clk`` cycles, then the 3rd or 4th
last beat                                                        ``aclk`` edge
``clk`` edge that writes a DRAIN    JOB_DONE set                 7 ``clk`` cycles, then the 3rd or 4th
job's last word into the output                                  ``aclk`` edge
buffer
``clk`` edge at which the weight    JOB_DONE set                 16 ``clk`` cycles, then the 3rd or 4th
SRAMs read the last plane of a job                               ``aclk`` edge
without DRAIN
=================================== ============================ ==========================================

The counts are of edges at the registers, as RTL simulation shows them, and hold while
each crossing path is shorter than half a ``clk`` period. The constraints bound these
paths to 1.0 ns, and the project's crossing check holds them to half a period. At the
clock ports, ``clk`` reaches the engine's registers about 300 ps later than ``aclk``.
Counted from the ports' edges, a request can therefore be taken one ``clk`` edge earlier
than listed (the 4th edge for the first ready), and a done event can be seen one
``aclk`` edge later (the 5th). Monteria-MXU Specification, section 12.1, gives the
measured paths and offsets.

Throughput is given as ``plane_rate = ideal_cycles / cycles``. ``ideal_cycles``
is the sum of w over every group of every pixel set of the job. ``cycles`` is the
time, in ``clk`` cycles, from the ``aclk`` edge at which both the address and the
data of the START write have been taken to the ``clk`` edge at which the job's
last result word is taken.

4 Registers
===========

4.1 Register map
----------------

Registers are 32 bits wide at byte addresses. Reads of reserved bits return 0.

======= ============ ====== ==========================================================
Address Name         Access Fields
======= ============ ====== ==========================================================
0x00    ID           RO     [31:8] 0x4D5855, [7:0] COLUMNS
0x04    CONTROL      WO     [0] START, other bits ignored; reads return 0
0x08    STATUS       RO     [0] BUSY, [1] LOADING, [2] BANK0_READY, [3] BANK1_READY,
                            [4] ENGINE_RESET (the ``clk`` domain is in reset,
                            or has not reported idle since an ``aresetn``)
0x0C    IRQ_STATUS   RW1C   [0] JOB_DONE, [1] JOB_ABORTED, [2] LOAD_DONE,
                            [3] LOAD_ABORTED
0x10    IRQ_ENABLE   RW     Same bits as IRQ_STATUS
0x14    JOB          RW     [2:0] K_BLOCKS - 1, [5:4] CHANNEL_GROUPS - 1, [8] BANK,
                            [12] CLEAR, [13] DRAIN
0x18    PIXEL_SETS   RW     [15:0] number of pixel sets
0x1C    LOAD         RW     [0] BANK, [13:8] GROUPS; a write starts a load
0x20    BANK_GROUPS  RO     [5:0] groups in bank 0, [13:8] groups in bank 1
                            (0 while the bank is not ready)
======= ============ ====== ==========================================================

Bit 15 of LOAD is reserved in the current engines, releases 1.4 and 2.1: writes ignore
it and reads return 0. Release 1.3's change, which was not released, defined it as
LOAD.FULL_WIDTH (Monteria-MXU Specification, section 14). Software must write 0 to it.

The reset values are 0, except PIXEL_SETS, which is 1. ``irq`` is driven by a
flip-flop on ``aclk`` that holds the OR of ``IRQ_STATUS & IRQ_ENABLE``, so it never
glitches. It follows the registers one ``aclk`` cycle later. When an enabled status bit
is set at an ``aclk`` edge, ``irq`` is 1 from the next edge on. When a write clears
the last enabled status bit, or drops the enable of the last one that is set, at an
edge, ``irq`` is 0 from the next edge on. When a hardware set of one enabled bit and
a write that clears another enabled bit take effect at the same edge, ``irq`` stays
1 in every cycle. The flip-flop is cleared by the synchronized ``aresetn`` at the
same edge as the registers (section 5.2). Release 1.0 formed ``irq`` from the
registers without the flip-flop, one cycle earlier. In release 1.1's engine ``irq`` reaches its pin
207 ps after the rising edge of ``aclk`` at SS and 90 ps after it at FF, by the timing
model of run 26 (Monteria-MXU Integration Notes, section 3.1).

4.2 Responses
-------------

Only the nine byte addresses of the map are decoded. A read of one of them returns
OKAY. A read or write of any other address, unaligned ones and 0x24 to 0xFF
included, or a write with any ``s_axi_wstrb`` bit at 0, returns SLVERR and changes
nothing. A read that returns SLVERR returns data 0. Writes to ID, STATUS and
BANK_GROUPS return OKAY and change nothing.

The engine handles one write and one read at a time. A write needs both its address
and its data, which may arrive in either order or together. ``s_axi_bvalid`` rises
one ``aclk`` cycle after the later of the two handshakes, and the write takes effect
at that edge. The next write's address and data are taken only after
``s_axi_bvalid`` and ``s_axi_bready`` have met. ``s_axi_rvalid`` rises one ``aclk``
cycle after the read address handshake, and the next read address is taken only
after ``s_axi_rvalid`` and ``s_axi_rready`` have met.

4.3 Refused writes
------------------

The following writes return SLVERR and change no register.

=================== ===============================================================
Write               Refused while
=================== ===============================================================
JOB, PIXEL_SETS     STATUS.BUSY is 1
CONTROL.START = 1   STATUS.BUSY is 1; or STATUS.ENGINE_RESET is 1; or PIXEL_SETS is
                    0; or PIXEL_SETS is over 1 and CLEAR or DRAIN is 0; or the job's
                    bank is not ready; or ``K_BLOCKS * CHANNEL_GROUPS`` is over the
                    bank's group count
LOAD                STATUS.LOADING is 1; or STATUS.ENGINE_RESET is 1; or GROUPS is
                    0 or over 32; or STATUS.BUSY is 1 and BANK equals JOB.BANK
=================== ===============================================================

A write of 0 to CONTROL.START returns OKAY and does nothing.

An accepted START sets STATUS.BUSY in the same cycle as its write response. BUSY
clears in the cycle that JOB_DONE or JOB_ABORTED is set. An accepted LOAD sets
STATUS.LOADING and clears the bank's READY bit; LOADING clears in the cycle that
LOAD_DONE or LOAD_ABORTED is set. Because BUSY and LOADING follow the writes at
once on ``aclk``, a write that follows in the next cycle already sees them.

4.4 Shared resources
--------------------

The outcome wherever two requests meet on one register, bank or buffer is listed
below.

=============================== =========================================================
Requests that meet              Outcome
=============================== =========================================================
Load and job on one bank        Cannot meet: LOAD is refused for the running job's bank
                                and START for a bank that is loading.
Load on one bank, job on other  Both proceed; each bank has its own SRAM pair.
START while BUSY                Refused; the running job is unchanged.
JOB or PIXEL_SETS while BUSY    Refused; the running job is unchanged.
Chain write and port read on    The chain's write takes the cycle; the port read waits.
the output buffer               No result word is lost or repeated.
Read and write of registers     A read returns the values that the registers hold after
                                the edge that takes its address, so it sees every write
                                whose response rose at that edge or earlier. A read whose
                                address is taken at the same edge as the later handshake
                                of a write therefore returns the values from before that
                                write.
Hardware set and write clear    The bit stays set.
of one IRQ_STATUS bit
Activation write and job read   Cannot meet: the writer fills a bank only after the
on one activation bank          job has read its last word of the set it held.
=============================== =========================================================

5 Resets
========

5.1 Reset lengths
-----------------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are
asynchronous inputs, and each passes a two-stage synchronizer on assertion and
release. Both clocks must run while either reset is asserted.

=========== ====================== ===============================================
Reset       Minimum length         Reason
=========== ====================== ===============================================
``rst_n``   16 ``clk`` cycles      Synchronizer, tile reset register, and the
                                   request toggles, which the ``aclk`` side holds
                                   at 0 once it sees the reset and which must
                                   reach ``clk`` before the ``clk`` domain is
                                   released. That takes about 10 ns at worst,
                                   and the ``clk`` domain stays in reset for at
                                   least 18 ns.
``aresetn`` 32 ``aclk`` cycles     Synchronizer, and the ``clk`` side's abort of a
                                   running job until its chains are empty
=========== ====================== ===============================================

5.2 Port behaviour in reset
---------------------------

No port accepts or offers a transfer while the logic behind it is in reset.
``wt_ready``, ``act_ready`` and ``res_valid`` follow the synchronized ``rst_n``, so
they change only after ``clk`` edges. They are 0 after the second ``clk`` edge that
samples ``rst_n`` low, so a beat or word can still move at the first and second such
edges, and it then belongs to the load or job that the reset cuts off. The ``clk``
domain enters reset at the third such edge. At power-up the three outputs follow flops
whose state is unknown until that second edge, so the stream partners must move no beat
or word before it, for example by being held in reset with the engine. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` follow the ``aresetn`` pin,
so no AXI4-Lite transfer takes place at or after the ``aclk`` edge at which
``aresetn`` is sampled low. The handshake outputs of each port stay 0 until the
domain's synchronized reset has been released, which takes 2 to 3 cycles of its clock
after the reset input rises. A transfer that was waiting when its reset was asserted
is lost, and the source may drop it. A START or LOAD write whose address and data were
both taken before ``aresetn`` was sampled low, and whose response had not been taken,
may still start its job or load, which the reset then aborts, and its response is
lost.

``irq`` is not gated by ``aresetn``. It falls when the synchronized reset clears the
registers and its flip-flop, at the same edge, 2 to 3 ``aclk`` cycles after
``aresetn`` falls, and stays 0 until an enabled status bit is set after the reset.
``rst_n`` alone does not clear ``irq``: a job or load that it cuts off sets
JOB_ABORTED or LOAD_ABORTED, and ``irq`` rises one ``aclk`` cycle later where that bit
is enabled.

5.3 Reset of one domain alone
-----------------------------

Reset of ``clk`` alone (``rst_n``):

* the ``clk`` domain is reset: job, load, chains, tiles, output buffer, bank
  widths; words at the result port are lost;
* the ``aclk`` side sees the reset within 4 ``aclk`` cycles, so a STATUS read
  issued 5 or more ``aclk`` cycles after ``rst_n`` falls returns ENGINE_RESET at 1;
* when it sees the reset, the ``aclk`` side ends a running job with JOB_ABORTED and
  a running load with LOAD_ABORTED, and marks both banks not ready;
* START and LOAD are refused until STATUS.ENGINE_RESET clears, within 4 ``aclk``
  cycles of the ``clk`` domain's release;
* the register contents are kept.

Reset of ``aclk`` alone (``aresetn``):

* the registers return to their reset values, so both banks are not ready and no
  interrupt is pending;
* the ``clk`` side aborts: the sequencer issues no further plane or activation
  word, a load stops taking beats, and ``act_ready`` and ``wt_ready`` are 0 at the
  latest from the fourth ``clk`` edge that samples ``aresetn`` low;
* the aborted job still sends whole pixel sets only, and only sets whose final
  K-block had been fully issued before the abort, which implies that all of their
  activation beats had been taken; these follow the job's earlier words in the
  usual order, and no other result word of the aborted job is sent;
* the ``clk`` side is idle again before the minimum ``aresetn`` length has passed,
  so a LOAD in the first cycle after the release is taken as usual (a START is
  refused until a bank has been loaded again).

After either reset the engine takes the next beats offered on each stream as those of
the next LOAD or job, the beat waiting at the reset included. The system must
therefore drop the rest of a cut-off load's or job's beats before the next LOAD or
START.

No reset starts, repeats or completes a job. A job is reported exactly once, as
JOB_DONE or JOB_ABORTED, unless ``aresetn`` clears the report. A job or load cut
off by ``rst_n`` is reported as done if its completion reached the ``aclk`` side
in an earlier ``aclk`` cycle than the reset did, and as aborted otherwise.

6 Scan
======

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``scan_in[c]`` feeds chain c and ``scan_out[c]`` ends it. Chains 0 to 7 pass
through tiles 0 to 7 in order and hold some of the engine's own ``clk`` registers
as well, chain 8 holds the rest of them, and chain 9 holds the ``aclk`` registers.
In functional mode ``scan_en`` and ``test_mode`` are 0 and the scan outputs are not
defined. With ``test_mode`` at 1 and ``scan_en`` at 0 the ports behave as in functional
mode, and only the tiles' reset timing differs (Monteria-MXU Specification, section 7).
