.. ------------------------------------------------------------------
.. release_1.1.rst  Release 1.1 candidate of nacrite, run 17
.. ------------------------------------------------------------------

=======================
Release 1.1 Candidate
=======================

Run 17 is the candidate for release 1.1: the RTL of commit f2093a7 (the
metal revision byte), and the flow of commits 22c7f7d to e31e5fd (spare
cells, revision cells kept and placed, the bank-edge stacks, the ECO stage
that holds every clock net's wires, and views indexed by the clock pin's
transition), rebuilt from synthesis at 8 threads in ``build/``. Its whole
sign-off run passed and its figures are recorded (commit 02cb831), but two
drc seed runs fail at the bank-edge stacks (section 6), so run 17 is not
release 1.1. Section 9 lists what is open.
Release 1.0.1 stays buildable from commit f379d69.

1 Verdict
=========

- Whole sign-off run, ``signoff run signoff/nacrite.toml -j 8 --record``
  on run 17 (the sign-off step of ``make signoff SIGNOFF_FLAGS=--record``,
  with the stages built): ``SIGNOFF PASS nacrite: 29 passed; not
  applicable: frozen, antenna, levels, faults, record``
  (``release_1.1/report.txt``).
- Release run, ``signoff run signoff/nacrite.toml --release -j 8``: see
  section 8.
- ``make checks`` and ``make check-selftest``: every check passed and each
  rejected its failing input (``release_1.1/checks.txt``).
- ``signoff/pending``: empty.

2 What Changed From 1.0.1, and Why
==================================

A production block carries spare cells, so that a fix found after the base
layers are made can be done in metal, and a revision that software can
read. Release 1.0.1 had neither. The rebuild also took up four points of the
1.0.1 reading.

1. Spare cells. ``flow/spares.tcl``, a new stage between scan and the
   clock tree, places 100 groups of 14 cells (specification 7.4) on two
   checkerboard lattices, legalised with every other cell locked, fixed and
   dont-touch. The spare flops take the clock net of most registers within
   15 um: 102 of the 200 are on gated nets, 84 on the ungated ``clk`` tree
   and 14 on ``hclk`` (``release_1.1/spare_clocks.txt``). They are off the
   chains, which stay 16 of 348 to 446 flops.
2. Revision. The ID register's low byte comes from eight pairs of tie
   cells behind ``metal_rev_bit`` (RTL change after the freeze, commit
   f2093a7). Tie repair and the tie sweeps first removed the unused tie of
   each pair; they are now dont-touch from global placement. The spare
   stage places each pair beside its read-mux gate.
3. Bank-edge stacks. The first route of run 17 copied the via stacks to all
   eight strap crossings over bank edges and stuck at 83 router violations
   from its fourth iteration, in stubborn-tile iterations of 21 minutes; it
   was stopped after 1 h 56 min. Without the four crossings at the banks'
   pin edges, where the pads stand over the router's access to the bank
   pins, the route converged to 0 violations in 50 minutes. The four outer
   crossings have their stacks (598 vias, ``release_1.1/pdn_stacks.txt``).
4. ECO stage and clock wires. ``flow/hold_wires.tcl`` makes every clock
   net that no change connects to special for the ECO's detailed route and
   restores its wire after it. On run 17, no clock net was rewired
   (``make eco-clock``: wires changed on 0 of 945, rules on 0;
   ``release_1.1/eco_clock_wires.txt``), against 68 in run 16. Two hold
   buffers were moved off held clock wires.
5. Views. The check and clock-to-output tables are indexed by the clock
   pin's transition, from a BUFx12 edge on the bare pin to 80 ps, and
   ``check-parent`` drives both clocks through a BUFx12 at two edges
   (integration notes 1.2, 3.1 and 3.3).

3 Spare Cells
=============

``make check-spares`` measures the final database. Every one of the 53,455
logic cells has a spare group within 15 um, Manhattan, centre to centre.

========================  ===============================
Figure                    Run 17
========================  ===============================
Groups, cells             100, 1,400
Spare area                172.0 um2, 2.30% of 7,493 um2
Distance mean, 99th pct   6.64 um, 12.73 um
Distance max              13.39 um (bar 15 um)
Group spread max          7.34 um
========================  ===============================

The histogram (cells per 1 um of distance) is in ``release_1.1/spares.txt``,
and ``release_1.1/spares.png`` shows the groups (green) over the logic
cells, grey within 10 um of a group and orange from 10 to 15 um, with the
histogram on its right (one bar a micron, ticks every 5 um).

.. image:: release_1.1/spares.png

4 Before and After
==================

The table below compares run 16 (release 1.0.1) with run 17. Timing is the
sign-off's, with extracted parasitics.

==================================  ==========================  ==========================
Figure                              Run 16                      Run 17
==================================  ==========================  ==========================
Placed cells, spare cells           53,240, none                54,855, 1,400
Cell area, utilization              7,485 um2, 55.6%            7,665 um2, 56.5%
Setup, ``func`` SS                  +7.1 ps                     +23.2 ps
Hold, ``func`` SS, FF               +14.2 ps, +6.8 ps           +12.3 ps, +7.3 ps
Setup and hold, ``shift`` SS        +5,174 ps, +14.2 ps         +5,113 ps, +12.3 ps
``clk`` at SS, mean insertion       304.1 ps, skew 50.4 ps      304.1 ps, skew 59.8 ps
``clk`` at TT, mean insertion       218.8 ps, skew 38.9 ps      218.8 ps, skew 47.1 ps
Clock sinks ``clk``, ``hclk``       6,250, 697                  6,436, 711
IR drop VDD, VSS                    1.83%, not recorded         1.76%, 1.69%
Power on the workload, TT           52.8 mW                     53.1 mW (clock 5.6 mW)
ECO stage                           52 buffers, 68 clock nets   43 cells, 0 clock nets
                                    rewired                     rewired
