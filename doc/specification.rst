.. ------------------------------------------------------------------
.. specification.rst  Block specification, floorplan and clocking
.. ------------------------------------------------------------------

==================================
Nacrite-WVU Block Specification
==================================

1 Design
========

Nacrite-WVU is the warp-and-variance unit of a phone SoC's multi-view depth
processor. It is hardened as one flat block, ``nacrite``, on ASAP7 with six
SRAM macros. The depth processor reuses it for all three stages of its
coarse-to-fine cascade. A task names a reference tile of 16 x 16 pixels and a
stage. For every pixel the block generates the stage's inverse-depth
hypotheses, projects each pixel-hypothesis into two source views, samples
both views bilinearly from a small window of source features and returns one
cost vector of eight channels per pixel-hypothesis. The function, the stream
formats and the registers are specified in the interface datasheet
(``doc/interface.rst``), which the model and the testbench follow.

The core clock ``clk`` runs at 1,066.7 MHz (937.5 ps), the LPDDR5X-8533
command clock, so that tile fills stay synchronous with memory.
Configuration and status sit behind AHB-Lite on the fabric clock ``hclk``
(2.5 ns), which is asynchronous to ``clk``. The block has one lane
(parameter ``LANES`` = 1). A lane issues one cost vector every two core
cycles, view 0 in the first and view 1 in the second, so the warp, the tap
fetch and the interpolator are built once and shared by the two views.

1.1 Frame arithmetic
--------------------

The cascade's stages and their vector counts are listed below. A frame at
30 fps has 1,066.7 MHz / 30 = 35.56 M core cycles.

=====  ==========  ==========  ===========  =============
Stage  Resolution  Hypotheses  Vectors      Share
=====  ==========  ==========  ===========  =============
1      160 x 120   48          921,600      3
2      320 x 240   16          1,228,800    4
3      640 x 480   8           2,457,600    8
Total                          4,608,000    15
=====  ==========  ==========  ===========  =============

Issue at two cycles a vector takes 9.22 M cycles (26% of the frame). The
sustained requirement, with window refills and tile fills included, is at
most 35.56 M / 4.608 M = 7.72 core cycles per vector. A 16 x 16 tile takes
832 fill beats (section 5), so fills cost 0.07 cycles a vector at stage 1
and 0.41 at stage 3.

The window refill rate depends on how far the warped point moves between
hypotheses. The throughput is specified for a step of at most 1/4 pixel per
hypothesis along the epipolar line in each view, and the sustained workload
of the testbench runs at exactly that step. At one pixel per hypothesis
nearly every vector misses in both views, and the two views refill one after
the other.

``make throughput`` runs the sustained workload (three stages in the
proportion 3 : 4 : 8, core clock 0.9375 ns) at steps of 1/4, 1/2 and 1 pixel
per hypothesis and reports the cycles per vector, each stage's figure, the
640 x 480 frame rate (35.56 M cycles at 30 fps scaled by the measured rate)
and the shares of the run's cycles spent in refill stalls and in tile fills.
Its results, from the run named in ``runs/release_1.0.rst``, are below.

==========  =============  =======  =======  =======  ==========  =============  ==========
Step (px)   Cycles/vector  Stage 1  Stage 2  Stage 3  640x480     Refill stalls  Tile fills
==========  =============  =======  =======  =======  ==========  =============  ==========
1/4         3.70           3.83     3.70     3.64     62.6 fps    32.5%          13.0%
1/2         5.29           5.24     5.81     5.06     43.8 fps    52.8%          9.1%
1           8.33           6.20     8.57     9.02     27.8 fps    70.1%          5.8%
==========  =============  =======  =======  =======  ==========  =============  ==========

The supported step of 1/4 pixel meets 30 fps with a margin of 2.1 times. A
step of 1/2 pixel also meets it. A step of 1 pixel gives 27.8 fps, below
30 fps: that is a stated limit of this release, not a failure of it, since
the throughput is specified at 1/4 pixel only. Refill stalls grow with the
step because more vectors miss the window and the two views refill one after
the other; tile fills fall in share only because the run grows longer.

