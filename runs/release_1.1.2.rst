.. ------------------------------------------------------------------
.. release_1.1.2.rst  Release 1.1.2 of nacrite, run 20
.. ------------------------------------------------------------------

===============
Release 1.1.2
===============

Release 1.1.2 is run 20: the RTL of commit 8650440 and the flow of commit
6dcaac4, built from synthesis at 8 threads by one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 6dcaac4. Against release
1.1.1 (run 19) the one change is in the minimum-delay views: each data
input now carries its net's effective capacitance for the SDC's driving
cell in place of the whole net, so that ``make check-parent`` passes
(section 2). The layout is run 19's: run 20 rebuilt it from synthesis byte
for byte (section 4). Release 1.1.1 stays buildable from commit 59e8eb5.

1 Verdict
=========

- ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
  6dcaac4 passed end to end in 1 h 53 min 15 s (15:49:50 to 17:43:05 UTC):
  every check of ``make checks``, ``check-floorplan`` and ``check-final``
  passed (``release_1.1.2/checks.txt``), and its sign-off run gave
  ``SIGNOFF PASS nacrite: 28 passed; not applicable: lock, frozen,
  antenna, levels, faults, record`` (``release_1.1.2/report.txt``; figures
  in ``runs/signoff.csv``, which it rewrote unchanged). ``lock`` found no
  lock folder beside the clone and was not applicable there; ``signoff run
  signoff/nacrite.toml --only lock`` from the project's checkout passed it
  (2 of 2).
- Release run, ``signoff run signoff/nacrite.toml --release -j 8`` on run
  20 at commit 6bc17a3: ``SIGNOFF PASS nacrite: 30 passed; not applicable:
  frozen, antenna, levels, faults``, the record check 18 of 18
  (``release_1.1.2/release_report.txt``).
- ``make check-selftest`` at commit 6dcaac4 on run 19's build passed, each check rejecting
  its bad input; ``make check-stacks`` and ``make eco-clock`` (0 of 933
  clock nets rewired) pass on run 20.
- ``signoff/pending``: empty. Release 1.1.2 is signed off.

2 What Changed From 1.1.1, and Why
==================================

On run 19, ``make check-parent`` failed on two ports: at FF on the 80 ps
clock edge the views read the hold of ``fill_tdest[0]`` and
``fill_tdest[1]`` 0.531 and 0.581 ps better than flat timing, against the
check's 0.5 ps bar (``release_1.1.1.rst``, section 4). The parent's launch
register (``DFFHQNx1_ASAP7_75t_L``) switched 1.4 ps later into the
minimum-delay view's one capacitance, the whole input net (5.04 fF for
``fill_tdest[0]`` at FF), than into the block's input net in flat timing,
whose resistance shields part of that capacitance. ``make signoff``
stopped at the check, and release 1.1.1's whole sign-off run was started by
hand.

Two remedies were tried on run 19's build:

- The near end of each input net's pi model, as the clock pins have in the
  minimum-delay views (0.83 fF for ``fill_tdest[0]`` at FF). No port read
  optimistic, but input hold read up to 37.9 ps worse than flat timing at
  SS, over the 20 ps bar on 37 port-edge pairs: the near end alone gives the
  parent's driver a much sharper edge and an earlier switch than the net
  does. Not kept (``release_1.1.1.rst``, section 4).
- The net's effective capacitance for the SDC's driving cell,
  ``BUFx2_ASAP7_75t_R``: the lumped capacitance into which that cell,
  driven by an ideal edge, switches as late as into the net's pi model in
  the minimum-delay analysis, the lesser of rise and fall. ``flow/views.tcl``
  writes each data input's pi model, and ``flow/view_ceff.tcl`` finds the
  capacitance by bisection between the near end and the whole net in an
  sta session of its own, with one driver a net. It runs apart from the
  block's session because there, with ``set_driving_cell`` on the block's
  own port, sta 3.1.0 reads the port's arrival as zero and puts the wire
  delay into the port's delay. For ``fill_tdest[0]`` it gives 3.945 fF at
  FF, 4.203 fF at TT and 4.449 fF at SS. Kept (commit 6dcaac4).

