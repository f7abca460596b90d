.. ------------------------------------------------------------------
.. release_1.0.1.rst  Release 1.0.1 of nacrite
.. ------------------------------------------------------------------

=============
Release 1.0.1
=============

Release 1.0.1 is run 16 (``runs/signoff_16.rst``): RTL commit 5be4a2e, run
15's routed database, and the ECO stage, views and checks of commits
db5f6fa and ffaf5d0, with the hand-off views committed in ffaf5d0 and the
recorded figures in 0a7abea. Later commits change only records and
documents, none of which a stage of the flow reads. Release 1.0 (run 15,
commit 1b61d0e) stays buildable from its own commit.

1 Verdict
=========

- Whole sign-off run, ``make signoff SIGNOFF_FLAGS=--record`` (that is
  ``signoff run signoff/nacrite.toml -j 8 --record``): ``SIGNOFF PASS
  nacrite: 29 passed; not applicable: frozen, antenna, levels, faults,
  record`` (``runs/signoff_16/report.txt``).
- Release run, ``signoff run signoff/nacrite.toml --release -j 8 --out
  build/signoff/release``: ``SIGNOFF PASS nacrite: 30 passed; not
  applicable: frozen, antenna, levels, faults``, the record check among
  them (18 of 18 figures within 2% of ``runs/signoff.csv``), in 11 min 17 s
  (``runs/signoff_16/release_report.txt``).
- The project's own checks, ``make checks``: all pass, with the views
  judged against flat timing on every port (``check-parent``) and the ECO
  stage's FF port-path hold against the final block's (``check-eco-ports``);
  ``make check-selftest`` saw each check fail on its failing input
  (``runs/signoff_16/checks.txt``).
- ``signoff/pending``: empty.

2 What Changed From 1.0, and Why
================================

Reading release 1.0 as chip integration would found three faults in how the
block is timed at the parent and closed by its ECO stage
(``runs/signoff_16.rst`` gives the details and the measurements).

1. The Liberty views read port paths better than flat timing: up to 45 ps
   of input setup and 17 ps of output hold on the worst path of each group,
   and, port by port, up to 44 ps of setup and 499 ps of output hold. A hard
   macro's Liberty is what the parent signs off with, so the integration
   notes had sent the parent to flat timing. ``write_timing_model`` sets the
   SDC's derates aside, times inputs at a transition of zero and gives
   each output one arc, from the late path. The views are now timed by
   ``flow/views.tcl`` with the block's derates, input checks against the
   transition at the pin and clock-to-output against the load, and
   ``flow/view_liberty.py`` writes a view and a minimum-delay view a
   corner; the minimum-delay view carries the early clock-to-output and the
   inputs' capacitance at the low end of the gates' ranges. The parent puts
   no derate on the block's cell. ``make check-parent`` judges every port:
   the views read -0.4 to +0.3 ps against flat timing at SS and FF.
   ``views/nacrite_CORNER_min.lib`` are new files of the hand-off.
2. The ECO stage timed port paths with both corners loaded, so its input
   delays counted from one register for SS and FF, and a buffer on
   ``scan_in[3]`` had been added by hand. Its repairs now run one corner a
   session, each with the register that sign-off takes at that corner; the
   FF session read the port paths' hold at -0.4 ps on the routed database
   and repaired them, and its figures agree with the final block's within
   0.024 ps (``make check-eco-ports``). The hand-made buffer is removed.
3. The ECO stage dropped the clock nets' non-default rules and routed again
   every clock net beside a changed cell (155 clock nets in run 15, all 62
   rules dropped). It now keeps the rules, leaves clock nets alone unless a
   change connects to them or a router marker names them, and lists the
   ones it routes again; in run 16 it routed none again and no rule
   changed. The router itself still rewired 68 clock nets (section 5).

3 Views
=======

The text views are committed in ``views/`` and compared with their rebuilt
copies by the sign-off run's ``rebuilt`` check (12 of 12 passed). Their
sha256:

================================  =======  ================================================================
File                              Bytes    sha256
================================  =======  ================================================================
``views/nacrite.lef``             76,705   22a26afcfdd796b3740099f7caa50003279afeaf3fc1dbd69b8d1bb0af810d5c
``views/nacrite_ss.lib``          472,531  61e765874eb765bde91f46f910769cae6bcf7fc0cae23c41ee2490f9beab8b5e
``views/nacrite_ff.lib``          469,160  27443e755231ac30d19a144dd685113bc4c2b1d936b8b2e1e1a845411b670164
``views/nacrite_tt.lib``          470,896  500d480971703498aef48beb276d37d716be734846c3dd7ab2fbae333d252fe5
``views/nacrite_ss_min.lib``      472,520  a040b54da762c859b84ef15fb13eb5f00f73575d4f0cb1abf2354b35bc883cc3
``views/nacrite_ff_min.lib``      469,180  6f5918c8b1bdd893a7f259b578acfd894b9d3bd8336dbe32b97b412ceef1bb1e
``views/nacrite_tt_min.lib``      470,911  3f7b414a36acf0bb50188c5882e2d7027ab2a53954dc395f6c0506413e501067
``views/nacrite_func_ss.sdc``     204,806  a09530389b0974a376cc64d8061f111df01133ebca90b75088452ba380d2d265
``views/nacrite_func_ff.sdc``     205,530  2f6fbbc3e90c58ce28ee2ce3b5effdf6120c8c7e092f2260c309e043d41f61fa
``views/nacrite_shift_ss.sdc``    205,183  1260e8d4206b789dbe222248db4c3a4e98cfbf8b777975ea0fd0e0e1be59f863
``views/nacrite_shift_ff.sdc``    205,183  7b49d7b45400aadc43c86e3d593828d9526d14e7538aee23607a85c8c7bcf00f
``views/nacrite_chains.txt``      571,081  b6c7254215de7e05accf69f46d68d81889f25efd9d1512849ffd61c5dbf73ae3
================================  =======  ================================================================

