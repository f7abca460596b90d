.. ------------------------------------------------------------------
.. place_6.rst  Placement, clock tree and global route of the block
.. ------------------------------------------------------------------

=============================================
Run 6: Placement, Clock Tree and Global Route
=============================================

Run 6 is the first run of the whole flow from ``make place`` on committed
RTL (5be4a2e), with 8 threads. It is the run that the README's figures come
from.

.. image:: place_6.png
   :width: 600

1 Placement
===========

Placement at SS in ``func``, with scan flops, clock gates, 5% OCV and 28 ps
uncertainty and clocks ideal, meets setup. ``build/reports/place_summary.rpt``:

.. code-block:: none

   worst slack max 2.2
   tns max 0.0
   cells 50869, LVT 50140, RVT 639, SLVT 90 (0.2%)
   utilization west_half    46.0%
   utilization channel      46.2%
   utilization north_strip  48.5%

The stages that the timing budget names were reported by ``make
stage-report`` (``build/reports/place_stages.rpt``):

===========  =========  ==============================================================  ==========
Stage        Endpoints  Worst path                                                      Slack (ps)
===========  =========  ==============================================================  ==========
carry-save   1,530      ``u_warp.recip_r1[5]_reg`` to ``u_warp.project_sum_y[18]_reg``  +201.1
normalize    285        ``lead_shift[0]_reg`` to ``norm_seed[4]_reg``                   +183.9
tap read     768        ``u_tap.skid_valid_reg`` to ``tap_b[24]_reg``                   +303.3
hold enable  28         ``u_reset_sync.stage2_reg`` to ``u_warp.u_diff_gate.u_icg``     +608.9
===========  =========  ==============================================================  ==========

The worst path of the block is in the warp's forward-difference stage
(``hyp_pixel[2]_reg`` to ``u_warp.view[1].component[0].row_start[27]_reg``,
+2.2 ps). The bank channel is at 46.2%, under the 55% of the plan.

2 Clock Tree and Global Route
=============================

Scan stitching gave 16 chains, and the clock tree was built with the SRAM
clock pins hung on the register tree after it. ``build/reports/cts_summary.rpt``
after setup and hold repair at SS and FF:

.. code-block:: none

   hold buffers 1173
   worst slack max 0.4
   worst slack min 7.6
   Clock clk    195.3 setup skew  (u_warp.init_busy_reg 399.4, u_warp view 0 gate 232.1)
   Clock hclk    93.9 setup skew

Global routing on M1 to M7 found no overflow (377,969 um of wire). On the
global-route parasitic estimate the setup slack fell to -50.6 ps on 248
endpoints and hold to -4.5 ps on 75. The repair after global routing sized
cells, added 7 buffers and 75 hold buffers, and left setup at +0.1 ps and
hold at +9.9 ps (``build/reports/route_global.rpt``). The antenna check
found no violation.

3 Project Checks
================

The project's own checks were run on this run's databases and netlists:

.. code-block:: none

   shift_sim: PASS, 16 chains, 6939 flops, longest 446, 459 shifts              (build/scan.v)
   xprop_sim: PASS, task_tready fill_tready cost_tvalid cost_tlast ahb_readyout
              ahb_resp known for 32 clk cycles after rst_n 4 clk and hresetn 2 hclk cycles
                                                                                (build/synth/nacrite.v)
   check_slvt: PASS, SLVT 100 of 52955 cells (0.2%, limit 35%)                  (build/cts.odb)
   refill_bound: PASS, worst 5 cycles from miss to tap read, bound 6            (rtl/tap_fetch.v)

``check_floorplan`` passed on the floorplan and placed databases.

4 Detailed Routing
==================

Detailed routing with 8 threads did not converge and was stopped after three
optimization iterations (55 minutes). The router's own counts:

.. code-block:: none

   iteration 0   Number of violations = 58655
   iteration 1   Number of violations = 22835
   iteration 2   Number of violations = 22108
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   Metal Spacing       68     48      0   2100      0     17      0     10      0
   Short                0    105      1  17779      1      7      0      1      0
   eolKeepOut           0   1080      0     59      0     87      0      7      0

Nearly all violations are M3 shorts and spacing. The grid joins every M2 rail
to every M9 strap that crosses it by a via stack as wide as the 1.6 um strap,
so the M3 to M7 tracks under each strap are cut at every rail, and the M9
straps cover about 60% of the block's width. The stacks were limited to two
cuts a layer (``-max_columns 2`` in ``flow/pdn.tcl``), which leaves 94 um2 of
M3 via pads in the grid, and the flow was started again from the grid as
run 7. The drop of the narrower stacks is not yet measured.

5 Open Points
=============

The clock tree's skew and the routing of run 7 are open. No sign-off timing,
DRC, LVS, power or drop analysis was run on this run.
