.. ------------------------------------------------------------------
.. release_1.1.rst  Release 1.1 of nacrite, run 18
.. ------------------------------------------------------------------

=============
Release 1.1
=============

Release 1.1 is run 18: the RTL of commit f2093a7 (the metal revision byte)
and the flow of commit 3f17bbc, built from synthesis at 8 threads by one
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 3f17bbc, with
the views that it built committed in f61558e and its figures in 6c74995.
Against the candidate, run 17, the one change is in ``flow/pdn.tcl``: the
via stacks at the straps that overhang the source banks' outer edges, which
broke the deck in drc seeds 2 and 3 of run 17 (section 6). Run 17's record
is kept in sections 6 and 9 where it explains that change.
Release 1.0.1 stays buildable from commit f379d69.

1 Verdict
=========

- Whole sign-off run, ``signoff run signoff/nacrite.toml -j 8 --record``
  on run 18 at commit f61558e: ``SIGNOFF PASS nacrite: 29 passed; not
  applicable: frozen, antenna, levels, faults, record``
  (``release_1.1/report.txt``; figures in ``runs/signoff.csv``).
- Release run, ``signoff run signoff/nacrite.toml --release -j 8`` at
  commit 6c74995: ``SIGNOFF PASS nacrite: 30 passed; not applicable:
  frozen, antenna, levels, faults``, the record check 18 of 18
  (``release_1.1/release_report.txt``).
- DRC beyond the default sample: section 6.
- ``make checks`` (run by the clean clones' ``make signoff``) and ``make
  check-selftest``: passed (section 8, ``release_1.1/checks.txt``).
- ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the release
  commit 6c74995: SIGNOFF PASS in 2 h 25 min 0 s, the databases byte for
  byte run 18's (section 8).
- Both metal-only copies pass the stage's own checks and seven checks of
  ``signoff/nacrite_metal_eco.toml`` (section 5).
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
   and 14 on ``hclk`` (``release_1.1/spare_clocks.txt``, run 17, whose
   placement run 18 repeats cell for cell). They are off the chains, which
   stay 16 of 348 to 446 flops.
2. Revision. The ID register's low byte comes from eight pairs of tie
   cells behind ``metal_rev_bit`` (RTL change after the freeze, commit
   f2093a7). Tie repair and the tie sweeps first removed the unused tie of
   each pair; they are now dont-touch from global placement. The spare
   stage places each pair beside its read-mux gate.
3. Bank-edge stacks. pdngen places no stack where an M9 strap overhangs a
   bank's edge. Run 17's first route, with copied stacks at all eight such
   crossings, stuck at 83 router violations and was stopped after 1 h 56
   min; the four crossings at the banks' pin edges stay without a stack.
   Run 17 then copied whole stacks to the middle of the strap-macro overlap
   at the four outer crossings, which put a second M8-M9 array across the
   strap's own, left the M5 and M6 pads without pdngen's patches and set
   the M9 pad beside the strap (section 6). Run 18 copies only the stack
   rows at the M4 stripes, with their patches, to the strap's centre (src1
   banks, x = 171.56 um) or 33 nm inwards with a narrowed M9 pad (src0
   banks, x = 98.69 um), so that each pad and cut stands as on every other
   strap (specification 8; 520 vias, ``release_1.1/pdn_stacks.txt``).
   ``make check-stacks`` finds every pad on M5 to M8 over the macros
   rectangular and every cut of its layer's size on run 18
   (``release_1.1/stacks.txt``); on run 17's pdn database it finds 48 bad
   pads and cuts (``release_1.1/run17_stacks.txt``). Its failing case adds
   one bent M5 pad.
4. ECO stage and clock wires. ``flow/hold_wires.tcl`` makes every clock
   net that no change connects to special for the ECO's detailed route and
   restores its wire after it. On run 18, ``make eco-clock`` reads wires
   changed on 0 of 945 clock nets and rules on 0
   (``release_1.1/eco_clock_wires.txt``), against 68 in run 16. The target
   now reads the tree stage's placement estimate (68.7 ps of ``clk`` skew)
   against no bar, which had stopped it before the comparison on run 17
   (commit 29f96f9); the routed and ECO reports keep the bars.