The LEF and the chain file are those of release 1.0. The layout views are
not committed; ``make release-record`` printed the size and sha256 of the
files that the release build wrote in ``build/final/``:

========================  ==========  ================================================================
File                      Bytes       sha256
========================  ==========  ================================================================
``nacrite.gds``           93,732,800  7bfb46eb4320acb499f6416fab2600810598e31926175aa614490afae0fb877d
``nacrite.v``             25,326,190  a4fd16d2299c6b1c2034e3f8a074c0d687dc4f895b6965e89cdf60f009b12105
``nacrite.def``           84,257,147  7d193cdb33296c2f4e2115137d42336568407e4dcb6e1a8d91ca102d1a369f83
``nacrite_slow.spef``     83,973,171  262346dc0185373d9fac0f31fbe6d2d5015c7cf226729513953a8dfb7bc19a1c
``nacrite_fast.spef``     83,973,171  0fa610e0f8d97e8e87051430a0223d20133c23262b1837b4d30111c79ccfca51
``nacrite_typical.spef``  83,973,171  7c1e4bd670f7fb887dcf98842cf09acde2969ad547e8912d913b9ddcd4d62bfb
========================  ==========  ================================================================

The GDS and SPEF carry their date, so their checksums change with every
rebuild; the committed text views do not.

4 The Parent-Level Check, Before and After
==========================================

``make check-parent`` times a parent with a register on each stream and
AHB-Lite port, with the views and flat, one corner a session. The figures
are the view's slack less the flat slack (positive: the view is
optimistic). Release 1.0 as it was checked: its views with the parent's
derate on the block, worst path of each group, on run 15
(``runs/signoff_15/parent_timing_*.txt``). Release 1.0's views port by
port: the same files timed as views are now timed (no derate on the
block), against run 16's flat runs (``runs/signoff_16/parent_timing_views_1.0_*.txt``).
Release 1.0.1: every port, run 16 (``runs/signoff_16/parent_timing_*.txt``).

============  =====  =============  ================  ===================  =============  ================  ===================
Port group    Check  1.0, SS,       1.0 views, SS,    1.0.1, SS,           1.0, FF,       1.0 views, FF,    1.0.1, FF,
                     worst path     every port        every port           worst path     every port        every port
============  =====  =============  ================  ===================  =============  ================  ===================
Stream in     setup  +44.9          +22.9 to +44.1    -0.35 to -0.04       +22.1          +11.9 to +25.1    -0.36 to -0.06
Stream in     hold   +8.2           +2.8 to +12.4     +0.04 to +0.31       +5.7           +3.4 to +8.4      +0.07 to +0.28
Stream out    setup  +0.0           +16.4 to +33.6    -0.00 to +0.02       -0.1           +8.6 to +23.0     -0.03 to +0.02
Stream out    hold   +16.6          +32.5 to +248.5   -0.00 to +0.01       +8.1           +17.7 to +169.9   -0.02 to +0.01
AHB-Lite in   setup  +39.3          +16.2 to +39.3    -0.30 to -0.16       +20.1          +8.7 to +20.1     -0.18 to -0.08
AHB-Lite in   hold   +3.1           +0.7 to +7.4      +0.04 to +0.24       +2.6           +1.7 to +5.0      +0.02 to +0.17
AHB-Lite out  setup  +0.1           +12.2 to +38.5    -0.01 to +0.00       -0.1           +6.6 to +22.8     -0.03 to +0.02
AHB-Lite out  hold   +14.6          +25.0 to +499.5   -0.01 to +0.01       +6.5           +13.0 to +304.7   -0.00 to +0.01
============  =====  =============  ================  ===================  =============  ================  ===================

All figures are in ps. The bar of 1.0.1 is at most +0.5 and at least -20 on
every port, which release 1.0's views fail on every port (the check's
failing case). With the parent's derate on the block, 1.0's output setup
came out right by accident, since its one output arc was the late one.

5 ECO Stage and Clock Tree
==========================

