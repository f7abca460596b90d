.. ------------------------------------------------------------------
.. signoff_16.rst  Run 16: views timed with the block's derates, ECO by corner
.. ------------------------------------------------------------------

==========================================================================
Run 16: Liberty Views That the Parent Signs Off With, and an ECO by Corner
==========================================================================

Run 16 is release 1.0.1 (``runs/release_1.0.1.rst``). It starts from run
15's routed database (sha256 1998e6d1..., the same file; run 15 reused run
14's) and rebuilds the ECO stage, the final database, the parasitics, the
views and the GDS with the flow of commits db5f6fa and ffaf5d0. The RTL
(5be4a2e), the pin order and the outline are unchanged. It was built by
``make eco`` and ``make -j3 handoff`` at ``BACKEND_THREADS`` = 4, and its
whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record``
(``signoff run signoff/nacrite.toml -j 8 --record``). The files in
``runs/signoff_16/`` are excerpts of the reports named in each.

1 The ECO Stage, One Corner a Session
=====================================

Sign-off times one corner a session, and the SDC's port delays count from
the register nearest that corner's mean clock arrival (``at_mean_arrival``).
Run 15's ECO stage timed with both corners loaded, which takes one register
for both, so it read the FF hold of ``scan_in[3]`` at 8 ps where sign-off
read 0.7 ps, and a buffer was added by hand. The stage now repairs in
sessions of its own (``flow/eco_repair.tcl``), each with one corner loaded,
reading the routed database and the SPEF extracted from it, and each
writing what it changed as a change list; the routing session
(``flow/eco.tcl``) replays the hand-made list and the three repair lists on
the routed database (``flow/eco_common.tcl``). The hand-made list is now
empty, with the reason written in it. From ``eco_summary.rpt``:

================  ======  =======================================================  =======================================
Step              Corner  Port reference registers, ``clk`` and ``hclk``           Result
================  ======  =======================================================  =======================================
design, setup,    SS      ``u_cost.entries[780]_reg``, ``held_terms0[280]_reg``    no change: setup +7.2 ps, hold +8.6 ps
and hold
hold              FF      ``u_interp.stage1_bottom[53]_reg``,                      52 hold buffers: hold -0.4 to +8.0 ps,
                          ``held_d1_base[13]_reg``                                 input paths -0.4 to +8.1 ps
setup again       SS      as in the first step                                     no change: setup +7.2 ps
================  ======  =======================================================  =======================================

On the routed database the FF session reads the input paths' hold at
-0.4 ps, the miss that run 14 had and run 15 mended by hand. After its
repair it reads +8.077 ps on input paths and +38.599 ps on output paths
(changed nets estimated); the final block, timed as ``check-sdc`` and
``check-parent`` time it, reads +8.089 and +38.575 ps. ``make
check-eco-ports`` compares them and passes within 1 ps (largest difference
0.024 ps); its failing case, in ``check-selftest``, is the same figures
with 2 ps less input hold.

2 Clock Nets in the ECO Stage
=============================

Run 15's stage dropped the non-default rule of every clock net and routed
again the nets of every cell within 1 um of a changed cell, clock nets
included. ``scripts/clock_wires.tcl`` writes a digest of each clock net's
wires and its rule, and ``scripts/compare_clock_wires.py`` compares two
databases: between run 15's routed and ECO databases, 155 of the 976
clock nets had other wires and all 62 that had a rule had lost it
(``eco_clock_run15.txt``; the pair is the comparison's failing case in
``check-selftest``).

The rule had been dropped because, in run 13, the router's markers lay
between clock root nets and the rails where the first route had tapered
the rule's wires; those nets were among the ones routed again. The stage
now keeps every rule, leaves the nets of clock pins beside changed cells
alone (158 such pins in run 16), and routes a clock net again only where a
change connects to it or a router marker names it, with its rule; an
attempt that ends with markers is followed by one that routes again only
the marker's nets. In run 16 the stage routed no clock net again, and the
first attempt ended with 0 violations (passes: 1,531, 287, 276, 4, 3, 3,
0), so neither the taper markers nor the second attempt came up.

The router itself still rewires clock nets that it was not asked to route:
between run 16's routed and ECO databases 68 clock nets have other wires,
the 62 with a rule among them, and no rule changed (``make eco-clock``,
``eco_clock.txt``). The clock reports at SS of the tree stage (placement
estimates), the routed database and the ECO database (both extracted):

