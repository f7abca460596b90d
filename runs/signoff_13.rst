.. ------------------------------------------------------------------
.. signoff_13.rst  Run 13: balanced clk tree and ECO hold margin
.. ------------------------------------------------------------------

===============================================
Run 13: Balanced Clock Tree and ECO Hold Margin
===============================================

Run 13 rebuilds the block from the floorplan with the clock tree of
``flow/cts.tcl`` described in the specification, section 3.1, and puts the
hold margin for the parent in with the routed-database ECO stage. The RTL is
unchanged (5be4a2e). The database was built by ``make`` at flow commit
c2b4f05 up to the routed database, and the ECO, finish, parasitics, views
and GDS at flow commit 1a4211c (``make BACKEND_THREADS=4 handoff``). The
whole sign-off run is ``signoff run signoff/nacrite.toml -j 8 --record``.
The files in ``runs/signoff_13/`` are excerpts of the reports named in each.

1 Clock Tree
============

In run 10 the tree builder put the 28 clock gates on a macro tree of their
own, which split from the register tree at the port. Gated and ungated
registers shared no clock path, so the 5% derates applied to the whole of
both, and run 10's worst setup path launched at 355 ps through delay buffers
that balanced the two trees and captured at 301 ps behind
``u_warp.u_diff_gate``. Run 12 (tree stage only) and run 13 build one
register tree and tap each gate from its trunk at the measured insertion
delay of the gate's own tree, with trim rounds on placement estimates
(specification, section 3.1). The tree stage of run 13 printed these lines::

    cts: trim pass 2, worst gate 16.7 ps from the ungated mean
    cts: 28 tap buffers and 6 delay buffers ahead of clock gates

The clock report (``scripts/clock_report.tcl``, ``make check-clock``) on the
final databases of run 10 and run 13 gives the figures below; the files are
``clock_before_*.rpt`` (run 10) and ``clock_*.rpt`` (run 13).

=============================================  ==============  ==============
Figure                                         Run 10          Run 13
=============================================  ==============  ==============
``clk`` insertion, mean (min to max), SS       347.5 (323.7    303.7 (278.2
                                               to 383.1) ps    to 335.2) ps
``clk`` insertion, mean, TT                    249.0 ps        218.6 ps
``clk`` skew over every sink, SS               59.3 ps         57.0 ps
``clk`` skew over every sink, TT               44.8 ps         46.9 ps
Gated group means from the ungated mean, SS    -10.2 to +38.5  -15.5 to +21.7
                                               ps              ps
SRAM clock pins from the ungated mean, SS      +26.1 ps        +21.7 ps
Clock report (25 ps, 60 ps design values)      FAIL (3 items)  PASS
Sign-off ``clock_skew_ns``, SS                 54.0 ps         47.4 ps
Sign-off mean ``clk`` arrival, SS              325.3 ps        283.0 ps
Sign-off clock-pin slew at TT                  52.2 ps         21.6 ps
=============================================  ==============  ==============

The skew over every sink fell little, since the ungated registers alone
spread over 45 ps in both runs; the gain is in the gated groups, the shared
trunk and an insertion delay 44 ps shorter at SS.

2 Hold Margin and the ECO Stage
===============================

A hold margin of 15 ps at the tree and global-route repair (run 12) took
2,328 hold buffers against 1,134 at 10 ps on the same tree, 836 more chains
of them on scan inputs, and still left 0.3 ps at FF on extracted
parasitics. Run 13 keeps 10 ps there and gives the ECO stage an 8 ps margin
on the extracted parasitics of the routed database. The stage found 33
endpoints under 8 ps and added 14 hold buffers (``eco_changes.rpt``).

Detailed routing of the ECO ran three times. The first two attempts stopped
with DRT-1231 on pins of cells beside new buffers
(``u_cost.entries[327]_reg/D``, then ``u_var.view0_q[10]_reg/SI``); the stage
read the pins from the teed router log and rerouted their nets, and the third
attempt finished, but with 321 markers after 64 iterations. Every marker lay
between a clock root net and a rail on M1 or M2, where the router had
tapered the non-default wires in the first route; read back from the
database they count as too close. The stage now drops the non-default
rules and reroutes the nets of every cell within 1 um of a changed cell
(501 nets). The same ECO then routed in one attempt to 0 violations::

    eco: 31 cells new, moved or resized, 563 nets to route again (0 from router markers, 501 beside changed cells)
    route attempt 0 routed
    router violations      0

