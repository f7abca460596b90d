.. ------------------------------------------------------------------
.. interface.rst  Ports, stream formats, registers and ordering
.. ------------------------------------------------------------------

===============================
Nacrite-WVU Interface Datasheet
===============================

Nacrite-WVU (top module ``nacrite``) computes multi-view matching costs for
one reference tile at a time. A task on the task stream names the tile and
the cascade stage. For every pixel of the tile the block generates the
stage's inverse-depth hypotheses, projects each pixel-hypothesis into two
source views, samples both views bilinearly and returns one cost vector of
eight channels. Tiles reach the block on the fill stream, cost vectors leave
on the cost stream, and the camera terms and stage parameters are written
over AHB-Lite. This document gives everything that is visible at the ports
and registers, and is the reference for the model and the testbench.

1 Ports
=======

All stream ports are synchronous to ``clk``. AHB-Lite ports are synchronous
to ``hclk``. The two clocks are asynchronous to each other, and the block is
specified at the periods in the table only. The table below lists every port
of ``nacrite``.

=================  =====  =====  ======  ==============================================
Port               Dir    Width  Clock   Function
=================  =====  =====  ======  ==============================================
``clk``            in     1              core clock, 937.5 ps
``rst_n``          in     1      async   core reset, active low
``hclk``           in     1              fabric clock, 2.5 ns
``hresetn``        in     1      hclk    fabric reset, active low, AMBA system reset
``task_tdata``     in     64     clk     task word (section 3)
``task_tvalid``    in     1      clk     task valid
``task_tready``    out    1      clk     task ready
``fill_tdata``     in     128    clk     fill beat (section 4)
``fill_tdest``     in     3      clk     fill destination
``fill_tlast``     in     1      clk     last beat of a fill
``fill_tvalid``    in     1      clk     fill valid
``fill_tready``    out    1      clk     fill ready
``cost_tdata``     out    128    clk     cost vector (section 5)
``cost_tlast``     out    1      clk     last vector of a task
``cost_tvalid``    out    1      clk     cost valid
``cost_tready``    in     1      clk     cost ready
``ahb_sel``        in     1      hclk    HSEL
``ahb_addr``       in     12     hclk    HADDR[11:0]
``ahb_trans``      in     2      hclk    HTRANS
``ahb_write``      in     1      hclk    HWRITE
``ahb_size``       in     3      hclk    HSIZE
``ahb_burst``      in     3      hclk    HBURST (not used)
``ahb_prot``       in     4      hclk    HPROT (not used)
``ahb_wdata``      in     32     hclk    HWDATA
``ahb_ready``      in     1      hclk    HREADY from the bus
``ahb_readyout``   out    1      hclk    HREADYOUT
``ahb_rdata``      out    32     hclk    HRDATA
``ahb_resp``       out    1      hclk    HRESP, 1 is ERROR
``scan_en``        in     1              scan shift enable
``test_mode``      in     1              test mode, bypasses the reset synchronizer
``scan_in``        in     16             scan chain inputs
``scan_out``       out    16             scan chain outputs
=================  =====  =====  ======  ==============================================

The streams follow AXI4-Stream: a beat transfers on a rising ``clk`` edge
where both valid and ready are 1. ``task_tready``, ``fill_tready``,
``cost_tvalid`` and ``ahb_readyout`` are driven straight from flops.
``test_mode`` and ``scan_en`` are 0 in functional operation.

1.1 Pin Order
-------------

The north edge abuts the depth processor's stream switch, and every other
port is on the west edge. The pins lie in the order of the table below,
west to east on the north edge and south to north on the west edge, with
each bus from bit 0 up. The order and the block outline (174.042 x 125.550
um) are frozen with the RTL, and ``constraints/pin_order.txt`` holds the
same order for the flow.

=====  =====  ==================================================================
Edge   Layer  Pins in order
=====  =====  ==================================================================
north  M5     ``task_tvalid``, ``task_tready``, ``task_tdata``
north  M5     ``fill_tvalid``, ``fill_tready``, ``fill_tlast``, ``fill_tdest``, ``fill_tdata``
north  M5     ``cost_tvalid``, ``cost_tready``, ``cost_tlast``, ``cost_tdata``
west   M4     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
west   M4     ``rst_n``, ``clk``
west   M4     ``hclk``, ``hresetn``, ``ahb_sel``, ``ahb_trans``, ``ahb_write``, ``ahb_size``,
              ``ahb_burst``, ``ahb_prot``, ``ahb_ready``, ``ahb_addr``, ``ahb_wdata``,
              ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
=====  =====  ==================================================================

2 Function
==========

2.1 Tiles and coordinates
-------------------------