The stage's summary (``runs/signoff_16/eco_summary.rpt``): SS session no
change (setup +7.2 ps, hold +8.6 ps); FF session 52 hold buffers, hold
-0.4 to +8.0 ps; SS session again no change; routing session 208 changes
replayed, 52 cells changed, 886 nets routed again (782 of them beside
changed cells), 0 clock nets routed again, 158 clock pins beside changed
cells left alone, first attempt routed with 0 violations, 0 antenna nets.

``make eco-clock`` (``runs/signoff_16/eco_clock.txt``) compared the clock
nets of the routed and ECO databases: the router rewired 68 clock nets,
the 62 with a rule among them, and no rule changed. The clock report at SS
(``scripts/clock_report.tcl``; the tree stage on placement estimates):

============================================  ======================  ======================  ======================
Figure, SS                                    Tree stage (estimates)  Routed                  ECO
============================================  ======================  ======================  ======================
``clk`` insertion min, mean, max              326.0, 348.1, 375.9 ps  279.1, 303.4, 329.6 ps  279.8, 304.1, 330.2 ps
``clk`` skew over every sink                  50.0 ps                 50.5 ps                 50.4 ps
Gated groups and macros from ungated mean     -9.1 to +21.6 ps        -12.5 to +18.9 ps       -12.5 to +18.9 ps
``hclk`` insertion mean, skew                 157.2, 11.5 ps          137.0, 10.5 ps          137.5, 10.5 ps
============================================  ======================  ======================  ======================

6 Worst Paths
=============

From the whole sign-off run's ``slack`` check (the worst path of each item):

==================  ==========  ===================================================================
Item                Slack       Path
==================  ==========  ===================================================================
setup, func, SS     +7.1 ps     ``u_interp.stage1_fy[0]_reg/QN`` to ``int_q[39]_reg/D``
setup, func, FF     +304 ps     ``fill_tvalid`` to ``u_depth.wdata[21]_reg/D``
hold, func, SS      +14.2 ps    ``scan_in[5]`` to ``cfg_terms1[158]_reg/SI``
hold, func, FF      +6.8 ps     ``u_src0_odd.wdata[19]_reg/QN`` to ``u_src1_odd.u_macro/wd_in[19]``
output setup, SS    +138 ps     ``u_cost.read_select[7]_reg/QN`` to ``cost_tdata[50]``
output hold, FF     +38.6 ps    ``task_tready_reg/QN`` to ``task_tready``
setup, shift, SS    +5,174 ps   ``rst_n`` to ``cfg_terms1[94]_reg/D``
hold, shift, FF     +6.8 ps     ``u_src0_odd.wdata[19]_reg/QN`` to ``u_src1_odd.u_macro/wd_in[19]``
==================  ==========  ===================================================================

The 100 worst paths of each path group are in ``runs/release_1.0.1/``
(``timing_MODE_CORNER_CHECK.rpt.gz``).

7 Report Files
==============

``make release-reports RELEASE_DIR=runs/release_1.0.1`` wrote
``runs/release_1.0.1/`` from run 16's build and its whole sign-off run, as
for release 1.0 (``runs/release_1.0.rst``, section 3): the worst paths per
mode, corner and check, the clock reports, the drop per rail and its map,
power, electrical, router and drc summaries, and the routed layout.

8 Rebuild From a Clean Clone
============================

One run. A clean clone of commit 0a7abea (the flow, constraints, views and
recorded figures of the release) was made with an empty ``build/``, and
``make signoff`` was run once in it under ``/usr/bin/time -v``. It took
3 h 18 min 10 s of wall time (07:25:18 to 10:43:28 UTC on 2026-12-24;
39,610 s of user time, 19.8 GB peak), on a machine of 15 cores that was
also running the release run, drc seeds and CI beside it. The result:

- ``routed.odb``, ``eco.odb`` and ``final/nacrite.odb`` equal those of the
  project's own build of run 16 byte for byte (sha256), and the twelve
  committed views equal the rebuilt ones (the ``rebuilt`` check, and no
  difference in ``views/`` after the run);
- ``make checks`` passed, with ``check-parent`` -0.4 to +0.3 ps on every
  port and ``check-eco-ports`` within 0.024 ps;
- the whole sign-off run ended ``SIGNOFF PASS nacrite: 30 passed; not
  applicable: frozen, antenna, levels, faults``, the record check among
  them (18 of 18).

The console lines are in ``runs/release_1.0.1/clean_clone.txt``. The time
is 50 minutes over release 1.0's 2 h 28 min: the ECO stage's routing
session (45 minutes) and the views (about 8 minutes a corner, one after
another under plain ``make``).

``make ci`` (``.ci/run`` with an empty environment and no home) passed on
a clean clone of commit 25dde0f in 13 min 2 s.

9 Open at the Release
=====================

The open and weak points are those of the README's Status section: DRC
coverage of run 16's GDS, 218 of 234 windows in 53 passing runs
(``runs/signoff_16.rst``, section 4), the
router's rewiring of clock nets in the ECO stage, the views' residual
0.31 ps on inputs' hold and their scope (``func``), the setup margin of
7.1 ps, the surviving unreachable mutant, and the sizes and fill rate
noted there. ``signoff/pending`` is empty.