5. Views. The check and clock-to-output tables are indexed by the clock
   pin's transition, from a BUFx12 edge on the bare pin to 80 ps, and
   ``check-parent`` drives both clocks through a BUFx12 at two edges
   (integration notes 1.2, 3.1 and 3.3). Each corner's view is written in
   an OpenROAD session of its own (``CORNER`` = slow, fast, typical), from
   the SDC without its port delays, loads and driving cells.

3 Spare Cells
=============

``make check-spares`` measures the final database. Every one of the 53,455
logic cells has a spare group within 15 um, Manhattan, centre to centre.
Run 18's report is the same as run 17's, line for line.

========================  ===============================
Figure                    Run 18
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

The table below compares run 16 (release 1.0.1) with run 18. Timing is the
sign-off's, with extracted parasitics. Run 18 repeats run 17's placement
after scan, and its clock reports and slack (within 0.01 ps) are run 17's.

==================================  ==========================  ==========================
Figure                              Run 16                      Run 18
==================================  ==========================  ==========================
Placed cells, spare cells           53,240, none                54,855, 1,400
Cell area, utilization              7,485 um2, 55.6%            7,665 um2, 56.5%
Setup, ``func`` SS, TT, FF          +7.1 ps at SS               +23.2, +218.4, +268.3 ps
Hold, ``func`` SS, TT, FF           +14.2 ps, FF +6.8 ps        +11.4, +14.4, +7.3 ps
Setup and hold, ``shift`` SS        +5,174 ps, +14.2 ps         +5,111 ps, +11.4 ps
``clk`` at SS, mean insertion       304.1 ps, skew 50.4 ps      304.1 ps, skew 59.8 ps
``clk`` at TT, mean insertion       218.8 ps, skew 38.9 ps      218.8 ps, skew 47.2 ps
Clock sinks ``clk``, ``hclk``       6,250, 697                  6,436, 711
IR drop VDD, VSS                    1.83%, not recorded         1.76%, 1.68%
Power on the workload, TT           52.8 mW                     53.1 mW
ECO stage                           52 buffers, 68 clock nets   43 cells, 0 clock nets
                                    rewired                     rewired
Router violations                   0                           0
``check-parent``, every port        -0.4 to +0.3 ps             -3.8 to +0.3 ps
DRC windows                         53 runs, 218 of 234 drawn   section 6
==================================  ==========================  ==========================

The setup gain comes from a different placement and route, not from a
design change. The ``clk`` skew at SS is 59.8 ps against the design value
of 60 ps, with the spare flops on the tree; it is the least margin of the
run. The clock reports are ``release_1.1/clock_ss.rpt`` and
``clock_tt.rpt``, the worst paths ``release_1.1/timing_*.rpt.gz``, and the
IR and power reports ``ir.txt`` and ``power.txt``.

.. image:: release_1.1/routed.png

5 Metal-only ECO Stage
======================

``flow/metal_eco.tcl`` and ``flow/metal_eco.mk`` apply a change list to a
copy of the final database and route the touched nets with every other
net held (specification 7.6). Both test cases ran on copies of run 18's
final folder (``make metal-eco`` with ``METAL_ECO_RELEASE`` at it and
``BACKEND_THREADS`` = 4, each in a scratch folder of its own):

=============================  ==========================  ==========================
Check                          ``metal_eco_revision``      ``metal_eco_logic``
=============================  ==========================  ==========================
Cells, fill and taps           0 differences of 132,868    0 differences of 132,868
XOR below M1 and supply        0 on 24 layers              0 on 24 layers
Equivalence (``signoff``)      6 of 6 passed               6 of 6 passed
Router, opens                  0, 0, 1 net rerouted        0, 0, 6 nets rerouted
Clock nets rewired             0 of 945                    0 of 945
``make metal-eco``             28 min 56 s                 28 min 17 s
Failing cases                  passed, 7 min 5 s           passed, 7 min 6 s
=============================  ==========================  ==========================