2 Interfaces
============

The ports, stream formats and registers are given in the interface
datasheet, sections 1 to 6. The stream ports land on the north edge in the
order of ``constraints/pin_order.txt``, and AHB-Lite, clocks, resets and scan
land on the west edge. The east and south edges carry no pins.

3 Clocks, Resets and Modes
==========================

The modes below are the names used by the SDC and the sign-off limits.

=====  ========  ========  ==============================  ===================================
Mode   ``clk``   ``hclk``  Case analysis                   Setup, hold uncertainty
=====  ========  ========  ==============================  ===================================
func   937.5 ps  2.5 ns    ``scan_en`` 0, ``test_mode`` 0  ``clk`` 28, 8 ps; ``hclk`` 75, 8 ps
shift  10 ns     10 ns     ``scan_en`` 1, ``test_mode`` 1  75, 8 ps on both
=====  ========  ========  ==============================  ===================================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets and a further 10% on the SRAMs, whose views are typical
only. Port delays are 375 ps on the task, fill and cost streams and 1.25 ns
on AHB-Lite. The resets and the test and scan ports have 375 ps, counted
from ``hclk`` for ``hresetn`` and chains 14 and 15 and from ``clk`` for the
rest. Port delays count from the mean clock arrival over all registers of the
clock (``at_mean_arrival`` after the tree). A port register may sit up to
47 ps (5% of the period) from that mean, so a stream input has about 418 ps
inside the block and a stream output about 334 ps after clock-to-output. In
shift mode every port has 4.0 ns, which leaves the tester and pad ring 40% of
the 10 ns shift period.

``rst_n`` is synchronized to ``clk`` by ``reset_sync`` on both edges, and every
control register of the core takes the synchronized reset synchronously.
The stream readies and ``cost_tvalid`` are therefore flops that fall on the
same clock edge as the logic behind them. ``hresetn`` is the synchronously
released AMBA system reset and is used directly by the fabric side. The
minimum lengths and the effect of one reset alone are stated in the
interface datasheet, section 7.1. With ``test_mode`` high the reset
synchronizer is bypassed.

Configuration crosses from ``hclk`` to ``clk`` by a four-phase level handshake
(interface datasheet, section 7.2). The request and acknowledge levels and
the busy flag cross through ``sync_2ff``. The task count crosses as an 8-bit
Gray code whose synchronized value is taken only when two successive samples
agree. The held registers are read by the core only while the request is
high, when no write can reach them. Each crossing is bounded in the SDC by one
core period with ``set_max_delay -ignore_clock_latency`` and has its hold
check removed.

3.1 Clock Trees
---------------

``clk`` drives 2,561 ungated registers, 28 clock gates with 3,683 registers
behind them, and the clock pins of the six SRAM macros. The tree is built
in ``flow/cts.tcl`` so that registers behind a gate and ungated registers
arrive together and share the top of the tree, which keeps the OCV derate
off most of the clock path of a path between them. The steps are listed
below.

1. The gates are taken off the root net, and one call of the tree builder
   makes the register tree (BUFx12, clock wires estimated on M5) and a
   tree under each gate.
2. The insertion delay of each gated tree, from the gate's output to the
   mean of its registers, is measured. It is 70 to 126 ps at SS on
   placement estimates, and with the gate itself a gated register needs
   its gate clocked 95 to 165 ps before the ungated registers.
3. A delay buffer (BUFx12) is put under the root buffer ahead of every
   register branch, so that the root net arrives early enough for the
   deepest gated trees.
4. Each gate gets a tap buffer at the nearest pin of the register-tree net
   whose arrival, with the tap buffer and the wire to the gate, leaves its
   registers level with the ungated mean. The trunk then carries one small
   input for each gate and not the wire to it.
