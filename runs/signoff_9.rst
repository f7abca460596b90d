.. ------------------------------------------------------------------
.. signoff_9.rst  Runs 8 and 9, the fixes from run 7's sign-off
.. ------------------------------------------------------------------

=====================================================
Runs 8 and 9: Fixes from the First Sign-off Run
=====================================================

1 Run 8
=======

Run 8 (commit f8ef314) moved the upper banks 0.144 um up and fixed the
outline at 169.722 x 121.230 um. It was stopped during detailed routing,
when run 7's sign-off showed faults in the scan stitching and the clock
tree that needed another pass from scan anyway.

2 Run 9
=======

Run 9 (commits f8b2388 to 36a7d45, RTL 5be4a2e) carried every fix that
``runs/signoff_7.rst`` lists. The clock tree step moved 46 buffers to their
loads, and repair after the tree reached +1.0 ps setup and +10.0 ps hold
with 1,124 hold buffers. Detailed routing ended with no violation, against
two in run 7:

.. code-block:: none

   global route overflow  0
   router violations      0
   antenna nets           0

The ECO stage (``flow/eco.tcl``) found 2 slew and 1 capacitance violation
and 4 hold endpoints, and its detailed route stopped with DRT-1231 on pins
of nets it had not touched. The stage now reads the router's log after such
a stop and routes those nets again.

The routed database without the ECO was finished, streamed and put through
a whole ``signoff run -j 6`` (15 minutes). Verdict SIGNOFF FAIL, with 27
checks passed and electrical and record failed:

.. code-block:: none

   FAIL  electrical   fail slew/func/SS: 146 pins over; worst u_warp.diff_carry[93]_reg/D 0.7059 ns (at most 0.32)
   FAIL  record       fail listed: 14 figures are not in runs/signoff.csv

Every slew miss is on one net: synthesis ties all 242 constant-0 inputs to
a single TIELO cell, whose net spans the die, and the resizer does not
repair tie nets, which is why the ECO found nothing there. Run 10 gives
each load a tie cell of its own (``repair_tie_fanout`` in
``flow/place.tcl``).

==================================  ==========  ==========
Figure                              Run 7       Run 9
==================================  ==========  ==========
Setup slack, ``func`` at SS         +9.5 ps     +17.7 ps
Hold slack, ``func`` at FF          +0.2 ps     +0.2 ps
Hold slack, ``func`` at SS          +11.8 ps    +0.6 ps
Clock-pin slew at TT (limit 60)     64.3 ps     52.5 ps
``port_skew_ns``                    16.0 ps     27.5 ps
Router violations                   2           0
DRC rules beyond stock blocks       2           0
Static IR drop (limit 3%)           1.49%       1.59%
Power on the workload               52.7 mW     52.7 mW
Slew misses at SS                   41          146
==================================  ==========  ==========

The deck ran on 47 of the 234 windows of the die, and the rules that stock
blocks also break gave 26,972 markers, which are not judged.
