.. ------------------------------------------------------------------
.. backend_1.rst  First back-end trial on the placed block
.. ------------------------------------------------------------------

===================================
Run 5: First Back-End Trial
===================================

Scan stitching, the clock tree, global routing and detailed routing were
tried on a copy of run 4's placed database with 4 threads.

========================  ==========================================================
Stage                     Result
========================  ==========================================================
Scan                      6,810 flops, 14 ``clk`` chains of 436 to 437 and 2 ``hclk``
                          chains of 348 to 349, no lockup latch, 693 buffers (mostly
                          the ``scan_en`` tree), 47 s
Clock tree                ``clk`` latency 178 to 434 ps, ``hclk`` 95 to 210 ps
Repair after the tree     setup -205 to -171 ps (TNS -7,352), hold +8.0 ps with
                          1,230 hold buffers, 4 min 35 s
Global route              0 overflow, 379,826 um
Repair on route estimate  setup -210 ps, hold +10.0 ps with 73 more buffers
Detailed route            stopped after 35 minutes at 80% of the first pass with
                          26,943 violations
========================  ==========================================================

The setup loss after the tree comes mostly from the SRAM clock pins: the
``u_src1_odd`` macro was hung on a leaf 35 um away and is clocked about 100 ps
after the registers. Its read path and the hold buffers on its inputs both
pay for that. Hanging the SRAM clock pins one level up the tree is the next
step. Detailed routing was not judged: the run was stopped to free the cores,
and the first pass of the ASAP7 router normally leaves many violations.

Not run: detailed routing to the end, DRC, parasitic extraction, hand-off
views and any sign-off timing.
