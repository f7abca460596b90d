.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration of the block
.. ------------------------------------------------------------------

================================
Nacrite-WVU Integration Notes
================================

Nacrite-WVU (``nacrite``) is delivered to chip integration as one flat hard
macro on ASAP7 of 174.042 x 125.550 um, with its six fakeram SRAM macros, its
clock trees and its power grid inside. It runs on the core clock ``clk``
(937.5 ps) and the fabric clock ``hclk`` (2.5 ns), which are asynchronous to
each other. The function, ports and registers are given in the interface
datasheet and the design in the block specification. Every figure measured on
a layout names its run. Run 20 is the signed-off run of release 1.1.2
(``runs/release_1.1.2.rst``): one ``make signoff`` from a clean checkout
passed end to end. It repeats run 19's layout byte for byte, so figures
named run 19 hold for it. Run 19 was the run of release 1.1.1
(``runs/release_1.1.1.rst``), whose ``make signoff`` stopped at
``check-parent``; run 18 was that of release 1.1
(``runs/release_1.1.rst``), run 16 that of release 1.0.1
(``runs/signoff_16.rst``, ``runs/release_1.0.1.rst``) and run 15 that of
release 1.0 (``runs/signoff_15.rst``, ``runs/release_1.0.rst``).

1 Views
=======

1.1 Files
---------

The text views are committed in ``views/`` and are listed below.

==============================  ===========================================================================
File                            Contents
==============================  ===========================================================================
``views/nacrite.lef``           LEF abstract with the outline, signal pins, M9 supply pins and obstructions
``views/nacrite_ss.lib``        Liberty timing view at SS (0.63 V, 100 C), for the maximum-delay analysis
``views/nacrite_ff.lib``        Liberty timing view at FF (0.77 V, 0 C), for the maximum-delay analysis
``views/nacrite_tt.lib``        Liberty timing view at TT (0.70 V, 25 C), for the maximum-delay analysis
``views/nacrite_ss_min.lib``    Liberty timing view at SS for the minimum-delay (hold) analysis
``views/nacrite_ff_min.lib``    Liberty timing view at FF for the minimum-delay (hold) analysis
``views/nacrite_tt_min.lib``    Liberty timing view at TT for the minimum-delay (hold) analysis
``views/nacrite_func_ss.sdc``   stand-alone constraints of the functional mode at SS
``views/nacrite_func_ff.sdc``   stand-alone constraints of the functional mode at FF
``views/nacrite_shift_ss.sdc``  stand-alone constraints of scan shift at SS
``views/nacrite_shift_ff.sdc``  stand-alone constraints of scan shift at FF
``views/nacrite_chains.txt``    scan chains with their ports, clock, length, flop order and inversions,
                                and the shift protocol
==============================  ===========================================================================

The layout views are not committed. ``make handoff`` builds them from the
final database in ``build/final/``, as listed below.

==========================  ================================================================
File                        Contents
==========================  ================================================================
``nacrite.gds``             layout, with the fakeram macros as empty cells because the kit
                            ships no layout for them
``nacrite.def``             placed and routed design with the supply nets
``nacrite.v``               final netlist with the scan chains stitched
``nacrite_slow.spef``       parasitics for SS
``nacrite_fast.spef``       parasitics for FF
``nacrite_typical.spef``    parasitics for TT
==========================  ================================================================

1.2 Reading the Views
---------------------

The LEF abstract is read after the kit's technology and standard-cell LEF.
It describes a ``CLASS BLOCK`` macro whose pins and obstructions are given in
section 2.

The Liberty views are the parent's sign-off views of the block's port paths
in the functional mode (section 3.3). Each corner has two, written in one
session with that corner alone loaded (``flow/views.tcl``, then
``flow/view_liberty.py``): with several corners loaded, the fast view would
take the slow clock-to-output and hide hold at the parent.
``write_timing_model`` gives their frame (pins, capacitances, clock tree
paths), and every data arc is timed in that session on the final netlist and
SPEF with the block's constraints, derates included, and no clock
uncertainty:

- each data input has ``setup_rising`` and ``hold_rising`` arcs to its clock
  pin, rise and fall, as tables over the transition at the clock pin and
  the transition at the data pin (5 to 160 ps): the setup or hold that the
  block asks of a transition at the pin against the clock edge at its clock
  pin;
- each output has a ``rising_edge`` arc from its clock pin, delay and
  transition as tables over the transition at the clock pin and the load
  outside the pin (0.25 to 64 fF). The arcs include the block's own wire, so
  output pins have no capacitance of their own;