3 Parent-Level Timing
=====================

``make check-parent`` times a parent with registers on the stream and
AHB-Lite ports, with the committed Liberty views and flat with the final
netlist and SPEF, one corner a session (``parent_timing_*.txt``)::

    parent_timing: PASS, SS block hold 11.8 ps (required 5.0), internal hold 18.1 ps flat, 18.0 alone,
    port paths flat-view -44.4 to -0.1 ps; FF block hold 6.6 ps (required 5.0), internal hold 6.6 ps
    flat, 6.6 alone, port paths flat-view -22.1 to +0.1 ps

Flat timing reads the block's internal hold as the block alone does (within
0.1 ps), so the margin follows the 5 ps floor. The Liberty views read port
paths up to 44 ps more setup and 16 ps more hold than flat timing, because
``write_timing_model`` puts no derate on check arcs and gives each output
one arc from the late path. The integration notes therefore have port paths
signed off flat.

4 Setup Endpoints
=================

The 20 endpoints of least setup slack at SS are in ``setup_endpoints.rpt``.
Sixteen run from the variance unit's stage-3 carry-save trees into the cost
registers (``u_var`` to ``u_cost``). They are 26 cells deep over 40 to
50 um and already gain 35 to 45 ps from the later gated ``u_cost``
clocks, so logic depth limits them. Two run from ``tap_fx`` into the
interpolator's vertical trees over 94 to 126 um with 48 ps of skew against
them; they are limited by wire length between the tap fetch and the
interpolator and by the skew of the interpolator's stage-1 gate, and one
from the interpolator's stage-1 register to ``int_q`` is 26 cells deep.
None was changed in this run: the first group needs a shallower tree in
the RTL, which is frozen.

5 Before and After
==================

The whole sign-off run ended ``SIGNOFF PASS nacrite: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` (``report.txt``). The
figures of run 10's and run 13's whole sign-off runs are listed below.

=========================================  ===================  ===================
Figure                                     Run 10               Run 13
=========================================  ===================  ===================
Setup slack, SS                            +15.7 ps             +14.7 ps
Hold slack, SS                             +1.2 ps              +11.8 ps
Hold slack, FF                             +0.7 ps              +6.6 ps
Hold buffers, tree stage, and ECO          1,119 and 0          1,134 and 14
Placed cells                               53,195               53,227
Power on the workload, TT                  52.7 mW              52.8 mW
Static IR drop, VDD                        1.59%                1.59%
Wire length                                257,444 um           258,540 um
Port registers from the mean, SS           28.0 ps              24.7 ps
=========================================  ===================  ===================

6 What Failed or Went Unchecked
===============================

- ``make check-sdc`` fails: timed on the final netlist and SPEF, the
  hand-off SDC gives port-path slacks up to 2.0 ps (hold, SS) and 1.4 ps
  (setup, FF) away from the block's own constraints, over the 1 ps limit,
  because it resolves the port delays against one reference register for
  both corners. It is listed in ``signoff/pending``.
- DRC was drawn by the whole run on its default sample of 47 of the die's
  234 windows. Four further runs, ``signoff run signoff/nacrite.toml --only
  drc --seed N -j 2`` with N = 1 to 4, each with its own ``--out``, were
  made on run 13's layout after the record above. Seeds 1 and 4 passed.
  Seeds 2 and 3 failed on rule M7.W.2 (maximum horizontal width of M7,
  640 nm), 21 markers each, at x 166.2 to 171.3 um near y 58 and y 78 um,
  over the east SRAM bank (``u_src1_odd``), a rule that stock blocks do not
  break. The cause was not found and the flow is not fixed; every window
  has not been drawn.
- ``make signoff`` was not repeated from a clean clone of this commit.
