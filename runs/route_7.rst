.. ------------------------------------------------------------------
.. route_7.rst  Detailed routing with narrowed grid via stacks
.. ------------------------------------------------------------------

=========================================
Run 7: Routing with Narrowed Grid Stacks
=========================================

Run 7 repeats run 6 from the power grid on, with the rail-to-M9 via stacks
limited to two cuts a layer (``-max_columns 2`` in ``flow/pdn.tcl``, commit
e3d17d0). Placement, scan and the clock tree gave the same figures
as run 6 (+2.2 ps placed, +0.4 ps setup and +7.6 ps hold after the tree,
1,173 hold buffers), because the grid's via shapes do not enter placement. Global routing found no
overflow, and repair on its estimate took setup from -43.2 ps to +1.2 ps and
hold from -1.5 ps to +10.0 ps.

Detailed routing with 8 threads now converges. The router's counts, against
run 6:

==========  ==================  ==================
Iteration   Run 6 violations    Run 7 violations
==========  ==================  ==================
0           58,655              13,593
1           22,835              1,921
2           22,108              1,345
3           stopped             48
4 to 6                          3, 3, 8
7 and on                        2 (M4 metal spacing)
==========  ==================  ==================

From the eighth iteration on, the router kept two M4 metal-spacing
violations, with 256,768 um of signal wire, and was still iterating when
this record was written.

After iteration 0 the M3 shorts fell from 17,779 to 528. Each iteration took
about 10 minutes, against 15 to 17 in run 6.

Not run at the time of this record: the end of detailed routing and the
repair of the two spacing violations, fill, the
final database, parasitic extraction, GDS, the hand-off views and every
sign-off check on the routed block. The static drop of the narrower stacks
is not measured.