- ``nacrite_CORNER.lib`` carries the late clock-to-output, for the
  maximum-delay analysis, and ``nacrite_CORNER_min.lib`` the early one, for
  the minimum-delay analysis. Both carry the same check arcs. The parent
  reads both, the first as the maximum library and the second as the minimum
  one (OpenSTA: ``read_liberty -max`` and ``read_liberty -min``). Read alone,
  ``nacrite_CORNER.lib`` gives each output's hold from its late path, which
  is optimistic;
- a data input's capacitance in ``nacrite_CORNER.lib`` is its whole net,
  wire and gates at the high end of the gates' capacitance ranges. In
  ``nacrite_CORNER_min.lib`` it is the effective capacitance of the net,
  gates at the low end, for the SDC's driving cell ``BUFx2_ASAP7_75t_R``:
  the lumped capacitance into which that cell, driven by an ideal edge,
  switches as late as into the net's pi model (``flow/view_ceff.tcl``).
  The whole net would make the parent's driver switch later than into
  the net in flat timing, whose resistance shields part of its
  capacitance, and give the parent more hold than there is. A driver weaker than ``BUFx2_ASAP7_75t_R`` sees more of the
  net and switches later in flat timing than into that capacitance, so
  its hold reads no better with the view; ``make check-parent`` measures
  this with ``DFFHQNx1_ASAP7_75t_L`` launch registers (section 3.3).
  Stronger drivers have not been measured against flat timing.

Each clock pin's tables have six transitions at each corner, over the range
of section 3.1. They were timed with ``BUFx12_ASAP7_75t_L``, the block's own
clock buffer, driving the pin through parent wiring, from the buffer's edge
on the bare pin up to the limit. Every arc counts from that edge at the pin,
so the driver's delay is the parent's. A parent's timer sees the pin as one
capacitance, the whole clock net in ``nacrite_CORNER.lib`` and the near end
of the net's pi model in ``nacrite_CORNER_min.lib``, as listed below. Flat
timing loads the driver with an effective capacitance between the two, so the
driver's delay comes out no shorter than flat in the maximum-delay analysis
and no longer in the minimum-delay one. The tables are indexed by the
transition that the buffer gives that one capacitance. The setup and early
clock-to-output tables therefore have a sharper index than the hold and late
clock-to-output tables, and each table states its own. Both views carry the
limit as the ``max_transition`` of ``clk`` and ``hclk``. Other drivers than
``BUFx12_ASAP7_75t_L`` have not been measured against flat timing.

The clock pins' capacitances are listed below, at SS, TT and FF.

========  ================================  ================================
Pin       ``nacrite_CORNER.lib``            ``nacrite_CORNER_min.lib``
========  ================================  ================================
``clk``   run 19: 12.04, 12.13, 12.27 fF    run 19: 2.35, 2.36, 2.37 fF
``hclk``  run 19: 5.49, 5.58, 5.72 fF       run 19: 0.97, 0.98, 1.00 fF
========  ================================  ================================

Every arc carries the block's own on-chip variation (5% on cells and nets,
10% on the SRAM macros, early and late), so the parent puts no derate on the
block's cell and keeps its own on its cells and nets:
``set_timing_derate -early 1.0`` and ``-late 1.0``, for ``-cell_delay`` and
``-cell_check``, on the block's instance. The arcs carry no clock
uncertainty; the parent applies its own. The clock pins' ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs give the block's insertion delay without
derate, earliest and latest register, for an ideal edge at the pin, which a
parent's clock tree builder can take as the insertion delay of the pin
(section 3.1). ``rst_n`` has a setup arc only: the bound of one core period
that the SDC puts on it, with no clock latency. ``scan_en`` and
``test_mode`` are held at 0 and have no arcs,
and the unused inputs (``ahb_burst``, ``ahb_prot``, ``ahb_trans[0]`` and 13
bits of ``task_tdata``) reach no register. Setup is timed with
``nacrite_ss.lib`` and hold with ``nacrite_ff_min.lib`` and
``nacrite_ss_min.lib``, as in the block's sign-off; ``nacrite_tt.lib`` and
``nacrite_tt_min.lib`` serve typical timing and power estimates. Paths
through the SRAM macros rest on the kit's typical-only macro views, so they
are estimates at SS and FF.

