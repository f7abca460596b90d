.. ------------------------------------------------------------------
.. release_1.1.1.rst  Release 1.1.1 of nacrite, run 19
.. ------------------------------------------------------------------

===============
Release 1.1.1
===============

Release 1.1.1 is run 19: the RTL of commit 8650440 and the flow of commit
3f17bbc, built from synthesis at 8 threads by one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 8650440. Its views are
committed in f77946b and its figures in 5114623. Against release 1.1 (run
18) the one design change is in ``rtl/ahb_regs.v``: a fabric reset that cut
a held-register write in its data phase stored the bus data of the reset
edge (section 2). Release 1.1 stays buildable from commit 6c74995.

1 Verdict
=========

- Whole sign-off run, ``signoff run signoff/nacrite.toml -j 8 --record`` on
  run 19 at commit 31be682: ``SIGNOFF PASS nacrite: 29 passed; not
  applicable: frozen, antenna, levels, faults, record``
  (``release_1.1.1/report.txt``; figures in ``runs/signoff.csv``).
- Release run, ``signoff run signoff/nacrite.toml --release -j 8`` at
  commit 3f552bf: ``SIGNOFF PASS nacrite: 30 passed; not applicable:
  frozen, antenna, levels, faults``, the record check 18 of 18
  (``release_1.1.1/release_report.txt``).
- DRC beyond the default sample: section 5.
- ``make checks``: every check passes except ``check-parent``, which fails
  on two ports by up to 0.08 ps (section 4). ``make signoff`` therefore
  stops at that check on run 19, and the whole sign-off run was started by
  hand on the same build.
- ``signoff/pending``: empty.

2 What Changed From 1.1, and Why
================================

A held-register write whose data phase ended at an edge that sampled
``hresetn`` low stored ``ahb_wdata`` as the bus carried it at that edge:
0x00000000 from a manager in reset, or any other value. ``write_done``
(``phase_write & ahb_ready``) had no ``hresetn`` term, and the reset cleared
``phase_write`` only at that same edge. ``commit_write`` had the same form,
but ``config_sync`` gave ``hresetn`` priority over it. Commit 8650440 adds
``hresetn`` to ``write_done`` and takes ``commit_write`` from it, so such a
transfer is abandoned (interface datasheet, section 7.1). The two mode SDCs'
comments on the ``test_mode`` case analysis now name the one reset
synchronizer, ``u_reset_sync`` on ``rst_n``; the case values are unchanged.

The bench's ``fabric_reset`` run ends with a new group (commit b421944):
each of the 28 held registers is written, then a write of the inverse is cut
by a two-cycle ``hresetn`` that falls 0.2 ns after its address-phase edge,
with HWDATA 0 and then random HWDATA during the reset, and the read after
the release must return the old value. A COMMIT write cut the same way must
start no commit. On the RTL before 8650440 the group fails all 56
held-register cuts and every other run passes
(``release_1.1.1/cut_write_before_fix.txt``); on 8650440 all twelve runs
pass. The COMMIT cuts pass on both RTLs; with ``hresetn`` held high across
the CTRL cut they fail, so those checks can fail.

``check-parent``'s limit-edge wiring follows the clock pins' capacitance,
which grew from 11.2 to 12.0 fF on ``clk`` and from 4.6 to 5.5 fF on
``hclk`` in run 19's views; with run 18's wiring the limit edge read 80.2
ps at SS, over the check's window of 79 to 80 ps (commit 31be682).

3 Before and After
==================

The table below compares run 18 (release 1.1) with run 19. Timing is the
sign-off's, with extracted parasitics. Synthesis gave 35 fewer cells, so
the placement, spare grid, tree and routing differ from run 18's.