A reference tile is 16 x 16 pixels. Pixel (x, y) of the tile, with x and y
from 0 to 15, has the pixel index ``p = 16*y + x`` and the image coordinates
``u = 16*tx + x`` and ``v = 16*ty + y``, where tx and ty come from the task.
Pixels are processed in increasing index.

A source tile is 32 columns x 16 rows of view features. Its column c and row
r (0 <= c < 32, 0 <= r < 16) hold the feature at image position
(sx + c, sy + r), where (sx, sy) is the view's source origin from the task.
Feature position (c, r) is called inside the tile when it lies in those
ranges and outside otherwise.

A feature word is 64 bits and holds eight channels of signed INT8. Channel j
is in bits [8j+7:8j].

2.2 Hypotheses
--------------

Inverse depths and the steps D1_STEP, D2_STEP and D3_STEP are unsigned
16-bit integers. The stage selects the number of
hypotheses K and the inverse depth of hypothesis k (0 <= k < K):

=====  ==  =====================================================
Stage  K   Inverse depth of hypothesis k
=====  ==  =====================================================
1      48  ``sat(D1_BASE + k * D1_STEP)``
2      16  ``sat(prior + (k - 8) * D2_STEP)``
3      8   ``sat(prior + (k - 4) * D3_STEP)``
=====  ==  =====================================================

The sum is formed exactly with signed integers, and ``sat`` clamps it to the
range 0 to 65535. ``prior`` is the prior stage's inverse depth, upsampled by
two with nearest-neighbour replication: pixel (x, y) takes bits [15:0] of
depth word ``8*(y>>1) + (x>>1)``. Bits [31:16] of a depth word are ignored.
Stage 1 does not read the depth words. Vectors of one pixel leave in
increasing k.

2.3 Projection
--------------

Each view has twelve camera terms, signed 24-bit integers, in the order
h0 to h8 and e0 to e2. For pixel (u, v) and inverse depth d the homogeneous
source position is formed exactly:

.. code-block:: none

   X = h0*u + h1*v + h2 + floor(d*e0 / 2^16)
   Y = h3*u + h4*v + h5 + floor(d*e1 / 2^16)
   Z = h6*u + h7*v + h8 + floor(d*e2 / 2^16)

All three fit in 36-bit two's complement. A point with Z <= 0 is behind the
camera and is outside. For Z > 0 let p be the position of its leading one
(``2^p <= Z < 2^(p+1)``, 0 <= p <= 34). The reciprocal is then formed from a
seed and one Newton-Raphson step, with every shift a floor:

.. code-block:: none

   m    = floor(Z * 2^(15 - p))               16 bits, 2^15 <= m < 2^16
   i    = (m >> 8) & 127                      seed index
   r0   = floor(2^24 / (257 + 2*i))           seed entry, 16 bits
   t    = m * r0                              32 bits
   f    = (2^32 - t) >> 15                    17 bits
   r1   = (r0 * f) >> 16                      17 bits
   Xt   = floor(X * 2^(15 - p))
   Yt   = floor(Y * 2^(15 - p))
   xs   = floor(Xt * r1 / 2^27)
   ys   = floor(Yt * r1 / 2^27)

If Xt or Yt lies outside the range -2^26 to 2^26 - 1, the point is outside.
Otherwise xs and ys are the source position in 1/16 pixel, truncated toward
minus infinity. The integer position is ``xi = xs >> 4`` and ``yi = ys >> 4``
(arithmetic), the fractions are ``fx = xs & 15`` and ``fy = ys & 15``, and
the tile position of the footprint's top-left tap is ``c = xi - sx``,
``r = yi - sy``.

The seed table therefore holds ``floor(2^24 / (257 + 2*i))`` for i = 0 to
127, from 65280 at i = 0 down to 32832 at i = 127.

2.4 Bilinear sampling
---------------------

The four taps of a sample are the features at (c, r), (c+1, r), (c, r+1) and
(c+1, r+1), called a, b, g and h. A tap outside the source tile reads as zero
in every channel without a bank access. For a point that is outside, all four
taps are zero and fx = fy = 0. Each channel is sampled as:

.. code-block:: none

   S = (16-fx)*(16-fy)*a + fx*(16-fy)*b + (16-fx)*fy*g + fx*fy*h
   q = round_half_even(S / 64)

S is exact, and q is a signed value in units of 1/4, from -512 to 508.
``round_half_even`` rounds to the nearest integer and takes the even one of
two equally near integers.

2.5 Variance and cost
---------------------

For each channel j, with the reference feature ``ref`` of the pixel and the
samples q0 and q1 of views 0 and 1:

.. code-block:: none

   a0   = 4 * ref
   V    = 3 * (a0^2 + q0^2 + q1^2) - (a0 + q0 + q1)^2
   cost = min(V >> SHIFT[stage], 65535)

V is at most 2,080,800, below 2^21. SHIFT[stage] is the stage's shift from
the SHIFT register (section 6).

