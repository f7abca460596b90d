.. ------------------------------------------------------------------
.. signoff_10.rst  Run 10, the signed-off block
.. ------------------------------------------------------------------

=================================
Run 10: Signed-off Block
=================================

Run 10 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on the
frozen RTL (5be4a2e) and the flow of commit 14cbb9a, from the placement
stage on, with 8 threads for the back end. It differs from run 9 only in
the tie cells: ``repair_tie_fanout`` gave 241 TIELO and 3 TIEHI cells to
the loads that one TIELO cell drove before. The whole sign-off run took 10
minutes, and its verdict is SIGNOFF PASS:

.. code-block:: none

   SIGNOFF PASS nacrite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The files in ``signoff_10/`` are generated. ``report.txt`` is the
command's output, ``worst_setup.txt`` and ``worst_hold.txt`` are the paths
of least slack cut from ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the run's folder, and the pictures and
``congestion.txt`` come from ``make images``. The run wrote
``runs/signoff.csv`` (``--record``), so its own record check reads N/A.

.. image:: signoff_10/routed.png
   :width: 600

A repeat from a clean clone of commit 20eb28d (``make signoff
BACKEND_THREADS=8 SIGNOFF_JOBS=8``, 66 minutes from synthesis to the end of
the sign-off run) gave the same figures and SIGNOFF PASS, with the record
check passing against ``runs/signoff.csv``. The clone lay outside the
project's usual folder, so its lock check had no locked copy to compare
and read N/A.

1 Stages
========

=====================  ==============  ==============  ==============
Stage                  Setup (ps)      Hold (ps)       Other
=====================  ==============  ==============  ==============
Placement (ideal)      +0.5            not timed       channel at 46.5%
Clock tree             +0.4            +10.0           1,119 hold buffers, 47 buffers moved
Global route           -53.6, +0.0     -0.2, +10.0     0 overflow (before, after repair)
Detailed route         n/a             n/a             0 violations, 0 antenna nets
ECO on extracted RC    +15.7           +1.2            nothing to repair, no cell changed
=====================  ==============  ==============  ==============

2 Sign-off Figures
==================

The figures below are from ``build/signoff/nacrite/report.json`` of this run.

======================================  ===========================
Figure                                  Value
======================================  ===========================
Setup slack, ``func`` at SS             +15.7 ps
Setup slack, ``func`` at TT             +223.0 ps
Hold slack, ``func`` at FF              +0.7 ps
Hold slack, ``func`` at SS              +1.2 ps
Setup slack, ``shift`` at SS            +5,121 ps
Clock-pin slew at TT (limit 60 ps)      52.2 ps
``port_skew_ns`` (limit 47 ps)          28.0 ps
``clock_latency_ns``                    325.3 ps
Power on the workload (TT)              52.7 mW, 34.6 mW in the macros
Static IR drop (limit 3%)               1.59% (11.1 mV, VDD)
Placed cells, cell area                 53,195, 7,484 um2
Utilization                             55.6%
Signal wire                             257,444 um, 509,212 vias
Router and DRC violations               0, 0
Lines and branches covered              100%, 99.6%
Mutants caught                          96.7%, control 100%
======================================  ===========================

3 Worst Paths
=============

The worst setup path (``signoff_10/worst_setup.txt``) runs from
``hyp_view_reg`` through the view select of the configuration terms into
the depth product's carry-save tree and ends at
``u_warp.diff_sum[25]_reg``, with +15.7 ps. Its launch clock arrives at
355 ps through the register tree and its capture clock at 301 ps behind
the forward-difference clock gate.

The worst hold path (``signoff_10/worst_hold.txt``) is ``scan_in[2]`` to the
scan input of a window register in ``func`` at FF, with +0.7 ps.

4 Congestion and Drop
=====================

The congestion picture is the GUI's routing-congestion heat map after the
route stage's first global route, repeated on the clock-tree database by
``make images`` (``signoff_10/congestion.txt`` holds its usage table: 31.1%
on M2, 30.8% on M3, 15.9% overall, no overflow). The drop picture is drawn
by ``scripts/ir_map.py`` from this run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, VDD on the left, blue at no drop and red at 11.1 mV.

.. image:: signoff_10/congestion.png
   :width: 450

.. image:: signoff_10/ir_drop.png
   :width: 600

5 Not Checked and Weak
======================

- The DRC deck ran on 47 of the die's 234 windows, and the rules that stock
  ASAP7 blocks also break gave 26,989 markers, which are not judged.
- The macros have no layout, so DRC and LVS see only their LEF pins, and
  their power (3 mW and 1.5 mW each) is the figure that the limits state.
- Hold has +0.7 ps at FF and +1.2 ps at SS. Flat timing at the parent reads
  hold inside a block a few picoseconds worse than the block alone, so the
  parent must time these paths flat or the block needs more hold margin.
- Crossings are checked for structure only. The reset entry ``other/rst_n``
  in ``shift`` is taken on its reason and not verified.
- One mutant survives (bit 26 of Booth digit 8 in the projection trees),
  which no input in range reaches.

6 Hold-margin Trial (Run 11)
============================

Run 11 ran the ECO stage on run 10's routed database with a 5 ps hold
margin in a scratch copy of ``flow/eco.tcl``, to leave the parent some
hold margin. Repair found 4 endpoints under 5 ps and added 3 hold buffers,
and the detailed route that followed reached 323 and 316 violations in its
first two iterations and then stopped with DRT-1231 on
``u_var.view0_q[52]_reg/SI``, a pin of a net it had not touched. The
stage's retry, which reads the router's log after such a stop, found an
empty log (``log_begin`` captured none of the router's messages), so it
stopped with ``eco: detailed route failed: DRT-1231``. The ECO stage can
therefore not yet add cells to a routed database of this block, and run 10
stands as routed, with no ECO change.

