.. ------------------------------------------------------------------
.. signoff_7.rst  First whole sign-off run, on run 7's routed block
.. ------------------------------------------------------------------

=========================================
Run 7: First Whole Sign-off Run
=========================================

Run 7's detailed routing ended after 64 iterations with two M4 spacing
markers. Its final database, GDS and netlist (``make handoff``, RTL commit
5be4a2e, flow commit d33b27c) then went through one whole ``signoff run
signoff/nacrite.toml -j 6``, which took 15.5 minutes. The verdict was SIGNOFF
FAIL, with 22 checks passed and structure, crossings, routing, drc, clocks,
electrical and record failed.

1 Passed
========

Timing passed in both modes at SS, TT and FF with extracted parasitics.
Equivalence, the RTL match, LVS, gate-level simulation (24 runs), the bench,
coverage, mutants, power and IR drop passed too.

======================================  ==============
Figure                                  Run 7
======================================  ==============
Setup slack, ``func`` at SS             +9.5 ps
Hold slack, ``func`` at FF              +0.2 ps
Hold slack, ``func`` at SS              +11.8 ps
Port skew (``port_skew_ns``)            16.0 ps
Clock skew (``clock_skew_ns``)          46.2 ps
Power on the workload (TT)              52.7 mW, 34.6 mW of it in the macros
Static IR drop (limit 3%)               1.49% (10.4 mV, VSS)
Lines and branches covered              100%, 99.6%
Placed cells                            53,015
Signal wire                             256,768 um, 511,438 vias
======================================  ==============

2 Failed
========

The report's failing lines and their causes:

.. code-block:: none

   FAIL  structure    fail unread_input: 21 unread inputs not listed under [[allow]]
   FAIL  electrical   fail slew/func/SS: 41 pins over; worst u_warp.diff_carry[93]_reg/D 0.4577 ns (at most 0.32)
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
   FAIL  crossings    fail synchroniser/u_config.commit_request_reg: ... stage 1 of 2
                      (u_config.u_count_sync.stage1[7]_reg) must feed one flip-flop of its own clock and
                      nothing else, and feeds scan_out[15], u_config.count_seen[7]_reg
   FAIL  clocks       fail slew/func/TT: 64.275 ps (at most 60), u_warp.recip_r1[1]_reg/CLK; 7 of 6941 pins over
   FAIL  routing      fail rules/Metal_Spacing/M4: 2 ... inst:u_src0_even.u_macro and src0o_rdata[0] at 115.150 44.184 um
   FAIL  drc          fail rule/M8.L.1: 12 of 'Minimum feature length of M8 : 40nm' at (109.37, 123.40) ...
                      fail rule/V8.W.1: 24 of 'Exact width of a V8 instance' at (109.38, 123.37) ...
   FAIL  record       fail listed: 14 figures are not in runs/signoff.csv

=============  ==========================================================  ==========================================
Check          Cause                                                       Fix (run 9)
=============  ==========================================================  ==========================================
structure      HBURST, HPROT, HTRANS[0] and reserved task bits 63 to 51    ``[[allow]]`` entry with the interface's
               are unread, as the interface states                         reason
electrical     Slew on long prefix-adder generate nets and the             ``repair_design`` on the extracted wires
               forward-difference carries, over the placement estimate     in a new ECO stage (``flow/eco.tcl``)
port_buffers   The RTL leaves ``scan_in`` unread, so no port buffer was    Scan stitching puts a buffer beside each
               made, and repair buffered 15 of the 16 inputs by chance     ``scan_in`` port
crossings      Chain 15 ended on a Gray-count synchronizer's first stage,  The first-stage pattern covers bus bits
               because the pattern ``*.stage1_reg*`` missed bus bits       (``*_sync.stage1*``)
clocks         Branch points that fall on a bank or ``u_ref`` are          Clock buffers more than 10 um from their
               legalized beside the macro, up to 57 um from their loads,   loads' centroid move there after the tree
               and the leaf behind ``u_ref`` slews 64 ps at TT
routing        The upper banks' lowest pin lies 48 nm above the bank       0.144 um gap between stacked banks
               edge, and M4 needs 72 nm to the wide obstruction below
drc            The M8 strap on the top core edge was clipped to half       M8 straps start on the fourth rail, so
               width and its V8 array merged with the top rail's stack     none lands on the top edge
record         No whole run had been recorded                              ``--record`` on the next whole run
=============  ==========================================================  ==========================================

The deck ran on 47 of the die's 234 windows, so DRC on the other windows
was not run. The rules that stock ASAP7 blocks also break gave 27,109
markers, which are not judged. Hold at FF (+0.2 ps) has almost no margin,
so the ECO stage repairs hold again on the extracted wires with a 4 ps
margin.