3 Task Stream
=============

A task is one 64-bit beat with the fields below. Reserved bits are ignored.

========  ======  ===================================================
Bits      Field   Meaning
========  ======  ===================================================
[1:0]     stage   0, 1, 2 for stages 1, 2, 3; 3 is reserved and runs as stage 3
[7:2]     tx      reference tile column, u of pixel (0, 0) is 16*tx
[12:8]    ty      reference tile row, v of pixel (0, 0) is 16*ty
[22:13]   sx0     view 0 source origin, image column
[31:23]   sy0     view 0 source origin, image row
[41:32]   sx1     view 1 source origin, image column
[50:42]   sy1     view 1 source origin, image row
[63:51]   (none)  reserved
========  ======  ===================================================

The block holds one accepted task besides the running one. ``task_tready`` is
1 when that slot is empty, the core is out of reset and no commit is waiting
(section 7.2). An accepted task starts when no task is running and every
tile it reads is full (section 4.2). It produces ``256 * K`` cost vectors.

4 Fill Stream
=============

4.1 Beat formats
----------------

``fill_tdest`` selects the tile that a beat writes. Each destination keeps
its own beat counter n, which starts at 0 after reset and after each beat
with ``fill_tlast``, so fills to different destinations may interleave.

=====  ===============  =====  ====================================================
tdest  Tile             Beats  Beat n writes
=====  ===============  =====  ====================================================
0      view 0 source    256    column ``n % 32``: row ``2*(n/32)`` from [63:0], row ``2*(n/32)+1`` from [127:64]
1      view 1 source    256    as view 0
2      reference        256    pixel index n from [63:0]; [127:64] ignored
3      depth            64     depth word n from [31:0]; [127:32] ignored
4-7    (none)           any    beats are accepted and discarded
=====  ===============  =====  ====================================================

A fill has exactly the number of beats in the table, with ``fill_tlast`` on
its last beat. A fill of another length leaves the tile's contents undefined,
but still marks the tile full at its last beat.

4.2 Tile ownership
------------------

Each of the four tiles (view 0, view 1, reference, depth) is empty or full.
A tile becomes full at the beat with ``fill_tlast``. While a tile is full,
``fill_tready`` is 0 for beats addressed to it. A task reads views 0 and 1
and the reference, and stages 2 and 3 also read the depth tile. The tiles
that a task reads become empty when its last cost vector has been
transferred. Each fill therefore serves exactly one task, and fills for the
next tile are held until the running task has finished with the tile.

The fills of one task may arrive in any order and before or after the task.
Reset makes every tile empty. The stored words are not cleared.

5 Cost Stream
=============

Each beat is one cost vector. Channel j's 16-bit cost is in
``cost_tdata[16j+15:16j]``. Vectors leave in pixel order and, within a pixel,
in hypothesis order. ``cost_tlast`` is 1 on the last vector of each task.
Backpressure by ``cost_tready`` holds the block without loss for any length
of time.

6 Registers
===========

The AHB-Lite slave decodes ``ahb_addr[11:0]``. Only 32-bit transfers
(``ahb_size`` = 2) to word-aligned addresses are supported. The registers are
listed below. Camera terms read back sign-extended to 32 bits.

=============  ===========  ======  ===========================================
Address        Name         Access  Fields
=============  ===========  ======  ===========================================
0x000          CTRL         RW      [0] COMMIT, write 1 to start a commit, reads 0
0x004          STATUS       RO      [0] PENDING, [1] BUSY, [15:8] TASKS
0x008          ID           RO      [31:8] 0x4E5701, [7:0] REVISION
0x010          D1           RW      [15:0] D1_BASE, [31:16] D1_STEP
0x014          D2           RW      [15:0] D2_STEP
0x018          D3           RW      [15:0] D3_STEP
0x01C          SHIFT        RW      [2:0] stage 1, [6:4] stage 2, [10:8] stage 3
0x100-0x12C    VIEW0_TERM   RW      term t at 0x100 + 4t, [23:0]
0x140-0x16C    VIEW1_TERM   RW      term t at 0x140 + 4t, [23:0]
=============  ===========  ======  ===========================================

ID.REVISION is the metal revision: 0x00 in the base layers, and changed only
by a metal-only fix that moves a revision bit from one tie cell to the other
(specification, section 7.5). Software tells a metal revision by it alone.

Unused bits read as 0. D1, D2, D3, SHIFT and the camera terms are the held
registers. They have no reset and must be written before the first commit.

STATUS.PENDING is 1 from a COMMIT write until the core's acknowledge has
returned and the request has fallen, and 0 otherwise. STATUS.BUSY is 1 while
the core holds an accepted task or a vector in flight, as last seen by the
fabric side. STATUS.TASKS counts the tasks whose last cost vector has been
transferred, modulo 256, and is cleared by ``rst_n``. A read returns BUSY and
TASKS as the core had them at most six ``hclk`` cycles before the edge that
samples its address phase.

