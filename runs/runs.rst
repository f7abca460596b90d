.. ------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ------------------------------------------------------------------

==========
Flow Runs
==========

Every run that decided something is listed below, failed ones too, with a
record of its own where one was written. Timing is at SS in ``func`` with
5% OCV and 28 ps uncertainty. WNS and TNS after placement are with ideal
clocks. Cells are placed instances without fill and taps unless noted.
Runs 6 and 7 give the figures after placement, after the clock tree and after repair on
the global-route estimate, in that order. DRC is the detailed router's own
violation count, since no deck was run. Run 7 uses the grid of commit
e3d17d0 on the RTL of 5be4a2e.

===  ==========  ===========================  ================  ========  ===========  ========  =======  ============  =============
Run  RTL commit  Stage reached                WNS (ps)          TNS (ps)  Hold (ps)    Overflow  DRC      Cells         Record
===  ==========  ===========================  ================  ========  ===========  ========  =======  ============  =============
1    76c51ac     synthesis                    n/a               n/a       n/a          n/a       n/a      52,631 synth  synth_1.rst
2    76c51ac+    detailed placement           -192.3            -4,436    not run      not run   not run  50,899        place_1.rst
3    df9fbc0+    detailed placement           +47.0             0         not run      not run   not run  55,107        place_1.rst
4    df9fbc0+    detailed placement           +17.2             0         not run      not run   not run  54,856        place_1.rst
5    df9fbc0+    routing, stopped in pass 0   -210              -7,352    +10.0        0         26,943   54,856        backend_1.rst
6    5be4a2e     routing, stopped at iter. 2  +2.2; +0.4; +0.1  0; 0; 0   +7.6; +9.9   0         22,108   50,869        place_6.rst
7    5be4a2e     routing, iter. 37 running    +2.2; +0.4; +1.2  0; 0; 0   +7.6; +10.0  0         2        50,869        route_7.rst
===  ==========  ===========================  ================  ========  ===========  ========  =======  ============  =============

Runs 2 to 5 were made on working trees between the commits named and the
next one, while the warp and variance stages were being restructured. Run 5
was made on a copy of run 4's placed database, and its detailed routing was stopped at 80% of the first pass with 26,943 violations.
