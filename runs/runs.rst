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
From run 6 on, WNS and hold give the figures after placement, after the
clock tree and last on the global-route estimate (run 6) or from the whole
sign-off run (runs 7, 9, 10, 13 and 15), ``make checks`` (run 14) or the routed database (run 12), where hold is the worst of SS and FF. DRC
is the detailed router's count, and for sign-off runs also the number of
deck rules that stock blocks do not break. Flow commit is the commit of
the scripts that the run used.

===  ==========  ===========  ===========================  =====================  ========  ===========  ========  ==========  ============  ==========================
Run  RTL commit  Flow commit  Stage reached                WNS (ps)               TNS (ps)  Hold (ps)    Overflow  DRC         Cells         Record
===  ==========  ===========  ===========================  =====================  ========  ===========  ========  ==========  ============  ==========================
1    76c51ac     76c51ac      synthesis                    n/a                    n/a       n/a          n/a       n/a         52,631 synth  synth_1.rst
2    76c51ac+    76c51ac+     detailed placement           -192.3                 -4,436    not run      not run   not run     50,899        place_1.rst
3    df9fbc0+    df9fbc0+     detailed placement           +47.0                  0         not run      not run   not run     55,107        place_1.rst
4    df9fbc0+    df9fbc0+     detailed placement           +17.2                  0         not run      not run   not run     54,856        place_1.rst
5    df9fbc0+    df9fbc0+     routing, stopped in pass 0   -210                   -7,352    +10.0        0         26,943      54,856        backend_1.rst
6    5be4a2e     5be4a2e      routing, stopped at iter. 2  +2.2; +0.4; +0.1       0; 0; 0   +7.6; +9.9   0         22,108      50,869        place_6.rst
7    5be4a2e     e3d17d0      whole sign-off, FAIL         +2.2; +0.4; +9.5       0; 0; 0   +7.6; +0.2   0         2; 2 rules  53,015        route_7.rst, signoff_7.rst
8    5be4a2e     f8ef314      routing, stopped             n/a                    n/a       n/a          n/a       n/a         n/a           signoff_9.rst
9    5be4a2e     36a7d45      whole sign-off, FAIL         not kept; +1.0; +17.7  0; 0; 0   +10.0; +0.2  0         0; 0 rules  52,945        signoff_9.rst
10   5be4a2e     14cbb9a      whole sign-off, PASS         +0.5; +0.4; +15.7      0; 0; 0   +10.0; +0.7  0         0; 0 rules  53,195        signoff_10.rst
11   5be4a2e     14cbb9a+     ECO trial, stopped           n/a                    n/a       n/a          n/a       n/a         53,198        signoff_10.rst
12   5be4a2e     13ee8cd      routing, not finished        +0.5; +0.5; +15.4      n/a       +14.8; +0.3  0         0; n/a      n/a           signoff_13.rst
13   5be4a2e     1a4211c      whole sign-off, PASS         +0.5; +0.5; +14.7      0; 0; 0   +9.9; +6.6   0         0; 0 rules  53,227        signoff_13.rst
14   5be4a2e     128dc5d      checks, FAIL (check-parent)  +0.5; +0.5; +8.8       n/a       +9.9; +0.7   0         n/a         53,237        signoff_15.rst
15   5be4a2e     1b61d0e      whole sign-off, PASS         +0.5; +0.5; +8.8       0; 0; 0   +9.9; +7.0   0         0; 0 rules  53,238        signoff_15.rst
16   5be4a2e     ffaf5d0      whole sign-off, PASS         +0.5; +0.5; +7.1       0; 0; 0   +9.9; +6.8   0         0; 0 rules  53,240        signoff_16.rst
17a  f2093a7     22c7f7d      route stopped, 83 markers    -0.3; n/a; n/a         n/a       n/a          0         n/a         54,855        release_1.1.rst
17   f2093a7     e31e5fd      sign-off PASS, seeds FAIL    -0.3; 0.0; +23.2       0; 0; 0   +10.0; +7.3  0         s2+s3 FAIL  54,855        release_1.1.rst
18   f2093a7     3f17bbc      whole sign-off, PASS         -0.3; 0.0; +23.2       0; 0; 0   +10.0; +7.3  0         0; 0 rules  54,855        release_1.1.rst
19   8650440     3f17bbc      whole sign-off, PASS         +4.0; +0.4; +9.2       0; 0; 0   +10.0; +8.0  0         0; 0 rules  54,711        release_1.1.1.rst
20   8650440     6dcaac4      make signoff, PASS           +4.0; +0.4; +9.2       0; 0; 0   +10.0; +8.0  0         0; 0 rules  54,711        release_1.1.2.rst
===  ==========  ===========  ===========================  =====================  ========  ===========  ========  ==========  ============  ==========================

