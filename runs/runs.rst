.. ------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ------------------------------------------------------------------

==========
Flow Runs
==========

Every run that decided something is listed below, failed ones too, with a
record of its own where one was written. Timing is at SS in ``func`` with
5% OCV and 28 ps uncertainty. WNS and TNS after placement are with ideal
clocks. Cells are placed instances without fill and taps unless noted. Run 6 gives
the figures after placement, after the clock tree and after repair on the
global-route estimate, in that order.

===  ==========  =============================  =================  =========  ==========  ========  ==========  ============  =============
Run  RTL commit  Stage reached                  WNS (ps)           TNS (ps)   Hold (ps)   Overflow  DRC         Cells         Record
===  ==========  =============================  =================  =========  ==========  ========  ==========  ============  =============
1    76c51ac     synthesis                      n/a                n/a        n/a         n/a       n/a         52,631 synth  synth_1.rst
2    76c51ac+    detailed placement             -192.3             -4,436     not run     not run   not run     50,899        place_1.rst
3    df9fbc0+    detailed placement             +47.0              0          not run     not run   not run     55,107        place_1.rst
4    df9fbc0+    detailed placement             +17.2              0          not run     not run   not run     54,856        place_1.rst
5    df9fbc0+    global route, routing stopped  -210               -7,352     +10.0       0         stopped     54,856        backend_1.rst
6    5be4a2e     placement; tree; global route  +2.2; +0.4; +0.1   0; 0; 0    +7.6; +9.9  0         22,108      50,869        place_6.rst
===  ==========  =============================  =================  =========  ==========  ========  ==========  ============  =============

Runs 2 to 5 were made on working trees between the commits named and the
next one, while the warp and variance stages were being restructured. Run 5 was made on a copy of run 4's placed database, and its detailed
routing was stopped at 80% of the first pass with 26,943 violations.
