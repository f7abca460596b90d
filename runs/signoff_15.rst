.. ------------------------------------------------------------------
.. signoff_15.rst  Runs 14 and 15: SRAM supply stacks and port hold
.. ------------------------------------------------------------------

===========================================================
Runs 14 and 15: SRAM Supply Stacks, DRC Coverage, Port Hold
===========================================================

Run 14 rebuilds the block from the supply grid onward with narrower via
stacks onto the SRAMs (flow commit 128dc5d), which removes the M7.W.2
markers that two DRC seeds found on run 13. Its parent-level check failed
on one scan input at FF, and run 15 adds one buffer there through the ECO
stage's change list (flow commit 1b61d0e). The RTL is unchanged (5be4a2e).
Both were built by ``make handoff`` at ``BACKEND_THREADS`` = 4 (the
default); run 15 reuses run 14's routed database, which the ECO stage reads.
The whole sign-off run of run 15 is ``make signoff SIGNOFF_FLAGS=--record``
(``signoff run signoff/nacrite.toml -j 8 --record``). The files in
``runs/signoff_15/`` are excerpts of the reports named in each, and the
release record ``runs/release_1.0.rst`` keeps run 15's report files.

1 M7.W.2 over the SRAMs
=======================

On run 13's GDS, ``signoff run signoff/nacrite.toml --only drc --seed N``
failed for seeds 2 and 3 with 21 markers of M7.W.2 (maximum width of M7
across its preferred direction, 640 nm) at x 165.4 to 171.8 um, y 58 to
78 um. The seeds' clips place them in window 125 (row 6, column 17), over
``u_src1_odd``. Reading the database's special wires there showed the cause:
the macro grid of ``flow/pdn.tcl`` joins each SRAM's M4 supply stripe
(96 nm tall) to every M9 strap that crosses it with one stacked via, and
pdngen sized the stack's M5 to M8 pads as wide as the strap and one cut
tall, 1.51 x 0.054 um, a wrong-way shape on M5 and M7. The same seeds also
showed M5.W.2 (480 nm), which the command counts as broken by stock blocks
too.

``add_pdn_connect -grid sram ... -max_rows 1 -max_columns 4`` keeps four
cuts a crossing; the pads on ``pdn.odb`` are then 0.37 to 0.40 um wide.
pdngen centres the narrowed array on the strap, so at the four straps that
overhang a macro edge (x 98.98, 114.59, 155.69 and 171.30 um) it leaves the
M4 stripe, and 237 stacks were dropped (PDN-0195). Those macros keep the
stacks of their inner straps. The static drop rose from 1.59% (run 13) to
1.83% on ``VDD``, worst at ``u_src0_even``, one of the macros that lost its
edge stacks; the limit is 3%.

On run 15's GDS:

- the whole run's default sample and seeds 2 and 3 (``-j 2``, each with its
  own ``--out``) pass the drc check with 0 violations (27,022, 26,244 and
  26,752 markers in rules that stock blocks break too);
- ``make drc-full-die`` (``scripts/drc_full_die.py``: the platform deck's
  M2 to M9 and V2 to V9 sections over the whole die, section 2) finds no
  marker of M5.W.2, M6.W.2 or M7.W.2 (``drc_full_die.txt``).

2 DRC Coverage
==============

The command draws 47 of the die's 234 windows for each seed, weighted by
the signal wires in each window. A seed's windows were found by starting
``signoff run signoff/nacrite.toml --only drc --seed N -j 1`` and stopping
it once it had written its clips, and ``scripts/drc_windows.py`` placed
each clip on the die's grid by its cuts (V1 to V8, which lie within the
window and its 0.6 um margin). Seeds 1 to 41 were drawn on run 10's GDS and
seeds 42 to 140 on run 13's; seeds 1 to 4, drawn on both, gave the same
windows. ``drc_windows.txt`` lists every seed's windows. The 140 seeds draw
207 of the 234 windows; 42 of them would cover those 207. 27 windows were
never drawn: 0, 1, 4 to 9, 11 and 16 on the south edge, and 28, 53, 58, 70,
83, 89, 107, 118, 136, 142, 154, 197, 205, 216, 217, 223 and 233, which lie
over the SRAMs or along the die's edges, where there are few signal wires.

