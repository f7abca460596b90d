.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration of the block
.. ------------------------------------------------------------------

================================
Nacrite-WVU Integration Notes
================================

1 Hand-off
==========

The block is delivered as one flat hard macro, ``nacrite``, with the views
below. ``make handoff`` writes them to ``build/final/``.

=====================  ===================================================
View                   File
=====================  ===================================================
Layout                 ``nacrite.gds``
Abstract               ``nacrite.lef``
Timing (SS, FF)        ``nacrite_slow.lib``, ``nacrite_fast.lib``
Netlist                ``nacrite.v``
Parasitics (SS, FF)    ``nacrite_slow.spef``, ``nacrite_fast.spef``
Constraints            ``nacrite_func.sdc`` and ``constraints/*.sdc``
=====================  ===================================================

Each Liberty view is written in a session with one corner loaded, from an SDC
without the clock port's driving cell, so that the fast view keeps the fast
clock-to-output and hold at the parent stays visible.

2 Placement at the Parent
=========================

The north edge abuts the depth processor's stream switch. Its pins follow
``constraints/pin_order.txt`` on M5 and are frozen with the outline at RTL
freeze. AHB-Lite, the clocks, the resets and the scan ports are on the west
edge on M4. The east and south edges carry no pins, and the parent may route
over the block only on layers above M9.

3 Clocks and Resets
===================

``clk`` (937.5 ps) and ``hclk`` (2.5 ns) are asynchronous, and the parent
must not time paths between them. Port budgets count from the mean clock
arrival over the block's own registers, so the parent's clock arrival at the
pin should be balanced against the latency that the Liberty view gives. The
stream ports have 375 ps of the core period outside the block and AHB-Lite
1.25 ns of the fabric period.

``rst_n`` may be asserted and released asynchronously and must stay low for
at least four ``clk`` cycles. ``hresetn`` must be released synchronously to
``hclk`` and stay low for at least two ``hclk`` cycles. The effect of each
reset alone is given in the interface datasheet, section 7.1.

4 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, on M9 straps running
north-south, and expects one feed point per rail every 50 um at the parent's
bumps. Its static drop budget is 3% of the supply on each rail. The parent's
own drop adds to it, so the parent's share must be agreed against the
block's measured figure.

5 Test
======

In test, ``test_mode`` is held high and ``scan_en`` selects shift. Both clocks
run at up to 100 MHz in shift mode, with 4.0 ns of each 10 ns period allowed
outside the block on every port. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 13 are on ``clk`` and chains 14 and 15 on
``hclk``. The flop order of each chain is written to
``build/scan_chains.txt``. The SDFHx1 scan flops have only an inverted
output, so a chain inverts its data once per flop, which the chain file
records.