The views serve the functional mode only. Scan shift (``shift``) is timed
flat at the parent, with ``nacrite.v``, the SPEF and
``views/nacrite_shift_ss.sdc`` or ``views/nacrite_shift_ff.sdc`` (section 6).

``views/nacrite_func_ss.sdc``, ``views/nacrite_func_ff.sdc``,
``views/nacrite_shift_ss.sdc`` and ``views/nacrite_shift_ff.sdc`` hold the
constraints that the block was signed off with, one file a mode and corner,
written from the final database with every port delay resolved to a number,
so they read in any timing session without the sign-off tool's SDC
procedures. The port delays count from the register whose clock arrives
nearest the mean arrival of its clock, and that register differs between SS
and FF; a file written with both corners loaded took one register for both
and moved the port paths at FF by up to 2 ps, so each corner has its own
file and is timed with it. ``make check-sdc`` times the final netlist and
parasitics with each file and with the block's own constraints, one corner a
session, and fails on a worst setup or hold slack more than 1 ps apart. They
are the reference for the port budgets of section 3.2 and for flat timing of
the block at the parent. Their sources are ``constraints/nacrite_func.sdc`` and
``constraints/nacrite_shift.sdc``, which both read
``constraints/nacrite_common.sdc``.

For flat timing the parent reads ``nacrite.v`` in place of the Liberty view
and annotates the instance with ``read_spef -path`` and the SPEF of the
corner, after its own nets. The kit has one set of extraction rules, so the
three SPEF files are extracted with the same rules. Read so, OpenSTA leaves
out the block's coupling capacitors on the node named after each port (the
instance's hierarchical pin at the parent), 0.55 fF over 131 ports in run
18 (``make check-parent``; 1.5 fF over 134 ports in run 16, up to 0.42 fF on
``cost_tdata[25]``), which the block's own timing and its views count. The parent check (section 3.3) puts each port's total on
the parent's net of that port as grounded capacitance, and a parent that
times the block flat does the same.

2 Placement and Routing
=======================

2.1 Pins
--------

The north edge abuts the depth processor's stream switch. Its pins follow
``constraints/pin_order.txt`` and are frozen with the outline. The east and
south edges carry no pins. The pin groups lie as below in the abstract of
run 15 and of every later run (the pins are frozen, and ``make check-lef``
compares them on each),
with x and y in um from the block's lower-left corner.

======================  ===========  ====  ======================  ==========
Group                   Edge, layer  Pins  Span (um)               Pitch (um)
======================  ===========  ====  ======================  ==========
Task stream             north, M5    66    x 38.364 to 50.844      0.192
Fill stream             north, M5    134   x 100.428 to 113.196    0.096
Cost stream             north, M5    131   x 116.460 to 153.900    0.288
Test, core and fabric   west, M4     131   y 4.188 to 116.508      0.864
======================  ===========  ====  ======================  ==========

The north pins are 0.024 um wide and 0.192 um deep at the top edge, and the
west pins 0.192 um deep and 0.024 um wide at the left edge. The order inside
each group is that of the interface datasheet, section 1.1.

2.2 Layers and Blockages
------------------------

The block uses the metal stack as listed below.

=====  ===========  ============================================================
Layer  Preferred    Use inside the block
       direction
=====  ===========  ============================================================
M1     north-south  cell pins and supply rails
M2     east-west    signals and supply rails
M3     north-south  signals
M4     east-west    signals, clocks, west pins, SRAM pins and SRAM supply stripes
M5     north-south  signals, clocks and north pins
M6     east-west    signals and clocks
M7     north-south  signals and clocks
M8     east-west    supply straps
M9     north-south  supply straps, which are the ``VDD`` and ``VSS`` pins
=====  ===========  ============================================================

The hand-off abstract ``views/nacrite.lef`` is written by
``flow/handoff_lef.tcl`` from the abstract of ``flow/finish.tcl``, with the
obstruction of every layer from M1 to M9 and of the Vt implant layers
widened to the whole outline, so that the strips along the east and south
edges that hold no shapes of the block are covered too. The parent may
therefore route over the block only on the Pad layer, from which it reaches
the M9 supply pins through V9, and it reaches each signal pin from outside
the edge on the pin's layer. The abstract carries no antenna data.

3 Clocks and Port Budgets
=========================

3.1 Latency and Skew
--------------------