5. Trim rounds measure every gated group again. A group more than 20 ps off
   gets a delay buffer or has its tap moved one level up, and one more than
   8 ps off has its tap buffer sized one step (BUFx2 to BUFx12). The rounds
   repeat up to three times, since every change loads the shared trunk.
6. Each SRAM clock pin gets a BUFx12 leaf buffer of its own, fed from the
   parent net of the nearest register leaf.

The tree is designed to the figures below, on the final database with
extracted parasitics at SS, as ``scripts/clock_report.tcl`` measures them
over every register and macro clock pin.

================================================  ==============
Figure                                            Design value
================================================  ==============
Mean of a gated group from the ungated mean       within 25 ps
SRAM clock pins from the ungated mean             within 25 ps
Skew over every ``clk`` sink                      at most 60 ps
================================================  ==============

The trim holds each group within 8 ps on placement estimates; extraction
moves the groups by up to about 15 ps, which the 25 ps design value allows
for. ``hclk`` has one tree over its 697 registers and no gates.

4 Units and Pipeline
====================

Every unit is one module in its own file. The table below lists the units
with the cell estimates of the plan (one lane, before scan, clock tree and
repair).

==================  ===============================================================  ======
Unit                Function                                                         Cells
==================  ===============================================================  ======
``ahb_regs``        AHB-Lite slave, held registers, control, status                  3,000
``config_sync``     commit handshake, core copy of the configuration, status sync    1,500
``stream_in``       task and fill skid buffers, fill writes to the six banks         1,500
``sequencer``       tile ownership, task start, pixel and hypothesis loops           800
``hypothesis_gen``  prior inverse depth read, 2x upsampling, hypothesis per pixel     2,000
``warp``            projection of one pixel-hypothesis into one view per cycle        14,000
``reciprocal``      leading-one normalization, 128-entry seed, one Newton-Raphson    (in ``warp``)
``tap_fetch``       window tags and hit test, entry select, refill control, hold     1,500
``window_rf``       16 x 64-bit register file, four read and two write ports         4,000
``interpolator``    bilinear weights from 1/16 fractions, round half to even         5,000
``variance``        N times the sum of squares minus the square of the sum           5,500
``cost_out``        cost vector buffer of eight entries                              1,800
==================  ===============================================================  ======

The wrappers ``sram_256x64``, ``sram_256x32``, ``clock_gate`` (kit ICG),
``sync_2ff`` and ``reset_sync`` hold every macro, clock gate and synchronizer.

4.1 Issue path
--------------

The sequencer issues one slot a cycle, view 0 and then view 1 of each vector.
Every slot carries its view, its pixel index and its flags, so no stage takes
the view from cycle parity. The hypothesis generator adds the inverse depth,
and the warp forms X, Y and Z as H times (u, v, 1) plus the inverse depth
times e. The H part changes only with the pixel and is formed by forward
differencing along the tile, which is exact in fixed point. Each slot then
needs seven multiplies: three inverse-depth products, two for the
Newton-Raphson step and two for X and Y times the reciprocal. Each multiply
is a Booth radix-4 array reduced to carry-save form in one stage and added in
the next, because many paths of such a multiplier lie within a few percent of
the critical one (On the Synthesis-Oriented Characteristics of High
Performance, Deep-Submicron CMOS VLSI Cell Libraries, section 4).

4.2 Window and tap fetch
------------------------

The window holds eight entries a view: four column slots of two adjacent
rows, one row from each parity bank. Column c is kept in slot c mod 4, and
each slot has a tag (its column and upper row) and a valid bit. The hit test
compares the tags of the footprint's two slots, so the entry select is two
small compares and a 16:1 multiplexer. A tap read takes one cycle from the
registered warped coordinate to the interpolator's input register. A miss
refills only its missing column pairs, one pair a cycle through the two
write ports. The bound is six core cycles from the miss to the next tap read
without contention: detect, bank address, bank read, write, write, read.