Whole drc runs on run 15. The windows were then checked by whole runs of
the command on run 15's GDS (final database sha256 cf6ff65f..., the same
in every run's report):

- the default sample of the whole sign-off run of the clean clone
  (``runs/release_1.0.rst``, section 4) and the 42 seeds that covered the
  207 windows on runs 10 and 13, each ``signoff run signoff/nacrite.toml
  --only drc --seed N -j 2`` with its own ``--out``, six to seven at a
  time, about 13 to 14 minutes each. 15 of the 42 drew one window
  different from the one they drew on run 10's or 13's GDS, so the 43 runs
  drew 207 windows again but not the same ones: window 58 was now drawn and
  window 82 was not;
- seeds 141 to 280, started on run 15's GDS and stopped once they had
  written their clips (``drc_windows_enum.txt``, windows only): together
  they drew 215 windows, among them 21 of the 27 that the 43 runs had
  left;
- whole runs of 20 of those seeds, a greedy cover of those 21 windows: 144, 146, 156, 160, 165, 167, 169, 170, 190, 194, 196, 209, 216,
  220, 225, 232, 238, 240, 260 and 265. Eight of them were first stopped
  when the disk filled (the enumerated seeds' export folders, 83 GB); their
  folders were removed and the runs made again.

``drc_runs.txt`` (``scripts/drc_windows.py --reports``) lists the 63 runs,
the windows each drew and its result: all 63 passed the drc check with 0
violations, with 24,025 to 27,248 markers in rules that the command counts
as broken by stock blocks too (20 rules over the 63 runs). Together they
drew 228 of the 234 windows. The 6 that no run drew are 8 and 9 on the
south edge, 28 in the second row, 53 on the east edge, and 216 and 233 in
the north-west and north-east corners. None of seeds 1 to 140 drew them on runs 10 and 13, nor any of
seeds 141 to 280 on run 15.

The six undrawn windows. ``make drc-undrawn`` (``scripts/drc_undrawn.py``)
stands in for the command there: it clips each window with a 1 um margin
from the GDS, flattens the clips into one cell and runs the platform's
KLayout deck, every section (258 rules, as the command's drc reports), on
it, then fails on any marker touching a window in a rule that the 63
passed runs did not count as stock. On run 15 it passed: 1,643 markers in
the six windows, all in 8 of those stock rules, none in a front-end, V0,
M1 or V1 rule (``drc_undrawn.txt``, 1 min 30 s). Its failing case, ``make
drc-undrawn-selftest``, puts a 10 nm wide M3 box in window 0 and sees
``drc_undrawn: FAIL ... M3.W.1:1``. A first run of it on the 27 windows
that runs 10 and 13 never drew also passed (7,111 markers, 12 stock
rules). It is the project's check, not a sign-off: the macros are black
boxes to it as to the command, and the stock rules are those that the
command's runs showed, not its own list.

``make drc-full-die`` runs the platform's deck with its M2 to M9 and V2 to
V9 sections over the whole GDS in about 14 minutes. On run 15's GDS it
found 24,808 markers in 12 rules (``drc_full_die.txt``): M4.S.3, M4.S.4,
M4.S.5, M5.S.5, M8.S.6, M8.S.8, M8.W.2, V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, all of them among the stock rules
of the command's runs. It runs the deck hierarchically, so its counts are
per cell and not per placement; the rules found are the point.

3 Run 14: Port Hold at FF
=========================

Run 14's ECO stage found setup 7.2 ps and hold 1.8 ps on the routed
database, added 49 hold buffers and routed in one attempt to 0 violations.
``make checks`` then failed in ``check-parent``::

    parent_timing: FAIL, FF block hold 0.702 ps under the required 5.0 ps

The path is ``scan_in[3]`` through ``hold8021`` and ``scan_in_buffer_3`` to
``u_tap.u_window.g_entry[0].lower_row[47]_reg/SI``, 0.7 ps at FF in func and
2.6 ps in shift, timed one corner a session on the final netlist and SPEF.
The ECO stage had repaired it to its 8 ps margin: it times with both corners
loaded, and the constraints' ``at_mean_arrival`` then chooses one reference
register for the input delays of SS and FF together, while sign-off and
``check-parent`` take, at FF, the register nearest the FF mean. Run 15 puts
one ``BUFx2_ASAP7_75t_R`` ahead of ``hold8021`` by ``flow/eco_changes.txt``
(``eco_changes.rpt``); the stage's own repair then added the same 49
buffers, reran 974 nets and routed in one attempt to 0 violations
(``eco_summary.rpt``). The next input path at FF had 7.2 ps in run 14. The
stage still times port paths with one reference register for both
corners, so its margin on port paths at FF is not the one that sign-off
reads.

4 Results
=========

The whole sign-off run ended ``SIGNOFF PASS nacrite: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` (``report.txt``), and
recorded its figures in ``runs/signoff.csv``. ``make checks`` passed, with
``check-sdc`` now within 0.000 ps at all four mode and corner pairs and
``check-parent`` as below (``parent_timing.txt``)::

    parent_timing: PASS, SS block hold 7.3 ps (required 5.0), internal hold 16.3 ps flat, 16.2 alone,
    port paths flat-view -44.9 to -0.0 ps; FF block hold 7.0 ps (required 5.0), internal hold 7.0 ps
    flat, 7.0 alone, port paths flat-view -22.1 to +0.1 ps

=========================================  ===================  ===================
Figure                                     Run 13               Run 15
=========================================  ===================  ===================
Setup slack, SS                            +14.7 ps             +8.8 ps
Hold slack, SS                             +11.8 ps             +7.3 ps
Hold slack, FF                             +6.6 ps              +7.0 ps
Shift setup, SS                            +5,174 ps            +5,173 ps
Hold buffers, tree stage, and ECO          1,134 and 14         1,134 and 50
Placed cells                               53,227               53,238
Power on the workload, TT                  52.8 mW              52.8 mW
Static IR drop, VDD                        1.59%                1.83%
Wire length                                258,540 um           258,319 um
Sign-off ``clock_skew_ns``                 47.4 ps              38.6 ps
Port registers from the mean, SS           24.7 ps              20.2 ps
Clock-pin slew, TT                         21.6 ps              23.1 ps
``clk`` insertion mean and skew, SS        303.7 ps, 57.0 ps    303.6 ps, 50.4 ps
Gated groups and macros from the mean, SS  -15.5 to +21.7 ps    -11.9 to +18.9 ps
DRC (47 windows), stock markers            0, 26,887            0, 27,022
=========================================  ===================  ===================

The clock rows come from ``make check-clock`` (``clock_slow.rpt``,
``clock_typical.rpt``). The tree stage is the same in both runs (its
report is equal); the clock figures moved with the routing, since the ECO
stage of both runs drops the clock nets' non-default rules and reroutes the
nets beside changed cells, 974 in run 15 against 563. The worst setup path
at SS is now ``u_interp.stage1_fy[0]_reg`` to ``int_q[39]_reg``.

5 Reproduction
==============

A clean clone rebuilt run 15 byte for byte (placed, tree, routed, ECO and
final databases, sha256) and its ``make signoff`` ended SIGNOFF PASS with
the record check: first in two parts (from commit 1701060 to the routed
database, then from commit e8c6b0d on), then in one run of 2 h 27 min 40 s
from a clean clone of commit 65261cb (``runs/release_1.0.rst``, section 4).