Each copy was then judged by ``signoff run signoff/nacrite_metal_eco.toml
--only slack,routing,frozen,equiv,lvs,parasitics,electrical -j 4``, with
``-D final`` at the copy, ``-D synth`` at its intended netlist and ``-D
release`` at run 18's final folder. All seven checks passed on both, in
7 min 49 s and 8 min 18 s (``release_1.1/metal_eco_*_signoff.txt``): the
``frozen`` check found no change of ports, base layers, pins, pin order,
outline or M8, M9, V7 and V8, and slack at SS, TT and FF in both modes is
as on run 18 (setup +23.2 ps at SS, hold +7.3 ps at FF). The drc check
of the same configuration passed on each copy in a sample that draws the
changed window: the default sample on the revision copy (window 90, the
bit's cells) and seed 3 on the logic copy (window 112, group
``spare_g026``), about 20 minutes each with ``-j 2``. The rest of each
copy's GDS was not judged by DRC.

The revision case sets bit 0 to 1 by moving one read-mux input from the
bit's TIELO to its TIEHI. ``scripts/metal_eco_layers.py`` on a 20 x 15 um
box round the bit's cells finds the copy's GDS different on M1, V1, M2, V2
and M3 (``release_1.1/metal_eco_revision_layers.txt``): the flip is a
metal-only change, but not a change in one layer (section 9).