A miss, or a cost buffer close to full, holds every stage from the sequencer
to the tap-read input through their clock gates. The hold is registered, and
one skid entry at the tap-read input takes the slot already under way, so
the gates' enables have a whole cycle across the die. The interpolator (two
stages) and the variance accumulator (three stages) are not held. The cost
buffer holds the vectors that leave them after the hold takes effect.

5 Memories
==========

The six macros are the kit's fakeram views, each behind a wrapper. Their
Liberty is typical only, their pins lie on one long edge on M4 with a 50 ps
hold requirement, and read data is valid only in the cycle after a read with
``ce_in`` high. The table below lists them.

===================  ===================  ============  ==============================  ======================
Instance             Macro                Size (um)     Holds                           Read by
===================  ===================  ============  ==============================  ======================
``u_src0_even``      ``fakeram_256x64``   16.72 x 42.0  view 0 source tile, even rows   ``tap_fetch``
``u_src0_odd``       ``fakeram_256x64``   16.72 x 42.0  view 0 source tile, odd rows    ``tap_fetch``
``u_src1_even``      ``fakeram_256x64``   16.72 x 42.0  view 1 source tile, even rows   ``tap_fetch``
``u_src1_odd``       ``fakeram_256x64``   16.72 x 42.0  view 1 source tile, odd rows    ``tap_fetch``
``u_ref``            ``fakeram_256x64``   16.72 x 42.0  reference tile features         ``variance``
``u_depth``          ``fakeram7_256x32``  8.36 x 42.0   prior inverse depth             ``hypothesis_gen``
===================  ===================  ============  ==============================  ======================

A source tile of 32 x 16 features fills each parity bank (8 row pairs of 32
words), so each bank holds one tile and a tile's fill must wait until its
task has finished (interface datasheet, section 4.2). A tile takes 832 fill
beats: 256 for each view, 256 for the reference and 64 for the depth words.

6 Timing Budget
===============

The slow-corner budget of one core cycle is shown below for an LVT scan flop
(SDFHx1 at 4 fF, 86 ps clock-to-output and 25 ps setup). An RVT flop costs
149 ps and leaves about 700 ps, which a one-stage Booth carry-save tree does
not meet, so flops and the datapath are mapped LVT first.

=============================================  ======
Item                                           ps
=============================================  ======
Period                                         937.5
Setup uncertainty                              28
OCV, 5% of data path and unshared clock path   65
Flop clock-to-output and setup                 111
Left for logic and wire                        733
=============================================  ======

The SRAM read stage gives the macro 240 ps (218 ps and the 10% derate) and
goes straight into a flop. The tap read and the miss loop cannot be
pipelined, so their logic is kept to two tag compares and a 16:1 multiplexer.
A stream port path has 937.5 - 375 ps less uncertainty and derate, about
490 ps, which covers a pin buffer and one flop near the pin. AHB-Lite ports
have 1.25 ns of the 2.5 ns fabric period.

7 Floorplan
===========

7.1 Outline
-----------

The core was sized from the full synthesis at 52% utilization (standard
cells and macros over the core area) and a width of 1.4 times its height,
snapped to whole rows and sites. The outline is frozen with the RTL at the
figures below, which ``flow/settings.tcl`` holds (``core_size``).

=========================  ==============
Item                       Value
=========================  ==============
Standard-cell area         6,824 um2
Macro area                 3,862 um2
Core (width x height)      169.722 x 121.230 um
Utilization at floorplan   51.9%
Core margin                2.16 um
Die (width x height)       174.042 x 125.550 um
=========================  ==============

7.2 Regions
-----------