Port budgets count from the mean clock arrival over the block's own
registers (``at_mean_arrival`` in the SDC). They assume that the parent
balances its clocks so that its stream switch and fabric registers are
clocked at that mean arrival. The block's ``clk`` and ``hclk`` pins are then
reached earlier than the parent's own registers by the block's mean insertion
delay. The figures are listed below. The arrivals are the sign-off's, with
the SDC's ``BUFx2_ASAP7_75t_R`` driving the clock pin, whereas the Liberty
views count from the edge at the pin and are indexed by its transition.

======================================================  ==========================  ==========================
Figure                                                  ``clk``                     ``hclk``
======================================================  ==========================  ==========================
Mean clock arrival at the registers, SS                 run 19: 286.5 ps            run 19: 129.6 ps
Mean clock arrival at the registers, TT                 run 19: 206.6 ps            run 19: 93.2 ps
Mean clock arrival at the registers, FF                 run 19: 162.5 ps            run 19: 72.9 ps
Largest distance of a port register from the mean, SS   run 19: 25.6 ps             run 19: 4.4 ps
Limit of that distance, 5% of the period                47 ps                       125 ps
Sign-off ``clock_skew_ns``                              run 19: 41.8 ps             not reported
Insertion delay over every clock sink, TT and SS        run 19: 221.4, 307.5 ps     run 19: 100.2, 139.5 ps
Skew over every clock sink, TT and SS                   run 19: 47.2, 55.6 ps       run 19: 6.8, 9.0 ps
======================================================  ==========================  ==========================

The figures over every clock sink come from ``scripts/clock_report.tcl`` on
the final database.

The parent must bring ``clk`` and ``hclk`` to their pins with a transition
of at most 80 ps at SS, TT and FF, 10% to 90%, as its timer reads the pin
with the Liberty views. At TT the kit's sign-off holds every clock pin to
60 ps, inside this limit. The views' tables cover the ranges below, from
the edge of ``BUFx12_ASAP7_75t_L`` on the bare pin to the limit, and a
sharper edge is read by extrapolation. The parent wiring that takes the pin
to the limit behind that buffer is listed beside them.

======  ==========================  ==========================  ===========================
Corner  ``clk``                     ``hclk``                    Wiring for the limit,
                                                                ``clk``, ``hclk``
======  ==========================  ==========================  ===========================
SS      run 19: 21.4 to 80 ps       run 19: 14.8 to 80 ps       run 19: 57.2, 63.8 fF
TT      run 19: 14.8 to 80 ps       run 19: 10.4 to 80 ps       run 19: 92.6, 99.1 fF
FF      run 19: 11.6 to 80 ps       run 19: 8.2 to 80 ps        run 19: 127.2, 133.8 fF
======  ==========================  ==========================  ===========================

3.2 Port Budgets
----------------

The port budgets of both modes are listed below. A maximum input delay is
the time after the clock edge, at the block's mean register arrival, that the
parent takes before an input reaches the pin. A maximum output delay is the
time that the parent needs from the pin to its capturing register, setup
included. The minimum delays are 0 on every port, so the block's hold was
checked with inputs that change no earlier than the clock edge and with
outputs captured at the clock edge. Inputs were driven by
``BUFx2_ASAP7_75t_R`` in the sign-off.

=====================================================  =========  ========  ===============  ===============  ========
Ports                                                  Mode       Clock     Input max, min   Output max, min  Load
=====================================================  =========  ========  ===============  ===============  ========
``task_*``, ``fill_*``, ``cost_*``                     ``func``   clk       375 ps, 0        375 ps, 0        4 fF
``ahb_*``                                              ``func``   hclk      1,250 ps, 0      1,250 ps, 0      8 fF
``rst_n``, ``scan_en``, ``test_mode``, chains 0 to 13  ``func``   clk       375 ps, 0        375 ps, 0        4 fF
``hresetn``, chains 14 and 15                          ``func``   hclk      375 ps, 0        375 ps, 0        4 fF
Every port                                             ``shift``  as above  4,000 ps, 0      4,000 ps, 0      as above
=====================================================  =========  ========  ===============  ===============  ========

With the clocks balanced as in section 3.1, a stream input leaves the parent
375 ps of the 937.5 ps period for its register's clock-to-output and the wire
to the pin, and a stream output leaves it 375 ps from the pin to its
capturing register. The block keeps the rest, less its uncertainty (28 ps
setup and 8 ps hold on ``clk``, 75 ps and 8 ps on ``hclk``) and the port
registers' distance from the mean.