``make check-metal-eco-selftest`` saw each check fail on its bad input (a
box on a base layer, the unpatched target, a report with one violation, an
open net, one clock net's wire changed), on both copies.

6 DRC
=====

Run 17. The whole sign-off run's drc check and seed 1 passed; seeds 2 and
3 failed with 540 and 599 markers in six rules that stock blocks do not
break (``release_1.1/run17_drc_seed2_fail.txt``, ``run17_drc_seed3_fail.txt``):
V8.S.1-2, V8.W.1, M8.L.1, M8.W.1, M5.AUX.3 and M6.AUX.3, all at x = 171.1
to 172.1 um, on the stacks copied to the strap over the src1 banks' east
edge (section 2, item 3).

Run 18. Twelve drc runs of the command passed on run 18's GDS: the whole
sign-off run's default sample and seeds 1, 2, 3, 29, 69, 23, 13, 96, 12,
124 and 35 (``signoff run signoff/nacrite.toml --only drc --seed N -j 2``,
each with its own ``--out``, 16 to 20 minutes each). Seeds 2 and 3 draw the
windows of run 17's failures (125 and 161) and pass. The twelve runs drew
174 of the 234 windows (``release_1.1/drc_runs.txt``, generated by
``scripts/drc_windows.py``, which also lists the windows each drew).
Among them are window 46, over the src0 banks' copied stacks, and 125 and
161, over the src1 banks' copied stacks; the rest of the src0 column
(windows 10, 28, 64, 82, 100, 118, 136, 154) was drawn by none.

The other 60 windows were passed by ``make drc-undrawn``, the project's
check and not a sign-off: the platform's KLayout deck, every section, on
those windows of the same GDS, with the stock rules of the twelve runs
(``release_1.1/drc_undrawn.txt``: PASS, 18,211 markers in 15 stock rules,
11 minutes). They are windows 0 1 2 3 4 5 6 9 10 11 12 16 17 21 25 26 27
28 35 40 47 52 53 58 64 65 70 71 82 83 88 89 100 106 107 118 119 124 136
142 143 154 155 159 160 169 170 180 188 197 198 205 206 215 216 217 223
224 232 233. So each of the 234 windows is drawn by a passing drc run of
the command or passed by ``make drc-undrawn``.

The check failed twice on the way, and both runs are kept. The first
(``drc_undrawn_first.txt``) took its stock rules from the default sample
alone, which lacks V4.M5.AUX.2 and V6.M7.AUX.2 (stock in nine of the
seeds), and found 172 M4.W.3 markers on the 406 nm M4 pads of the new
bank-edge stacks: the fakeram cells are empty in the GDS, so those pads
stood alone, where the command draws the macros' LEF pins and the pads lie
inside a supply stripe. ``scripts/macro_pins.tcl`` now writes the LEF pins
and ``drc_undrawn.py`` draws them as the command does. The second run
(``drc_undrawn_second.txt``) then found 282 M4.S.2 markers between a
fakeram signal pin and the end of its own supply stripe, 24 nm apart in the
kit's LEF, at every bank's pin edge; the command passes the same geometry
(seed 35 drew window 34, at the src1 banks' pin edge). Markers whose every
edge lies on a pin's boundary are now counted and not judged. The check's
failing cases (``make drc-undrawn-selftest``, ``drc_undrawn_selftest.txt``)
are a 10 nm M3 box in window 0 and an M4 box 20 nm from a ``u_depth`` pin
in window 5; both are rejected.

7 View Checksums
================

The committed views are run 18's (commit f61558e). Their sha256 sums are in
``release_1.1/views.txt``, and the size and sha256 of the released files
that are not committed (GDS, netlist, DEF, SPEF) in
``release_1.1/released.txt``.

8 Reproduction and Checks
=========================

Run 18 itself is the first reproduction: one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 3f17bbc, with
``BACKEND_THREADS`` = 8, took 2 h 28 min 29 s from synthesis to the end of
the whole sign-off run (8,909 s; the last 35 minutes shared the machine's
15 cores with three drc seed runs at ``-j 2``). Its placement equals run 17's cell for cell after scan (same instance names,
masters, places and orientations, compared by a script run once and not
kept), its clock reports equal run 17's, and its Liberty views differ from
run 17's by a few fs.
That run ended SIGNOFF FAIL on one check, ``rebuilt``: the hand-off SDCs
committed then were run 17's, and run 18's take another reference
register for the port delays, the register whose clock arrives nearest
the mean (integration notes, section 1.2). With run 18's views
committed (f61558e), the whole sign-off run on the same build passed
(section 1).

The release commit was then rebuilt the same way: one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 6c74995, with
``BACKEND_THREADS`` = 8, took 2 h 25 min 0 s (8,700 s, 02:04 to 04:29 UTC)
and ended ``SIGNOFF PASS nacrite: 28 passed; not applicable: lock,
frozen, antenna, levels, faults, record`` (``lock`` is not applicable in a
clone outside the project's folder tree; it passed in the whole run of
section 1). The machine was shared for most of that time with the release
run, eleven drc seed runs at ``-j 2``, both metal-only copies, ``make
check-selftest``, ``make drc-undrawn`` and ``make ci``, so the time is an
upper bound for a machine of its own. Its database, netlist, DEF, Liberty
views and hand-off SDCs are byte for byte run 18's; its SPEF files differ
only in their ``*DATE`` line, and its GDS only in the dated records, as
``scripts/gds_nodate.py`` shows (``release_1.1/clean_clone.txt``).

``make ci`` (``.ci/run`` with an empty environment and home) passed on a
clean clone of commit 303be74 in 10 min 14 s; later commits change only
records and documents.

``make checks`` ran in both clean clones' ``make signoff`` and passed; ``make
check-selftest`` ran on run 18 at commit 29f96f9 and passed, each check
rejecting its bad input (``release_1.1/checks.txt``).

9 Open at Release 1.1
=====================

- A revision bit's flip reroutes its net on M1 to M3 (section 5). The tie
  pair is not laid out so that one change in one layer flips the bit; that
  needs both tie outputs drawn up to a layer where one via picks the bit's
  value, made before detailed routing.
- The ``clk`` skew at SS is 59.8 ps against 60 ps.
- The logic test case leaves its spare flop off the chains with SE and SI
  tied low; the scan hook-up that specification 7.4 asks of a production
  fix (finding M5) was not exercised.
- A metal-only copy's database is about 11% larger than the release's, from
  the special-wire copies made while nets are held; held pins leave the
  stage without preferred access points.
- The macros have no layout: DRC and LVS see only their LEF pins.