The three minimum-delay views differ from release 1.1.1's in their 255
data-input capacitances only; the maximum-delay views, LEF, SDC and chain
file are unchanged. A driver weaker than ``BUFx2_ASAP7_75t_R`` sees more of
the net in flat timing and switches later than into that capacitance, so
its hold reads no better with the view; stronger drivers have not been
measured against flat timing (integration notes, section 1.2).

3 Parent Check
==============

``make check-parent`` on the views of release 1.1.1 and of release 1.1.2,
both on run 19's build, view less flat slack over every port (a positive
figure is optimism; bar +0.5 and -20 ps):

============================  =======================  =======================
Figure                        Release 1.1.1 views      Release 1.1.2 views
============================  =======================  =======================
Every port, SS direct         -3.6 to -0.2 ps          -6.3 to -0.3 ps
Every port, SS limit          -4.3 to +0.2 ps          -4.3 to +0.1 ps
Every port, FF direct         -2.2 to -0.3 ps          -5.1 to -0.4 ps
Every port, FF limit          -2.8 to +0.6 ps          -3.3 to +0.1 ps
``fill_tdest[0]``, FF limit   +0.531 ps (FAIL)         -3.299 ps
``fill_tdest[1]``, FF limit   +0.581 ps (FAIL)         -3.305 ps
Verdict                       FAIL                     PASS
============================  =======================  =======================

Run 20's ``make signoff`` gave the same figures as the release 1.1.2 column
(``release_1.1.2/checks.txt``): ``AHB-Lite`` inputs' hold at SS on the
limit edge reads up to 0.15 ps optimistic, every other port at most 0.1 ps,
and the stream inputs' hold up to 6.3 ps pessimistic at SS on the direct
edge. The per-group ranges are in the integration notes, section 3.3.

4 Reproduction
==============

Run 20 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 6dcaac4, with ``BACKEND_THREADS`` = 8; ``make check-selftest`` ran
beside it for 3 minutes on the project's checkout. Compared with run 19's
build:

- the synthesized netlist and the floorplan, placed, tree, routed, ECO and
  final databases are byte for byte the same, and so are the final netlist
  and DEF (``release_1.1.2/released.txt`` against
  ``release_1.1.1/released.txt``);
- the GDS differs only in its 158 dated records (``scripts/gds_nodate.py``
  gives both 4cf18537...), and the three SPEF files only in their ``*DATE``
  line;
- the maximum-delay views, LEF, SDC and chain file are byte for byte those
  of release 1.1.1, and the minimum-delay views are those committed in
  6dcaac4;
- the report files that ``make release-reports`` wrote are byte for byte
  release 1.1.1's except the router's time and memory lines and the path of
  the drc markers; the clock reports, worst paths, IR drop and power are
  run 19's.

So the figures of release 1.1.1's record (sections 3 and 5 there) hold for
run 20.

5 DRC
=====

The whole sign-off run's default drc sample passed on run 20's GDS. The
eleven seeded drc runs and ``make drc-undrawn`` of release 1.1.1 (its
section 5: twelve passing drc runs drawing 170 of the 234 windows, and the
other 64 passed by ``make drc-undrawn``, the project's check) ran on run
19's GDS, which equals run 20's in every record but the dates; they were not
run again.

6 View Checksums
================

The committed views are release 1.1.2's (commit 6dcaac4). Their sha256 sums
are in ``release_1.1.2/views.txt``, and the size and sha256 of the released
files that are not committed (GDS, netlist, DEF, SPEF) in
``release_1.1.2/released.txt``.

7 Open at Release 1.1.2
=======================

- The metal-only ECO stage was run on copies of run 18 only (release 1.1,
  commit 6c74995). Its test cases were written for run 18's layout and no
  longer fit run 19's, which run 20 repeats; they stay in ``tests/cases/``
  and run at commit 6c74995, outside the build and CI.
- A revision bit is flipped by rerouting its net on M1 to M3; the tie pair
  is not laid out so that one change in one layer flips it.
- The logic test case leaves its spare flop off the chains; the scan
  hook-up of a production fix was not exercised.
- The macros have no layout: DRC and LVS see only their LEF pins.
- Drivers stronger than ``BUFx2_ASAP7_75t_R`` at the block's data inputs
  have not been measured against flat timing with the minimum-delay views.