Runs 2 to 5 were made on working trees between the commits named and the
next one, while the warp and variance stages were being restructured. Run 5
was made on a copy of run 4's placed database, and its detailed routing was stopped at 80% of the first pass with 26,943 violations.
Run 17a, the first route of run 17, copied via stacks to all eight strap
crossings over bank edges and was stopped after 1 h 56 min of detailed
routing with 83 markers that stubborn-tile iterations did not clear. Run
17 leaves out the four at the banks' pin edges and was built from
synthesis at 8 threads; its sign-off run and release run passed, but drc
seeds 2 and 3 fail at the copied stacks on the src1 banks' east edge
(``release_1.1.rst``, section 6).
Run 18 (release 1.1) puts those stacks at the strap's centre with the
patches that pdngen draws between their pads; it was built from synthesis
by ``make signoff`` on a clean clone of 3f17bbc, repeating run 17's
placement after scan cell for cell. Its whole sign-off run passed at
commit f61558e and its release run at 6c74995, and twelve drc runs (the
default sample and eleven seeds) passed (``release_1.1.rst``, sections 1
and 6).
Run 19 (release 1.1.1) is release 1.1's flow on the RTL of commit 8650440,
which abandons a data phase that ends at an edge sampling ``hresetn`` low.
It was built from synthesis by ``make signoff`` on a clean clone of
8650440, which stopped at ``check-parent`` because that clone's committed
views were run 18's. With run 19's views committed, its whole sign-off run
passed at commit 31be682 and its release run at 3f552bf; ``check-parent``
still fails on two ports by up to 0.08 ps (``release_1.1.1.rst``, sections 1
and 4).
Run 20 (release 1.1.2) is one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit 6dcaac4, whose minimum-delay views give each data
input its net's effective capacitance for the SDC's driving cell. It
repeated run 19 from synthesis: the synthesized netlist, every database and
the final netlist and DEF are byte for byte run 19's, and the GDS and SPEF
differ only in their date stamps. It passed end to end, ``check-parent``
included, in 1 h 53 min 15 s (``release_1.1.2.rst``, sections 1 and 4).
Run 11 used run 10's routed database and a scratch copy of ``flow/eco.tcl``
with a 5 ps hold margin. Run 12 tried the new clock tree with a 15 ps hold
margin at the tree and global route and was stopped after routing, since
that margin took 2,328 hold buffers; its routed figures were read on
parasitics extracted outside the flow. Run 13 built the routed database at
flow commit c2b4f05 and its ECO, finish and views at 1a4211c.
Run 14 rebuilt from the supply grid with the narrower SRAM via stacks; its
``make checks`` stopped at ``check-parent`` (0.7 ps of hold at FF on a scan
input), so its figures are those of ``make checks`` and no whole sign-off
run was made on it. Run 15 is run 14's routed database with one more
change in the ECO stage's list; its placement and tree reports equal run 13's.
Run 15's GDS was also checked by 62 more drc runs of the command, one seed
each, and rebuilt from a clean clone in one ``make signoff`` of 2 h 27 min
(``signoff_15.rst``, sections 2 and 5).
Run 16 is run 15's routed database with the ECO stage, views and checks of
commits db5f6fa and ffaf5d0 (release 1.0.1). Its first ECO attempt stopped
in the third repair session, which could not replay a change list naming
``u_depth.wdata\[25\]_reg`` (the change lines were read as Tcl lists,
which drop the database's backslashes); the lines are now split at white
space, and the stage was run again from its first session. Before the
views were fixed, four sets of trial views were made and timed by the
parent check on run 15's final database (``signoff_16.rst``, section 3);
they were not released. Run 16's GDS was also checked by 52 drc runs of the
command, one seed each, and rebuilt from a clean clone of commit 0a7abea in
one ``make signoff`` of 3 h 18 min (``signoff_16.rst``, sections 4 and 6).

RTL Freeze
==========

The RTL is frozen at commit 5be4a2e, on which run 10 signed off. The north
pin order (``constraints/pin_order.txt``, interface datasheet section 1.1)
and the outline (core 169.722 x 121.230 um, die 174.042 x 125.550 um, held
in ``flow/settings.tcl`` as ``core_size``) are frozen with it. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. Two such changes were made: commit
f2093a7, the metal revision byte of the ID register, from the review of the
release 1.1 plan (no metal-only fix was possible), and commit 8650440, which
abandons a data phase that ends at an edge sampling ``hresetn`` low, from a
failing case (a held-register write cut by ``hresetn`` stored the bus data
of the reset edge).