==================================  ==========================  ==========================
Figure                              Run 18                      Run 19
==================================  ==========================  ==========================
Synthesized cells                   48,232                      48,197
Placed cells, spare cells           54,855, 1,400               54,711, 1,372
Spare groups, farthest logic cell   100, 13.39 um               98, 13.28 um
Cell area, utilization              7,665 um2, 56.5%            7,650 um2, 56.4%
Setup, ``func`` SS, TT, FF          +23.2, +218.4, +268.3 ps    +9.2, +211.9, +273.5 ps
Hold, ``func`` SS, TT, FF           +11.4, +14.4, +7.3 ps       +9.7, +14.4, +8.0 ps
Setup and hold, ``shift`` SS        +5,111 ps, +11.4 ps         +5,182 ps, +9.7 ps
``clk`` at SS, mean insertion       304.1 ps, skew 59.8 ps      307.5 ps, skew 55.6 ps
``clk`` at TT, mean insertion       218.8 ps, skew 47.2 ps      221.4 ps, skew 47.2 ps
Clock sinks ``clk``, ``hclk``       6,436, 711                  6,430, 713
IR drop VDD, VSS                    1.76%, 1.68%                1.77%, 1.68%
Power on the workload, TT           53.1 mW                     53.1 mW
ECO stage                           43 cells, 0 clock nets      29 cells, 0 clock nets
                                    rewired
Router violations                   0                           0
``check-parent``, every port        -3.8 to +0.3 ps             -4.3 to +0.6 ps (FAIL)
``check-eco-ports``                 0.024 ps                    0.524 ps
Clock nets, ``make eco-clock``      945                         933
DRC windows                         section 6 of release 1.1    section 5
==================================  ==========================  ==========================

Setup at SS is 9.2 ps, from ``u_var``'s stage-3 compressor tree to the cost
registers (``u_cost.var_cost[61]_reg``); run 18's least slack was on the
interpolator's stage-1 registers. The worst hold at FF, 8.0 ps, is on the
address of ``u_depth``'s macro. The clock reports are
``release_1.1.1/clock_ss.rpt`` and ``clock_tt.rpt``, the worst paths
``release_1.1.1/timing_*.rpt.gz``, and the IR and power reports ``ir.txt``
and ``power.txt``. ``spares.txt`` is the spare-cell report and
``spares.png`` its picture.

.. image:: release_1.1.1/routed.png

4 Parent Check
==============

``make check-parent`` times a parent with the views and flat at SS and FF,
with the clocks driven by a BUFx12 directly and at an 80 ps edge
(integration notes, section 3.3). On run 19 every port's view slack lies
within -4.3 and +0.58 ps of flat timing. Two ports break the 0.5 ps bar on
optimism, at FF on the limit edge, in their hold:

=================  ==============  ==============  ============
Port               View            Flat            View - flat
=================  ==============  ==============  ============
``fill_tdest[0]``  50.122 ps       49.591 ps       +0.531 ps
``fill_tdest[1]``  51.965 ps       51.384 ps       +0.581 ps
=================  ==============  ==============  ============

The path was reported in both timings
(``release_1.1.1/parent_fill_tdest.txt``). The output of the parent's
launch register (``DFFHQNx1``) switches at 220.997 ps with the view's
lumped input capacitance and at 219.610 ps with the block's input net in
flat timing, whose resistance shields part of the capacitance. The 1.4 ps
of later launch in the view is partly offset by the view's clock driver,
0.4 ps later. Run 18 had the same effect at 0.27 ps. The two ports keep
about 50 ps of hold, so no parent is at risk, but the check fails and
stays failing.

One remedy was tried on run 19's build and not kept: the minimum-delay
view gave each data input the near end of its net's pi model, as it gives
the clock pins (0.83 fF for ``fill_tdest[0]`` at FF, against 5.04 fF). The
check then found no port optimistic, but read the inputs' hold up to
37.9 ps worse than flat timing at SS, over the 20 ps bar on 25 ports on
the direct edge and 12 on the limit edge, so the views stay as committed
in f77946b.

5 DRC
=====