Every transfer completes with zero wait states or with the two-cycle ERROR
response. A transfer gets ERROR when its address is unmapped, it is not a
word-aligned 32-bit transfer, it writes STATUS or ID, or it writes a held
register or CTRL while STATUS.PENDING is 1. PENDING counts from the data
phase of the COMMIT write, so such a write directly behind it also gets
ERROR. An erroneous write changes nothing. ``ahb_readyout`` is 1 in every
cycle except the first cycle of an ERROR response. A read in the data phase
right after a write to the same register returns the written value. IDLE
and BUSY transfers get OKAY and have no effect. ``ahb_burst`` and
``ahb_prot`` are ignored.

7 Clocks, Resets and Ordering
=============================

7.1 Resets
----------

``rst_n`` is synchronized to ``clk`` on both edges by two flops, and every
control register of the core takes the synchronized reset on the next edge.
Counting rising ``clk`` edges from the first edge that samples the new level
of ``rst_n``, the core enters reset at the third edge after ``rst_n`` falls and
leaves it at the third edge after ``rst_n`` rises. ``task_tready``,
``fill_tready`` and ``cost_tvalid`` are 0 from the edge that enters reset
until the edge that leaves it. The first transfer on each stream can be
accepted on the next edge, which is the fourth after ``rst_n`` rises. The
ports accept transfers as usual on the edges before the core enters reset,
because the logic behind them is still running.

A core reset empties every tile, discards the waiting task, the running task
and every vector in flight, clears STATUS.TASKS and the window, and drops the
commit acknowledge. It does not change the held registers, the core's copy
of the configuration or the stored tile words. The minimum ``rst_n`` pulse is
four ``clk`` cycles, which covers the two synchronizer stages, the clearing
edge and one cycle of margin for the asynchronous edge.

``hresetn`` is the synchronously released AMBA system reset and is used by
the fabric side directly. It clears the AHB state machine and the commit
request, but neither the held registers nor anything in the core domain. Its
minimum length is two ``hclk`` cycles. A transfer whose data phase ends at an
edge that samples ``hresetn`` low is abandoned, so a write there changes
nothing. During ``hresetn``, ``ahb_readyout`` is 1 from the first ``hclk``
edge that samples it low. The first transfer after ``hresetn`` rises is
accepted. If the core acknowledged a commit before the reset, PENDING can read
1 for up to three ``hclk`` cycles after ``hresetn`` rises, and a held-register
or CTRL write then gets ERROR.

A reset of one domain alone leaves the other running. A fabric reset during a
commit either lets the core finish the copy or abandons the commit before
the copy starts; software must commit again after ``hresetn``. A core reset
during a commit lets the commit complete after the core leaves reset, with
the held registers as they were written. ``test_mode`` bypasses the reset
synchronizer, so ``rst_n`` acts directly in test.

7.2 Configuration commit
------------------------

The core computes with its own copy of the held registers. A COMMIT write
raises a request level that crosses to ``clk``. The core waits until no task
is accepted or running and no vector is in flight, copies the held registers
and raises an acknowledge level. The request falls when the fabric side sees
the acknowledge, and the acknowledge falls when the core sees the request
low. While the core sees a request that it has not yet acknowledged,
``task_tready`` is 0, so a task offered during a commit waits for it and runs
with the new configuration. A task accepted before the COMMIT write runs to
its end with the old configuration. A task accepted within four ``clk`` cycles
after the COMMIT write's data phase may run with either configuration, and a
later one runs with the new.

7.3 Where requests meet
-----------------------

The outcome is fixed for each case in the table below.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
Fill to a tile while a task reads it        beat held (``fill_tready`` 0) until the task's last vector
Fill to a full tile, no task started        beat held until the task that reads it has finished
Task offered before its fills               accepted if the slot is free, starts after the last fill
Commit while a task runs or waits           copy after the last vector of every accepted task
Task offered while a commit waits           held until the copy, then runs with the new terms
AHB write to a held register, commit busy   ERROR, register unchanged
Two commits in a row                        any CTRL write gets ERROR while PENDING is 1
``rst_n`` alone during traffic              section 7.1; AHB unaffected
``hresetn`` alone during traffic            section 7.1; streams unaffected
Fill beats to two tiles interleaved         each tile keeps its own beat counter
==========================================  ==========================================================

8 Throughput
============

While the window hits, one cost vector leaves every two ``clk`` cycles. A
window miss stalls issue for at most six cycles from the miss to the next tap
read. The sustained rate, with tile fills and window refills included, is
measured by the testbench as cycles per cost vector and must stay at or below
7.72 for 640x480 at 30 fps.