The four source banks form a cluster in the east half, flush with the south
and east core edges. View 0's two banks are stacked on the west side of a
40 um channel with their pins facing east (mirrored, MY), and view 1's two
banks are stacked on the east side with their pins facing west (R0). The
two banks of a view stand 0.144 um apart, because an upper bank's lowest pin
lies 48 nm above its edge and wide M4 needs 72 nm to the obstruction of the
bank below. The channel holds the window register file, the tap fetch and the interpolator,
at no more than 55% utilization, with room for the hold buffers that the
banks' inputs need. The fill writer, the variance accumulator and the cost
buffer sit in the strip between the cluster and the north edge, under their
pins. The warp, the hypothesis generator and the sequencer fill the west
half, and the AHB registers and the configuration crossing sit against the
west edge beside their pins. ``u_ref`` stands in the north-east corner of the
west half with its pins facing east toward the accumulator, and ``u_depth``
stands on the south edge of the west half beside the hypothesis generator.

7.3 Pins
--------

The north edge abuts the depth processor's stream switch. The task pins lie
above the sequencer, the fill pins above the west bank column and the cost
pins above the channel, in the order of ``constraints/pin_order.txt``, on M5.
AHB-Lite, the clocks, the resets and the scan ports use the west edge on M4.
The north edge carries 331 pins and the west edge 131.

7.4 Spare Cells
---------------