============================================  ======================  ======================  ======================
Figure, SS                                    Tree stage (estimates)  Routed                  ECO
============================================  ======================  ======================  ======================
``clk`` insertion min, mean, max              326.0, 348.1, 375.9 ps  279.1, 303.4, 329.6 ps  279.8, 304.1, 330.2 ps
``clk`` skew over every sink                  50.0 ps                 50.5 ps                 50.4 ps
Gated groups and macros from ungated mean     -9.1 to +21.6 ps        -12.5 to +18.9 ps       -12.5 to +18.9 ps
``hclk`` insertion mean, skew                 157.2, 11.5 ps          137.0, 10.5 ps          137.5, 10.5 ps
============================================  ======================  ======================  ======================

The ECO moved the mean insertion by +0.7 ps and single gated groups by
-1.4 to +1.8 ps (``u_cost.g_entry[1]`` and ``[5]``), from the router's
rewiring and the new wires beside the tree. The tree stage's figures are
on placement estimates and are not comparable in absolute terms with the
extracted ones; their spread matches. Holding the tree's wires fixed
through the router would need the nets made special in a scratch session
from the DEF, which the stage does not do; it stays an open point.

3 The Liberty Views
===================

``write_timing_model`` sets the SDC's derates aside while it times (its
source swaps them out with the port delays), times inputs at a transition of
zero, and gives each output one arc from the late path. Release 1.0's views
were its output, so the parent read input setup up to 45 ps and output hold
up to 17 ps better than flat timing (run 15's ``check-parent``, worst paths
of each group). The views are now written by ``flow/views.tcl`` and
``flow/view_liberty.py`` (integration notes, section 1.2): the model gives
the frame, and the session times every data arc with the derates in place
and no uncertainty, input checks against the transition at the pin and
clock-to-output late and early against the load outside the pin. Each
corner has a view and a minimum-delay view.

Checked against the model. With the derates at 1.0, transition 0 and load
0, the measured arcs equal ``write_timing_model``'s within 0.001 ps on
1,380 of 1,382 arcs (``views_nominal.txt``, one experiment on run 15's
final database). The other two are ``rst_n``'s setup arcs, 214.7 ps
larger: the SDC bounds ``rst_n`` to one period with no clock latency, and
the model took the latency as credit.

Differences found and fixed on the way, each on single ports first:

- No derate: setup at inputs up to 45 ps optimistic (data late and clock
  early both missing). Fixed by timing with the derates.
- Output hold from the late path: up to 499 ps optimistic on ports whose
  earliest path is short (``ahb_rdata[10]``). Fixed by the minimum-delay
  view with the early arcs. Two timing groups with the same related pin in
  one Liberty cell do not serve: OpenSTA keeps the first (with or without
  ``min_delay_flag``), so the early arcs live in a library of their own.
- A load set after the parasitics is timed in full only once the SPEF is
  read again: the first tables repeated their lowest value over the first
  three loads. ``views.tcl`` reads the SPEF again after each load.
