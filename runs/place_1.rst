.. ------------------------------------------------------------------
.. place_1.rst  Placement timing closure in the RTL
.. ------------------------------------------------------------------

=====================================
Runs 2 to 4: Placement Timing Closure
=====================================

The full block was placed by ``make place`` at SS in ``func`` with scan flops,
clock gates, 5% OCV and 28 ps uncertainty, clocks ideal. The bar is a worst
slack no worse than -47 ps (5% of the period).

Run 2 missed by 145 ps. Its worst paths per unit, before and after repair,
pointed at three RTL stages:

.. code-block:: none

   seq_stage[1]_reg -> u_hyp.read_offset[20]_reg      -488.3 -> -172.9 ps
   init_last_reg -> u_warp...row_start[35]_reg        -309.8 ps before repair
   u_warp.project_sum_x[7]_reg -> wp_c1_in_reg         -188.0 ps before repair

The hypothesis offset was a shift-and-add multiply inside the read stage, so
it was moved into carry-save form across the stage boundary. The warp's
forward-difference adder had a five-way operand select in front of it, and
that stage was restructured. The last warp stage added the source origin and
compared the column in one cycle, so the origin is now folded into the
carry-save step ahead of the final adder. Nothing in the constraints
changed.

The table below shows the result.

======  ========  ========  ==============  ====================  ======
Run     WNS (ps)  TNS (ps)  Placed cells    West / channel / N    SLVT
======  ========  ========  ==============  ====================  ======
2       -192.3    -4,436    50,899          44.1 / 47.4 / 48.8%   3.9%
3       +47.0     0         55,107          45.3 / 48.1 / 50.4%   0%
4       +17.2     0         54,856          45.0 / 48.7 / 50.2%   1 cell
======  ========  ========  ==============  ====================  ======

Run 4's worst path per unit, from ``build/reports/place_units.rpt``:

.. code-block:: none

   u_warp    hyp_pixel[2]_reg -> u_warp.view[1].component[1].row_start[25]_reg   +17.2
   tap read  project_sum_y[12] -> wp_r1_in_reg                                   +39.2
   u_hyp                                                                        +87.7
   u_interp  carry-save tree                                                    +115
   clock-gate enables (hold enable)                                             +548.7

The bank channel stays at 48.7%, under the 55% of the plan. A run that left
``scan_en`` and ``test_mode`` free through timing repair reported scan-enable
paths as worst (-125.9 ps) and was discarded. They are now freed only for
electrical repair, so the scan-enable tree is still buffered.