Twelve drc runs of the command passed on run 19's GDS: the whole sign-off
run's default sample and seeds 1, 2, 3, 29, 69, 23, 13, 96, 12, 124 and 35
(``signoff run signoff/nacrite.toml --only drc --seed N -j 2``, each with
its own ``--out``, 12 to 14 minutes each), the same seeds as on run 18.
Since the sample is weighted by signal wires, they drew other windows than
on run 18: 170 of the 234 (``release_1.1.1/drc_runs.txt``, generated by
``scripts/drc_windows.py``, which also lists the windows each drew).

The other 64 windows were passed by ``make drc-undrawn``, the project's
check and not a sign-off: the platform's KLayout deck, every section, on
those windows of the same GDS, with the macros drawn as their LEF pins and
the stock rules of the twelve runs (``release_1.1.1/drc_undrawn.txt``: PASS,
19,729 markers in the windows, all in 17 stock rules, and 889 between
shapes of a macro's LEF pins, counted and not judged; 13 min 24 s). They are windows 0 1 2 3 4 5 6 7 9 10 11 12 15 16
17 21 23 24 25 26 28 35 40 41 42 47 52 53 58 64 65 70 71 82 83 88 89 100
106 107 118 119 124 136 137 142 143 154 155 160 169 170 183 188 196 197
205 206 215 216 223 224 232 233. So each of the 234 windows is drawn by a
passing drc run of the command or passed by ``make drc-undrawn``.

6 View Checksums
================

The committed views are run 19's (commit f77946b); the LEF is unchanged
from run 18. Their sha256 sums are in ``release_1.1.1/views.txt``, and the
size and sha256 of the released files that are not committed (GDS,
netlist, DEF, SPEF) in ``release_1.1.1/released.txt``.

7 Reproduction and Checks
=========================

Run 19 was built by one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 8650440, with ``BACKEND_THREADS`` = 8. It took 1 h 53 min
53 s from synthesis to its stop at ``check-parent`` (11:08 to 13:02 UTC,
with the bench and mutant runs of this release and three drc seed runs
sharing the machine at times), because that clone's committed views were
still run 18's, which the check times against run 19's netlist. With run
19's views committed (f77946b) and the limit wiring set (31be682), the
checks were run again on the same build from the project's checkout, and
the whole sign-off run was started by hand after ``check-parent`` failed.
A clean-clone rebuild of the release commit was not made.

The project's checks on run 19 are in ``release_1.1.1/checks.txt``: every
check of ``make checks`` passes except ``check-parent``, and so do
``check-floorplan``, ``check-final`` and ``check-stacks``. ``make
check-selftest`` and ``make check-stacks-selftest`` passed at commit
3f552bf, each check rejecting its bad input. ``make eco-clock`` reads
wires changed on 0 of 933 clock nets and rules on 0
(``release_1.1.1/eco_clock_wires.txt``).

``make ci`` (``.ci/run`` with an empty environment and home) passed on a
clean clone of commit 2514689 in 10 min 42 s; later commits change only
records and documents.

8 Open at Release 1.1.1
=======================

- ``check-parent`` fails on ``fill_tdest[0]`` and ``fill_tdest[1]``, hold at
  FF on the limit edge, by 0.03 and 0.08 ps over its 0.5 ps bar (section 4).
- The metal-only ECO stage was run on copies of run 18 only (release 1.1,
  commit 6c74995). Its test cases were written for run 18's layout: on
  run 19 the gate whose input the logic case takes over lies 18.6 um from
  group ``spare_g026``, against 1.9 um on run 18, so that case no longer
  fits. The cases stay in ``tests/cases/`` and run at commit 6c74995; they
  are outside the build and CI.
- A revision bit is flipped by rerouting its net on M1 to M3; the tie pair
  is not laid out so that one change in one layer flips it.
- The logic test case leaves its spare flop off the chains; the scan
  hook-up of a production fix was not exercised.
- The macros have no layout: DRC and LVS see only their LEF pins.