Spare cells let a fix be made in the metal and via layers alone once the
base layers exist. They are placed in groups of fourteen cells, chosen from
the block's own cell use: the two most common inverting and non-inverting
gates (INVx1 and BUFx2), the two-input NAND, NOR and AND, an AOI and an
OAI, the AO21 that is the block's most common complex gate, the XNOR that
carries the arithmetic, and two of the only flop type the design uses. Two tie-low cells in each group
hold every spare input, so that no tie drives more than 13 pins. The group
is listed below (LVT, with the area of each row from the kit's LEF).

=================  =====  ==========  ==========================================
Cell               Count  Area (um2)  Use
=================  =====  ==========  ==========================================
INVx1              2      0.087       inversion, polarity fixes
BUFx2              1      0.073       repeater, delay
NAND2x1            1      0.087       gating, decode
NOR2x1             1      0.087       gating, decode
AND2x2             1      0.087       enable, synchronous reset
AOI21x1            1      0.117       mux and select logic
OAI21x1            1      0.117       mux and select logic
AO21x1             1      0.087       carry and select terms
XNOR2x2            1      0.160       compare, parity, sum bits
SDFHx1             2      0.729       state bits, pipeline stage
TIELOx1            2      0.087       input ties of the group
Group              14     1.720
=================  =====  ==========  ==========================================

The design has no flop with an asynchronous reset (section 9), so a spare
register with a reset is a spare flop behind the group's AND2. Both spare
flops are clocked from the clock net that most registers within 15 um of
the group use before the tree is built, which is a pipeline stage's gated
net over the warp, interpolator and variance, and ``hclk`` beside the AHB
registers. The tree builder balances them with those neighbours, and they
hold with them on a miss. A fix that uses one then needs only its data and
output wires, and sees its neighbours' skew. The cost is about 190 clock
sinks, 3% of the tree's 6,900, with their share of clock power. Spare flops are not on the
scan chains: a flop whose D input is tied shifts nothing useful, and adding
them would move the 16 balanced chains and the test patterns with every
metal change. Their scan inputs are tied low like the rest. A fix that uses
a spare flop joins its SE to ``scan_en`` and its SI into the nearest chain
of its clock in the same metal change, and new patterns are made for the
changed netlist. The faults of unused spare cells cannot be detected and
are left out of test coverage.

A fix at 937.5 ps must stay short. A spare 15 um from the logic it joins
adds about 30 um of M2 or M3 to the path, about 5 fF and 1 kohm (the kit's
0.17 fF/um and 32 ohm/um), or about 15 ps at SS behind an x1 driver. The
groups are placed so that every logic cell has one within 15 um, Manhattan
distance between the cell's centre and the group's, on two checkerboard
lattices. A coarse lattice of 13 um pitch covers the whole core, and a fine
lattice of 9.5 um pitch is added in 10 um tiles whose cell area is above
the block's mean, which are the warp, interpolator and variance regions.
The 2 um between the coarse pitch and the 15 um reach is left for
legalisation and for the spread of a group's cells. Points under a macro
or its halo are dropped, and a cell left more than 13 um from every point
gets a group at its own place, farthest first. Once the groups are
legalised, the stage measures every logic cell's distance to the nearest
group's centre and stops above 15 um. On run 16's placement this
gave 95 groups and 163 um2, 2.3% of the standard-cell area, within the 1.5
to 3% that a block of this kind usually carries.

``flow/spares.tcl`` inserts the groups after the scan chains are stitched.
The new cells are legalised with every other cell locked, then fixed, and
every spare gate, tie and tie net is set dont-touch, so that no repair,
resize, buffer removal or fill can change them. The flops are set
dont-touch once the tree is built, since the tree builder stops at a
dont-touch sink. Outputs are left open. The spare cells take their supply
from the rails like every other cell and are in the layout that LVS
compares.

7.5 Revision Cells
------------------

The low byte of the ID register (interface datasheet, section 6) is the
metal revision, 0x00 in the base layers. Each bit comes from a
``metal_rev_bit`` wrapper that holds a TIEHIx1 and a TIELOx1 and drives the
bit from one of them, so the other stays in the layout unconnected. Synthesis
sees kit cells as black boxes and keeps both, and no constant reaches the
read mux. ``flow/spares.tcl`` places each pair beside the read-mux gate that
its bit drives and fixes it. A revision is set by moving that gate's input
wire from one tie output to the other, which touches only the bit's own net
in the metal and via layers. The router chooses those layers: on release
1.1's revision test case the flip changed M1, V1, M2, V2 and M3. The pair is
not yet drawn so that one change in one layer flips the bit.

7.6 Metal-only Changes
----------------------

A metal-only change connects existing cells in new ways: spare gates and
flops, the tie cells of the spare groups and of the revision bits, and
existing nets. It adds, removes, moves and swaps no cell, fill and tap cells
included. It may change the wires and vias of the nets that it touches on M2
to M7 and V1 to V6, with M1 only where the router reaches a pin, and
nothing else. The layers below M1 are the base
layers and must stay as released: well (1), fin (2), gate (7), dummy gate
(8), gate cut (10), active (11), the select and threshold layers (12, 13,
88, 97, 98, 110), LIG (16), LISD (17) and V0 (18), by the kit's layer map.
The supply layers M8, M9, V7 and V8 are not touched either. Clock nets keep
their wires unless the change connects to them.

The stage ``flow/metal_eco.tcl`` applies a change list to a copy of the
release database, routes the touched nets with every other net held, and
writes its own database, netlist, GDS and views in a folder of its own. Its
checks compare the copy with the release: every instance's master, place
and orientation, an XOR of the GDS on each base layer, a proof that the
changed netlist is equivalent to the intended change, the router's
violation count, and the clock nets' wires.

8 Power Grid
============

Signals are routed on M2 to M7, clocks on M4 to M7, and the supply straps use
M8 and M9. The standard-cell rails are M1 with M2 followpins, joined by via
stacks to M9 straps running north-south, and M8 straps run east-west between
the M9 straps. The macros' M4 supply stripes are joined by via stacks from
the M9 straps that cross them, four cuts a layer at each crossing, so that
no pad on M5 to M8 is wider than those layers allow across their direction
(M5.W.2 and M7.W.2). Eight of these crossings, the straps that overhang the
east and west edges of the four source banks, lie only 0.95 to 1.07 um onto
the macro, where pdngen, which centres its four cuts on the strap, places
none. At the four crossings on the banks' outer edges, ``flow/pdn.tcl``
copies the stack rows of the nearest strap of the same net over the same
macro, with the patches that pdngen draws between their pads, to the
strap's centre, so that every pad and cut stands as on the other straps.
The strap keeps its own M8 to M9 arrays. Where the M4 pad of a centred
stack would run past the end of the stripe, the M4 to M5 via takes an M4
pad 20 nm past its cuts. On the src0 banks the stripe ends 0.17 um from
the strap's centre, so the stack moves 33 nm inwards and its M9 pad
narrows by as much. The
four crossings on the edges that carry the banks' pins stay without a
stack, because the pads on M5 to M8 would stand where the router reaches
the pins from M5. ``make check-stacks`` sees every pad on M5 to M8 over
the macros rectangular and every cut of its layer's size.
The block is fed from its
M9 straps at the
parent's bump points, modelled as one feed point per rail every 50 um, 12 a
rail (``signoff/nacrite.toml``, ``[power]``).

Static drop must stay within 3% of the supply on each rail (21 mV at 0.7 V).
The grid is sized for 60 mW, which is 86 mA at 0.7 V. The estimate below
takes 12 mA a feed point, more than the 7.2 mA that each of the 12 feed
points of a rail carries on average. With 1.6 um M9 straps every 5.4 um per
net and M8 straps every 2.16 um per net, the strap mesh acts as a sheet of
about 1.7 ohm/sq, and a feed point spreading into it drops
12 mA x 1.7 / 2 pi x ln(50 um / 1 um), about 13 mV. The M1 and M2 rails and
the via stacks add about 1 mV, so a rail is near 2.0% before the macros'
share. The sign-off's drop analysis on the routed block gives the figure that
counts (integration notes, section 4.3).

9 Test and Clock Gating
=======================

All flops except the reset synchronizer's two are scan flops, mapped as
SDFHx1 and resized by timing repair where a path needs it, in 16 chains
stitched by placement. Chains stay within one clock domain where the flop
counts allow, and take a lockup latch (DLLx1) where they cross. No chain
ends on a synchronizer's first stage. In shift mode both clocks run at
100 MHz from their pins. Clock gates are kit ICG cells behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``. Every pipeline
stage of the warp, interpolator and variance has its own gate, which is also
how the issue path holds on a miss. SLVT cells may be at most 35% of the
cells, so synthesis maps to LVT alone, and RVT and SLVT cells come only from
timing repair.

10 Sign-off Configuration
=========================

The level is ``nacrite``, configured in ``signoff/nacrite.toml``, which
includes the locked ``signoff/nacrite.limits.toml``. The testbench prints two
figures. ``FIGURE issue_interval N`` is the mean number of core cycles between
cost vectors over a run of window hits, and must be 2.0. ``FIGURE
vector_cycles N`` is the mean number of core cycles per cost vector over the
sustained workload, from the first task accepted to the last cost vector,
with tile fills and window refills included. The workload runs the three
stages in the frame's proportion of vectors (3 : 4 : 8). The locked goal
converts it to a frame rate of at least 30 fps.

The project's own scripts measure what the command does not. They are listed
below.

==================================  ====================================================================
Script                              Target
==================================  ====================================================================
``scripts/check_floorplan.tcl``     utilization, outline, regions, macros, keep-outs, pins, layers, scan
``scripts/check_slvt.tcl``          SLVT share at most 35% of cells
``scripts/refill_bound.py``         at most six core cycles from a miss to the next tap read
``scripts/shift_sim.py``            a shift through every scan chain
``scripts/xprop_sim.py``            no control output unknown after reset
``scripts/clock_report.tcl``        clock tree design values of section 3.1 at TT and SS
``scripts/check_lef.tcl``           abstract pins against the database and the pin order
``scripts/compare_slacks.py``       hand-off SDC slacks within 1 ps of the block's own; the ECO stage's
                                    port-path hold at FF within 1 ps of the final block's
``scripts/parent_summary.py``       flat timing at a parent, a hold margin of at least 5 ps, and the
                                    Liberty views within +0.5 and -20 ps of flat timing on every port
``scripts/compare_clock_wires.py``  no clock net's non-default rule changed by the ECO stage
==================================  ====================================================================