- Input capacitance: the model's is at the high end of the gates'
  capacitance ranges, while flat minimum-delay timing reads the low end, so
  the parent's driver saw up to 0.14 fF more in the view and the input hold
  read up to 2 ps optimistic at SS. The minimum-delay view carries the
  low-end capacitance. (Zero, and then the near end of the wire's pi model,
  were tried first and read inputs' hold up to 27 and 22.6 ps pessimistic.)
- Flat timing at the parent left out the block's coupling capacitors on
  its port nodes (1.5 fF over 134 nets, 0.42 fF on ``cost_tdata[25]``):
  read with ``read_spef -path``, that node is the instance's hierarchical
  pin. The block's own timing counts them, so the views did, and flat
  timing read ``cost_tdata[25]``'s hold 1.4 ps lower than the view.
  ``scripts/parent_netlist.py`` now puts each port's total on the parent's
  net for the flat runs only.

``make check-parent`` now times every registered port alone, with the views
and flat, and judges each: the view's slack may be at most 0.5 ps above
flat and at most 20 ps below it. Run 16 (``parent_timing_slow.txt``,
``parent_timing_fast.txt``)::

    parent_timing: PASS, SS block hold 14.2 ps (required 5.0), internal hold 17.0 ps flat, 16.9 alone,
    every port view-flat -0.3 to +0.3 ps; FF block hold 6.8 ps (required 5.0), internal hold 6.8 ps flat,
    6.8 alone, every port view-flat -0.4 to +0.3 ps

Release 1.0's views, timed the same way against run 16's flat runs
(``parent_timing_views_1.0_*.txt``, the check's failing case in
``check-selftest``), read every port's setup and hold better than flat, by
up to 44.1 ps (input setup, SS) and 499.5 ps (output hold, SS). The
residual optimism of the new views, up to 0.31 ps on input hold, is the
lumped input capacitance against the wire's resistive shielding in flat
timing.

4 DRC on Run 16's GDS
=====================

The ECO stage routed 886 nets again and the router rewired others, so run
15's DRC coverage does not carry over. On run 16's GDS:

- 53 whole drc runs of the command: the default sample of the whole
  sign-off run and 52 of the 62 seeds that covered run 15 (1 to 194 of
  that list; ``signoff run signoff/nacrite.toml --only drc --seed N -j 2``,
  each with its own ``--out``, four at a time). All passed with 0
  violations (24,022 to 27,255 stock markers); together they drew 218 of
  the 234 windows (``drc_runs.txt``, ``scripts/drc_windows.py --reports``).
  The other ten seeds (196 to 265) were not run, for time; windows 0, 5,
  8, 9, 16, 28, 53, 70, 83, 136, 142, 197, 216, 217, 223 and 233 were not
  drawn on run 16.
- ``make drc-full-die`` (M2 to M9 and V2 to V9 over the whole die): 24,784
  markers in the same 12 stock rules as on run 15 (``drc_full_die.txt``).
- ``make drc-undrawn`` on the six windows that no seed drew on run 15 failed
  first (``drc_undrawn_first.txt``): its stock rules came from the default
  sample alone, which had drawn no marker of V4.M5.AUX.2 or V6.M7.AUX.2.
  With the stock rules of the default sample and 12 seed runs on the same
  GDS (``DRC_STOCK``), it passed: 1,643 markers in 8 stock rules, as on run
  15 (``drc_undrawn.txt``). It is the project's check, not a sign-off.

5 Results
=========

The whole sign-off run ended ``SIGNOFF PASS nacrite: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` (``report.txt``) in
15 min 3 s of ``make signoff`` (the stages were built; 11 min of it the
sign-off run), and recorded its figures in ``runs/signoff.csv``. The
``rebuilt`` check passed 12 of 12 views, the three minimum-delay views among
them. ``make checks`` passed: ``check-sdc`` within 0.000 ps at all four mode
and corner pairs, ``check-parent`` as in section 3, ``check-eco-ports``
within 0.024 ps, and the shift, four-state, SLVT, refill, clock and LEF
checks; ``make check-selftest`` saw every check reject its failing input,
the three new ones among them (``checks.txt``).

=========================================  ===================  ===================
Figure                                     Run 15               Run 16
=========================================  ===================  ===================
Setup slack, SS                            +8.8 ps              +7.1 ps
Hold slack, SS                             +7.3 ps              +14.2 ps
Hold slack, FF                             +7.0 ps              +6.8 ps
Shift setup, SS                            +5,173 ps            +5,174 ps
Hold buffers, tree stage, and ECO          1,134 and 50         1,134 and 52
Nets routed again by the ECO               974                  886
Clock nets routed again, rules dropped     155, 62              0 by the stage
                                                                (68 rewired by the
                                                                router), 0
Placed cells                               53,238               53,240
Power on the workload, TT                  52.8 mW              52.8 mW
Static IR drop, VDD                        1.83%                1.83%
Wire length                                258,319 um           258,333 um
Sign-off ``clock_skew_ns``                 38.6 ps              38.3 ps
Port registers from the mean, SS           20.2 ps              20.1 ps
Clock-pin slew, TT                         23.1 ps              23.1 ps
``clk`` insertion mean and skew, SS        303.6 ps, 50.4 ps    304.1 ps, 50.4 ps
Gated groups and macros from the mean, SS  -11.9 to +18.9 ps    -12.5 to +18.9 ps
DRC (47 windows), stock markers            0, 27,022            0, 27,028
Port paths, views less flat, every port    up to +45 ps (worst  -0.4 to +0.3 ps
                                           path a group)
=========================================  ===================  ===================

The worst setup path at SS is still ``u_interp.stage1_fy[0]_reg`` to
``int_q[39]_reg`` (7.1 ps); it lost 1.7 ps against run 15 with the other
routing of the ECO's neighbour nets and the router's rewiring of the
clock nets around it. The worst hold is at FF, 6.8 ps from
``u_src0_odd.wdata[19]_reg`` into ``u_src1_odd``'s write data, inside the
block; at SS it is 14.2 ps on ``scan_in[5]``, since the FF repair put
buffers on the scan inputs. The clock rows come from ``make check-clock``
(``clock_slow.rpt``, ``clock_typical.rpt``).

6 Reproduction
==============

One ``make signoff`` from a clean clone of commit 0a7abea with an empty
``build/`` took 3 h 18 min 10 s and ended ``SIGNOFF PASS nacrite: 30
passed``, the record check among them; its routed, ECO and final databases
equal run 16's byte for byte (``runs/release_1.0.1.rst``, section 8).
