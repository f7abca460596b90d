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

3 Open Points
=============

The tree builder takes the 28 clock gates as macro sinks and clocks them
about 230 ps after the root, against 180 to 400 ps for the registers, so
``clk`` shows 195 ps of setup skew between ``u_warp.init_busy_reg`` and a warp
clock gate. A trial with ``-balance_levels`` gave the same figure
(198.1 ps), so the gates need a tree of their own or useful skew by hand. Detailed routing, the
final database and the sign-off run follow in this run's continuation, and
their figures are not in this record.