The parent must not time paths between ``clk`` and ``hclk``. Inside the
block every crossing ends in a synchronizer, in the Gray-coded task count or
in the held configuration, and is bounded to one core period. ``rst_n`` is
asynchronous. The SDC bounds it to one core period up to the reset
synchronizer and removes its hold check.

3.3 Port Paths and Hold at the Parent
-------------------------------------

The Liberty views of section 1.2 are the parent's sign-off views of the
block's port paths in ``func``. ``make check-parent`` measured them: it
times a small parent with a register on each registered port (the stream
and AHB-Lite ports, 403 of them with a path), once with the views and once
flat with ``nacrite.v`` and the SPEF, one corner and clock edge a session,
and compares every port's worst setup and hold slack. The parent drives
``clk`` and ``hclk`` through ``BUFx12_ASAP7_75t_L`` and clocks its own
registers at the middle of the block's insertion delay, behind a second such
buffer on the same wiring. The view runs read ``nacrite_CORNER.lib`` as the
maximum library and ``nacrite_CORNER_min.lib`` as the minimum one and put no
derate on the block's cell; the flat runs carry the block's derates. The
check fails where a port's slack with the views is more than 0.5 ps above
the flat slack or more than 20 ps below it, and where the limit edge does
not reach the pins within 1 ps under the limit of section 3.1 as the view
runs read them.

The two clock edges are listed below, with the late transition at the pins
as the view runs and the flat runs read it.

=======  ==========================  ==============================  ==============================
Edge     Parent wiring, ``clk``,     Transition at ``clk``,          Transition at ``clk``,
         ``hclk``                    ``hclk``, SS, view (flat)       ``hclk``, FF, view (flat)
=======  ==========================  ==============================  ==============================
Direct   none                        run 20: 21.4, 15.4 ps           run 20: 11.6, 8.3 ps
                                     (21.4, 15.4 ps)                 (8.7, 8.1 ps)
Limit    56.8, 63.4 fF at SS;        run 20: 79.6, 79.6 ps           run 20: 79.6, 79.6 ps
         126.5, 133.0 fF at FF       (81.4, 81.2 ps)                 (80.4, 80.6 ps)
=======  ==========================  ==============================  ==============================

