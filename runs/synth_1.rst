.. ------------------------------------------------------------------
.. synth_1.rst  First full synthesis and the lane count
.. ------------------------------------------------------------------

=====================================
Run 1: First Full Synthesis and LANES
=====================================

The full block with ``LANES`` = 1 was synthesized by ``flow/synth.tcl`` (flat,
LVT, no adder map) at commit 76c51ac. Yosys reported the lines below.

.. code-block:: none

   52631 1.04E+04 cells
    6940 2.02E+03   DFFHQNx1_ASAP7_75t_L
    5625  410.063   BUFx2_ASAP7_75t_L
      28    7.348   ICGx1_ASAP7_75t_L
       5 3.44E+03   fakeram_256x64
       1  343.985   fakeram7_256x32
   Chip area for module '\nacrite': 10394.645280

The first placement of the same RTL (run 2) held 50,899 cells. One lane
therefore comes within 2% of the 50,000-cell estimate. A second lane would
repeat the warp, tap fetch, window, interpolator and variance (about 35,000
of the synthesized cells) and land near 85,000, so ``LANES`` = 1 was chosen.
Only ``LANES`` = 1 is built, and any other value stops elaboration.

The warp came out at about 19,000 cells against the 14,000 of the plan,
because its seven Booth arrays alone take about 7,800 cells and its prefix
adders 3,500. The other units stayed near their estimates.

The outline was derived from this synthesis: 6,714 um2 of cells and
3,862 um2 of macros at 52% give a core of 168.6 x 120.4 um.