Router violations                   0                           0
``check-parent``, every port        -0.4 to +0.3 ps             -3.8 to +0.3 ps
DRC                                 53 runs, 218 of 234         see section 6
                                    windows
==================================  ==========================  ==========================

The setup gain comes from a different placement and route, not from a
design change. The ``clk`` skew at SS rose to 59.8 ps against the design
value of 60 ps, with the spare flops added to the tree; it is the least
margin of the run.

5 Metal-only ECO Stage
======================

``flow/metal_eco.tcl`` and ``flow/metal_eco.mk`` apply a change list to a
copy of the final database and route the touched nets with every other
net held (specification 7.6). Both test cases ran on copies of run 17's
final database (sha256 712ec82c...):

=============================  ==========================  ==========================
Check                          ``metal_eco_revision``      ``metal_eco_logic``
=============================  ==========================  ==========================
Cells, fill and taps           0 differences of 132,868    0 differences of 132,868
XOR below M1 and supply        0 on 24 layers              0 on 24 layers
Equivalence (``signoff``)      6 of 6 passed               6 of 6 passed
Router, opens                  0, 0, 1 net rerouted        0, 0, 6 nets rerouted
Clock nets rewired             0 of 945                    0 of 945
=============================  ==========================  ==========================

Each copy was then judged by ``signoff run signoff/nacrite_metal_eco.toml
--only slack,routing,frozen,equiv,lvs,parasitics,electrical -j 4``, with
``-D final`` at the copy and ``-D synth`` at its intended netlist. All seven
checks passed on both (``release_1.1/metal_eco_*_signoff.txt``): the
``frozen`` check found 0 changes of ports, base layers, pins, pin order,
outline and M8, M9, V7 and V8, and slack at SS, TT and FF in both modes is
as on run 17 (setup +23.2 ps at SS, hold +7.3 ps at FF). DRC, power and IR
were not run on the copies.

``make check-metal-eco-selftest`` saw each check fail on its bad input (a
box on a base layer, the unpatched target, a report with one violation, an
open net, one clock net's wire changed). Section 9 gives what was not run on
the copies.

6 DRC
=====

The whole sign-off run's drc check passed on its default sample of 47
windows (27,262 stock markers in 17 stock rules). Three seed runs followed
(``signoff run signoff/nacrite.toml --only drc --seed N -j 2``, each with
its own ``--out``, about 19 minutes each). Seed 1 passed. Seeds 2 and 3
failed, with 540 and 599 markers in six rules that stock blocks do not
break (``release_1.1/drc_seed2_fail.txt``, ``drc_seed3_fail.txt``):

.. code-block:: text

    fail rule/V8.S.1-2: 132 of 'Min. spacing between V8 : 57.nm' at (171.66, 62.10) ...
    fail rule/V8.W.1: 288 of 'Exact width of a V8 instance' at (172.06, 64.35) ...
    fail rule/M8.L.1, M8.W.1, M5.AUX.3, M6.AUX.3 at x = 171.1 to 172.1 um

Every marker lies at x = 171.1 to 172.1 um, on the M9 strap that overhangs
the east edge of ``u_src1_even`` and ``u_src1_odd``, where ``flow/pdn.tcl``
copied the nearest strap's stacks to the middle of the overlap (x = 171.30
um). The copy moves the whole stack, V8 array and M8 pad included, so the
V8 array meant for a centred stack sits off the strap's centre, against the
strap's own M8 crossings. The other two copied crossings (the west edge of
the src0 banks) lie in windows that no run drew. The four runs drew 118 of
the 234 windows (``release_1.1/drc_runs.txt``). So run 17 fails DRC and is
not a release. The fix for the next run is to copy only the vias from M4 to
M8 to the overlap and leave the M8 to M9 connection to the grid's own
arrays, then to run the seeds again.

7 View Checksums
================

The committed views are run 17's (commit 02cb831). Their sha256 sums are in
``release_1.1/views.txt``.

8 Later Runs
============

- Release run, ``signoff run signoff/nacrite.toml --release -j 8 --out
  build/signoff/release`` on run 17: ``SIGNOFF PASS nacrite: 30 passed;
  not applicable: frozen, antenna, levels, faults``, the record check 18 of
  18, in about 18 minutes. It judges DRC on the default sample only, which
  misses the failing windows of section 6.
- The metal-only copies: seven checks of ``signoff/nacrite_metal_eco.toml``
  passed on each (section 5).

``make ci`` (``.ci/run`` with an empty environment and home) passed on a
clean clone of commit f9c6d80 in 15 min 12 s; later commits change only
records.

9 Open at the Candidate
=======================

- ``make signoff`` from a clean clone of the release commit was not run,
  so its time is not known.
- Run 17 fails DRC in seeds 2 and 3 at the copied stacks on the src1
  banks' east edge (section 6), so it cannot be released. DRC drew 118 of
  the 234 windows.
- The metal-only copies were not judged by DRC, and the routed ECO copies
  inherit run 17's failing stacks.
- A revision bit's flip reroutes its net on the layers the router picks. It
  is not laid out so that one change in one layer flips it.
- The ``clk`` skew at SS is 59.8 ps against 60 ps.
- The logic test case leaves its spare flop off the chains with SE and SI
  tied low; the scan hook-up that specification 7.4 asks of a production
  fix (finding M5) was not exercised.
- A metal-only copy's database is about 11% larger than the release's, from
  the special-wire copies made while nets are held; held pins leave the
  stage without preferred access points.