In run 20 every port's view slack was within the figures below of the flat
one (view less flat; a positive figure is optimism; ``scripts/parent_groups.py``
on the check's per-port files).

============  =====  ==================  ==================  ==================  ==================
Port group    Check  SS, direct          SS, limit           FF, direct          FF, limit
============  =====  ==================  ==================  ==================  ==================
Stream in     setup  -3.56 to -2.60 ps   -4.26 to -3.30 ps   -1.95 to -0.86 ps   -2.80 to -1.71 ps
Stream in     hold   -6.31 to -3.10 ps   -3.85 to -0.65 ps   -5.10 to -2.12 ps   -3.30 to -0.32 ps
Stream out    setup  -3.31 to -3.30 ps   -0.86 to -0.85 ps   -2.22 to -2.18 ps   -0.43 to -0.38 ps
Stream out    hold   -2.59 to -2.57 ps   -3.30 to -3.27 ps   -0.78 to -0.77 ps   -1.63 to -1.63 ps
AHB-Lite in   setup  -2.36 to -2.22 ps   -2.05 to -1.91 ps   -1.10 to -0.98 ps   -1.09 to -0.97 ps
AHB-Lite in   hold   -0.64 to -0.29 ps   -0.20 to +0.15 ps   -0.70 to -0.37 ps   -0.27 to +0.05 ps
AHB-Lite out  setup  -0.50 to -0.49 ps   -0.06 to -0.05 ps   -0.48 to -0.44 ps   -0.05 to -0.01 ps
AHB-Lite out  hold   -2.07 to -2.07 ps   -1.76 to -1.76 ps   -0.91 to -0.87 ps   -0.90 to -0.86 ps
============  =====  ==================  ==================  ==================  ==================

The views read the port paths up to 6.3 ps worse than flat timing. Each
view gives the parent's buffer the end of the clock pin's capacitance that
costs slack in its analysis, and each minimum-delay view gives a data input
the effective capacitance for ``BUFx2_ASAP7_75t_R``, not for the check's
launch registers (section 1.2). The clock-pin gap is widest on
``clk``, whose net to the root buffer (10.4 fF behind 1.9 kohm) shields
more of its capacitance. No port reads more than 0.15 ps better with the
views (the AHB-Lite inputs' hold at SS on the limit edge), within the
check's 0.5 ps. Flat timing stays the check that
measured the views, and a parent that times the block flat puts the block's
port-node coupling on its own nets (section 1.2). Scan shift is timed flat
(section 1.2). Release 1.0's views, written by ``write_timing_model`` alone,
read port setup up to 59 ps, input hold up to 29 ps and output hold up to
497 ps better than flat timing on run 16's block at these edges, and are the
check's failing case.

Flat timing at a parent reads hold inside a block a few picoseconds worse
than timing of the block alone. The margin that the block leaves for this
and the difference that the same check measured are listed below.

============================================================  ==========================  ================================================
Figure                                                        Value                       Measured by
============================================================  ==========================  ================================================
Hold margin left inside the block, worst at SS and FF         run 19: 9.7, 8.0 ps         sign-off ``slack`` on the extracted layout
Internal hold, flat less the block alone, SS and FF           run 19: +0.0, +0.0 ps       ``make check-parent``, either edge
============================================================  ==========================  ================================================

The margin follows the 5 ps floor that the block keeps beyond its 8 ps
uncertainty. It was put in by the routed-database ECO on extracted
parasitics with an 8 ps margin, in a session with the FF corner alone, so
that the port paths are timed from the register that sign-off takes at FF;
its port-path hold agreed with the final block's within 0.524 ps on run 19
(``make check-eco-ports``). The worst hold inside the block at FF is 8.0 ps
on run 19, on an internal path.

4 Power
=======

4.1 Grid
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its grid
is built by ``flow/pdn.tcl`` with the sizes of ``flow/settings.tcl``, as
listed below. Positions are strap centres in um from the block's lower-left
corner, with k counting from 0, and the counts are those of runs 15 to 18,
whose grid settings are the same.

======  ===========  ==========  ================  ====================================  ====================
Layer   Direction    Width (um)  Pitch a net (um)  Centres (um)                          Count
======  ===========  ==========  ================  ====================================  ====================
M1, M2  east-west    0.018       0.54              row edges, the nets 0.27 apart        every row
M8      east-west    0.40        2.16              ``VDD`` y = 2.97 + 2.16k              56 a net
                                                   ``VSS`` y = 3.78 + 2.16k
M9      north-south  1.60        5.40              ``VSS`` x = 4.16 + 5.4k               32 ``VSS``, 31 ``VDD``
                                                   ``VDD`` x = 6.86 + 5.4k
======  ===========  ==========  ================  ====================================  ====================

The first M9 strap lies 2.0 um inside the core edge and the first M8 strap
0.81 um. The two nets' M9 straps are 1.1 um apart and their M8 straps
0.41 um. The M9 straps run over the core height from y = 2.151 um to
123.430 um and form the ``VDD`` and ``VSS`` pins of the abstract. The rails
reach every M9 strap through a via stack of at most two cuts a layer, the M8
straps join the M9 straps where they cross, and the SRAMs' M4 supply stripes
join the M9 straps that cross a macro through stacks of at most four cuts a
layer (wider pads would break M5.W.2 and M7.W.2). pdngen places no stack
where a strap overhangs a macro's edge, since it centres the four cuts on
the strap; ``flow/pdn.tcl`` adds them at the four such crossings on the
source banks' outer edges and leaves the four on their pin edges without
(specification, section 8).

4.2 Feed Points
---------------

The block's drop was analysed with an ideal supply at the 12 feed points of
each rail given below (``signoff/nacrite.toml``, ``[power]``). They lie on the
M9 strap nearest each bump site of a 50 um bump pitch, and each rail has a
point at every pairing of its x and y values.

=======  ================================  ===================
Rail     x (um)                            y (um)
=======  ================================  ===================
``VDD``  6.86, 60.86, 109.46, 158.06       11.0, 61.0, 111.0
``VSS``  9.56, 58.16, 106.76, 160.76       11.0, 61.0, 111.0
=======  ================================  ===================

The parent's bumps feed the M9 straps at these points through V9. A parent
that feeds the block at other points, or through a grid of its own, repeats
the drop analysis with its own feed.

4.3 Drop and Power
------------------

The static drop is held to 3% of the supply on each rail (21 mV at 0.7 V).
The parent's drop up to the feed points adds to the block's drop beyond them,
so of the 3% the parent has what the block leaves. The figures are listed
below.

================================================  ==================================================
Figure                                            Value
================================================  ==================================================
Static drop of the block on ``VDD``               run 19: 1.77% (12.4 mV), worst at ``u_src0_even``
Static drop of the block on ``VSS``               run 19: 1.68% (11.8 mV), worst at ``u_ref``
Left to the parent on ``VDD``                     run 19: 1.23% (8.6 mV)
Left to the parent on ``VSS``                     run 19: 1.32% (9.2 mV)
Power on the sustained workload at TT             run 19: 53.1 mW, 34.6 mW of it in the macros
Power that the grid is sized for                  60 mW (86 mA at 0.7 V)
================================================  ==================================================

The drop is a static analysis with ideal supplies at the feed points. The
SRAM macros have no power model beyond what their Liberty and the limits
state (3.0 mW for each ``fakeram_256x64`` and 1.5 mW for ``fakeram7_256x32``),
and the activity comes from a simulation without cell delays, so glitch
power is left out. The drop and the power are therefore estimates.

5 Resets
========

The block has one reset for each clock. Their requirements are listed below,
and the effect of each reset alone is given in the interface datasheet,
section 7.1.

===========  =======  =======================  ==================  =========================================
Reset        Clock    Release                  Minimum low         Inside the block
===========  =======  =======================  ==================  =========================================
``rst_n``    clk      asynchronous             4 ``clk`` cycles    synchronized by two flops on both edges
``hresetn``  hclk     synchronous to ``hclk``  2 ``hclk`` cycles   used directly by the fabric side
===========  =======  =======================  ==================  =========================================

``rst_n`` may be asserted and released asynchronously. The core enters reset
at the third ``clk`` edge after ``rst_n`` falls and leaves it at the third
edge after ``rst_n`` rises, and ``task_tready``, ``fill_tready`` and
``cost_tvalid`` are 0 in between. ``hresetn`` is the AMBA system reset,
and because the fabric side uses it directly it is timed against ``hclk``
with the port budget of section 3.2.

The block is started as follows.

1. Run both clocks and pull ``rst_n`` and ``hresetn`` low together. Hold
   ``rst_n`` low for at least 4 ``clk`` cycles, and ``hresetn`` for at least
   2 ``hclk`` cycles after the core has entered reset at the third ``clk``
   edge.
2. Release both resets. The first stream transfer can be accepted at the
   fourth ``clk`` edge after ``rst_n`` rises, and the first AHB-Lite transfer
   after ``hresetn`` rises is accepted.
3. Write D1, D2, D3, SHIFT and the 24 camera terms, then write 1 to
   CTRL.COMMIT.
4. Wait until STATUS.PENDING reads 0, when the core has copied the
   configuration.
5. Send the fills and the tasks.

The held registers and the core's copy of the configuration have no reset,
so no task may be sent before the first commit has completed. At power-up the
commit acknowledge and its synchronizer start in an unknown state, and
STATUS.PENDING follows them until the core reset has cleared the acknowledge
and two ``hclk`` edges have carried that across. A write in that time may get
ERROR or lose its commit, which the longer ``hresetn`` of step 1 prevents.

6 Test
======

6.1 Shift Protocol
------------------

Every flop except the two of the reset synchronizer is a scan flop (SDFH),
stitched into 16 chains by placement. An SDFH cell has only an inverted
output, and each stage drives the scan input of the next from it, so a bit is
inverted once at every stage. The clock gates take ``scan_en`` as their test
enable, so every gated branch is clocked during the shift. The shift is
driven as follows, as ``scripts/shift_sim.py`` simulates it on the final
netlist (``make check-shift``).

1. Hold ``test_mode``, ``scan_en``, ``rst_n`` and ``hresetn`` at 1. With
   ``test_mode`` high the reset synchronizer is bypassed and ``rst_n`` acts on
   the core directly.
2. Pulse ``clk`` and ``hclk`` together, with a period of at least 10 ns.
3. Change ``scan_in`` within 4.0 ns after a rising edge. It is taken at the
   next rising edge.
4. Strobe ``scan_out`` within the last 4.0 ns before a rising edge. It
   changes after each rising edge.
5. Shift for the length of the longest chain to load every chain, with the
   shorter chains' patterns led by padding bits. After the L-th rising edge a
   chain of L flops shows the first bit shifted in at ``scan_out``, inverted
   when L is odd, and one further bit after each later edge.

``views/nacrite_chains.txt`` gives the flop order of each chain from
``scan_in`` to ``scan_out``, with the inversion at each stage. Only the shift
has been simulated, and no capture patterns exist.

6.2 Chains
----------

The chains of run 19 are listed below; runs 15 to 18 had the same. Each chain i runs from ``scan_in[i]``
to ``scan_out[i]``, and no chain crosses between the clocks, so none has a
lockup latch.

====================  ======  ==========================================  ================================
Chains                Clock   Flops a chain                               ``scan_out`` against ``scan_in``
====================  ======  ==========================================  ================================
0 and 7               clk     run 19: 445                                 inverted
1 to 6 and 8 to 13    clk     run 19: 446                                 not inverted
14                    hclk    run 19: 348                                 not inverted
15                    hclk    run 19: 349                                 inverted
All 16                both    run 19: 6,939, 6,242 on clk, 697 on hclk
====================  ======  ==========================================  ================================

7 Metal-only Fixes
==================

The block carries spare cells and a metal revision byte (specification,
sections 7.4 and 7.5), so a fix found after the base layers are made can be
made in metal. Every logic cell has a spare group within 15 um. A group
holds 2 INVx1, a BUFx2, a NAND2x1, a NOR2x1, an AND2x2, an AOI21x1, an
OAI21x1, an AO21x1, an XNOR2x2 and 2 SDFHx1 cells (named
``spare_gNNN_*``), whose inputs are tied low by the group's two TIELOx1
cells and whose outputs are open. The spare flops are clocked from the
clock net of their neighbours and are not on the scan chains.

A fix is made as follows.

1. Write the change as a change list of connections to spare cells, tie
   cells and existing nets (``tests/cases/metal_eco_*`` hold examples). It
   may connect and disconnect pins and make new nets, but never adds,
   removes, moves or swaps a cell.
2. Write the intended netlist for the equivalence proof, the resynthesised
   RTL for an RTL-level change or the released netlist with the same change
   written by hand for a gate-level one.
3. Run the metal-only ECO stage (``flow/metal_eco.tcl``) on a copy of the
   released database. It routes only the touched nets, holds every other
   net's wires, and writes its own database, netlist, GDS and views.
4. Sign the copy off with ``signoff run signoff/nacrite_metal_eco.toml``,
   pointed at the copy, the intended netlist and the release, which adds a
   ``frozen`` check of the base layers and the supply layers to the block's
   sign-off.

The change may touch the wires and vias of its own nets on M2 to M7 and V1
to V6, and M1 where the router reaches a pin. Every layer below M1 (well,
fin, gate, gate cut, active, select and threshold layers, LIG, LISD and V0),
the supply layers M8, M9, V7 and V8, fill, taps and every cell stay as
released, and clock nets keep their wires unless the change connects to
them. A used spare flop also needs its SE joined to ``scan_en`` and its SI
into the nearest chain of its clock, and the test patterns are made again
for the changed netlist.

The metal revision is the low byte of the ID register, 0x00 in the base
layers. Each bit is moved from its TIELOx1 (``u_ahb.u_rev.u_bitN.u_low``)
to its TIEHIx1 (``u_ahb.u_rev.u_bitN.u_high``), which sit beside the read
mux, so every metal fix also steps the revision.

8 Known Limits
==============

The block meets its throughput only within the limits below, which follow
from the interface datasheet (sections 4.2 and 8) and the block
specification (sections 1.1 and 4.2).

==========================================================  ==================================================
Limit                                                       Value
==========================================================  ==================================================
Hypothesis step for the specified throughput                at most 1/4 pixel per hypothesis along the
                                                            epipolar line, in each view
Sustained rate at that step, at most 7.72 cycles a vector   run 15: 3.70 cycles a vector, 62.6 fps
Miss to the next tap read, at most 6 cycles                 run 15: 5 cycles (``scripts/refill_bound.py``)
Window refills of the two views                             one after the other
Tiles held for each view                                    one
Fill beats a tile                                           832
==========================================================  ==================================================

The testbench's sustained workload runs at exactly the supported step. A
larger step moves the warped point out of the window more often, and because
the two views share the tap fetch, a vector that misses in both views
refills them one after the other. At one pixel per hypothesis every vector
misses in both views and takes about 10 cycles, which the block does not
support.

Each bank holds one tile, so the fills of the next tile are held until the
running task's last cost vector has been transferred, and each fill serves
exactly one task.

The configuration is copied only while no task is accepted or running, and
AHB-Lite takes only word-aligned 32-bit transfers (interface datasheet,
sections 6 and 7.2). The SRAM timing and power come from typical-only views,
so the paths through the macros and the macro power are estimates at every
corner.
