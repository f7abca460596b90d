.. ------------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ------------------------------------------------------------------

=====================
Nacrite-WVU Review
=====================

The block plan was reviewed against the requirements before design work by
working concrete cases through it, and a second reading of the plan added
cases S1 to S6. Each finding below gives the failing case, its severity, the
change that answers it and the testbench run (``+test=NAME`` of
``tb/nacrite_tb.sv``) or flow run that covers it. Section 3 gives the status
of every row with the run that last showed it.

1 Findings of the Plan Review
=============================

The table below holds findings R1 to R11.

=====  ========  ========================================================  ===========================================================  ==============================
ID     Severity  Failing case                                              Fix                                                          Covered by
=====  ========  ========================================================  ===========================================================  ==============================
R1     high      A reset of one domain during a commit leaves the          Four-phase level handshake with both levels reset to 0,      ``commit``, ``core_reset``,
                 request and acknowledge out of step, so later tasks run   held registers without reset, task count in Gray code        ``fabric_reset``
                 with stale terms, and a core reset makes the Gray task    taken only when two samples agree
                 count read as 7
R2     high      After a new tile or a core reset, a first footprint       Valid bit per window slot, cleared at reset, at task start   ``window``, ``core_reset``
                 inside the old window hits on stale features              and on any fill to the view's banks
R3     high      A transfer completes on the wrong side of a reset edge:   ``hresetn`` used directly by the fabric side; stream         ``fabric_reset``,
                 the first AHB write after ``hresetn`` is lost, or a       readies and valids are flops cleared on the edge that        ``core_reset``
                 task is accepted after ``rst_n`` falls and then cleared   resets the logic behind them (see S6)
R4     high      Moving a window origin after a partial refill relabels    Column x lives in slot x mod 4 with its own tag, and a       ``window``; refill-bound
                 slots, so column 12 is read as column 15                  miss refills only its missing column pairs                   check in the flow
R5     high      A fill accepted during a task replaces words that the     A tile is full from its ``fill_tlast`` until the task that   ``order``
                 task still reads, or a task reads unwritten words         reads it has sent its last vector (see S1)
R6     high      A miss in one view lets the views of a vector drift       One registered hold for every stage from the sequencer to    ``window``, ``backpressure``
                 apart, and a read stopped by ``ce_in`` returns X          the tap read with a skid entry, view and pixel carried in
                                                                           every stage, SRAM data captured in the cycle after a read
R7     medium    A value taken at issue is used 16 or more cycles later,   ``u_ref`` read by the carried pixel index, and the           ``edges`` (case ``refpix``),
                 after the next pixel or a configuration copy has          configuration copied only with nothing accepted or in        ``commit``
                 replaced it                                               flight
R8     medium    The cost buffer cannot hold the eleven vectors in flight  An almost-full buffer raises the same hold as a miss, so     ``backpressure``; cell count
                 when issue stops only at the sequencer                    the buffer covers only the unheld stages                     of ``cost_out`` at synthesis
R9     high      The cycle budget assumed an 85 ps flop, while an LVT      Flops and datapath mapped LVT first, logic and wire          sign-off run 10, setup at SS
                 scan flop takes 111 ps and the OCV 65 ps more             budgeted at 733 ps, multiplies split carry-save and add      in ``func``
R10    medium    The bank channel was packed to 65 to 75%                  Variance accumulator moved to the north strip                run 10, channel utilization
                                                                                                                                        and global route
R11    medium    Port delays counted from the port registers' own mean     Port delays set with ``at_mean_arrival`` after the tree      sign-off run 10, sdc and
                 turn 375 ps into 345 ps                                                                                                clocks items
=====  ========  ========================================================  ===========================================================  ==============================

2 Findings of the Second Plan Review
====================================

Cases S1 to S6 were found by a second reading of the plan. Each held for the
plan as written and was settled in the interface specification.

=====  ========  ========================================================  ===========================================================  ==============================
ID     Severity  Failing case                                              Fix                                                          Covered by
=====  ========  ========================================================  ===========================================================  ==============================
S1     high      Fills for tile B follow tile A's without a pause while    A tile is full from its ``fill_tlast`` and takes no beat     ``order``
                 task A has not started, and overwrite tile A              until its task has finished, so each fill serves one task
S2     high      An AHB write to a held register during a pending commit   Such a write gets the two-cycle ERROR response and changes   ``ahb``, ``commit``
                 waits for the core, which may never finish, and locks     nothing, and no transfer ever waits for the core domain
                 the fabric bus
S3     high      A commit copies new terms while an accepted task waits    A task is in flight from acceptance to its last vector,      ``commit``
                 for its fills, or in the cycle that the task starts       and no task is accepted while a commit waits
S4     medium    At a one-pixel hypothesis step every vector misses in     The supported step is 1/4 pixel per hypothesis along the     ``workload``
                 both views, and serial refills take 10 cycles a vector    epipolar line, and the workload runs at that step. Refills
                                                                           of the two views still run one after the other
S5     high      A warped point outside the source tile, a negative        Outside taps read zero without a bank access, truncation is  ``edges``
                 coordinate or Z at or below zero has no defined result    toward minus infinity, and Z at or below zero is outside
S6     high      ``rst_n`` gates the stream readies and valids             ``rst_n`` is synchronized on both edges and the readies and  ``core_reset``
                 combinationally, so they change between clock edges       valids are cleared on the clock edge that resets the logic
                 inside the stream switch's setup window                   behind them
=====  ========  ========================================================  ===========================================================  ==============================

3 Findings of the Release 1.1 Review
====================================

Release 1.1 adds spare cells, revision cells and metal-only changes
(specification, sections 7.4 to 7.6, and the stacks of section 8). Those
sections were reviewed against the requirements before they were built,
looking for faults between the spare grid, the macros, rows and grid, the
ties and scan, the revision cells and the AHB-Lite read path, and what a
metal change may touch. The table below holds findings M1 to M12.

=====  ========  ========================================================  ===========================================================  ==============================
ID     Severity  Failing case                                              Fix                                                          Covered by
=====  ========  ========================================================  ===========================================================  ==============================
M1     high      A metal-only fix is released on the router's count        The stage's copy gets a ``signoff run --only`` of timing at  scratch ECOs (a) and (b)
                 alone, so a spare 14 um away in a warp path misses        SS and FF in both modes, routing, antenna, DRC, LVS and
                 setup, or the deck, LVS or an antenna fails unseen        equivalence, with its own ``--out``
M2     high      A spare flop on the ungated clock keeps capturing while   Each spare flop takes the clock net that most registers      ``flow/spares.tcl``; clock
                 its stage is held on a miss, and one beside the AHB       within 15 um use before the tree is built, gated nets        table of the run record
                 registers gets ``hclk`` for a core fix                    included
M3     high      Tie repair, the tie sweeps or synthesis drop the unused   Both ties kept in the RTL, set dont-touch from global        ``flow/spares.tcl``; scratch
                 tie of a revision bit, so no metal change can set the     placement, skipped by the sweeps; the spare stage stops if   ECO (a)
                 bit                                                       a pair is missing
M4     medium    A spare flop balanced against the ungated leaves is       Answered by M2, the spare is a sink of its neighbours'       scratch ECO (b), hold at FF
                 clocked early against its gated neighbours and a fix      gated tree; a fix is timed at FF before release
                 misses hold at FF
M5     medium    A used spare flop stays off the chains, so the block is   A fix joins the flop's SE to ``scan_en`` and its SI into     specification 7.4
                 no longer full scan, and unused spares add faults that    the nearest chain of its clock in the same change; unused
                 no pattern detects                                        spare faults are left out of coverage
M6     medium    Equivalence finds 190 registers that the synthesized      Structure and equivalence tried early on run 16's final      trial on run 16; release 1.1
                 netlist lacks, or timing calls the tied inputs            netlist with spares inserted; the whole sign-off run judges  sign-off run
                 unconstrained, late in ``make signoff``                   the rest
M7     medium    The group table reads as area per cell, which puts the    The table gives each row's area; the spare share is          ``make check-spares``
                 spares above 3%                                           measured from the database
M8     medium    The 15 um reach is shown to lattice points, while a fix   The stage measures every logic cell against the legalised    ``flow/spares.tcl``; ``make
                 uses legalised cells that moved                           groups and stops above 15 um; the final database is          check-spares``
                                                                           measured again
M9     medium    A stack copied to a strap that overhangs a bank edge      Only the stack rows at the stripes are copied, with the      ``make check-stacks``; drc
                 lands past the end of the M4 stripe                       patches pdngen draws, at the strap's centre or moved in      seeds 2, 3 and ten more,
                                                                           until cuts and pads lie on the stripe (run 17's copies at    ``grid`` and ``ir`` on
                                                                           the overlap's middle broke V8 and M8 rules)                  release 1.1
M10    medium    Spare cells and their clock load add area and power that  Bounded at 1.5 to 3% of the cell area and about 3% of the    area and power of release 1.1
                 serve no function of the base layers                      clock sinks, for metal-only fixes
M11    low       With every revision bit on a tie, timing sees a constant  The revision ECO copy times that path with bit 0 on its      scratch ECO (a), timing at SS
                 and never times the ID read path that a revision makes    TIEHI                                                        and FF
                 live
M12    low       The plan lets a metal change rewire M1 while signals      A change routes on M2 to M7 with M1 only for pin access,     specification 7.4 and 7.6
                 route on M2 to M7, and the group prose differs from its   and the prose names the table's cells
                 table
=====  ========  ========================================================  ===========================================================  ==============================

4 Status
========

The table below gives the state of each row after run 10, the whole sign-off
run that passed on the frozen RTL (``runs/signoff_10.rst``), with the run
that showed it. Bench runs are the 12 runs of that sign-off run's bench
check, which all passed.

=====  ============================================================================
ID     Status
=====  ============================================================================
R1     passed in ``commit``, ``core_reset`` and ``fabric_reset``
R2     passed in ``window`` and ``core_reset``, and in gate simulation of the
       synthesized and final netlists from three random starts and all ones
       (run 10, 24 of 24)
R3     passed in ``fabric_reset`` and ``core_reset``
R4     passed in ``window``; refill bound 5 cycles (``scripts/refill_bound.py``)
R5     passed in ``order``
R6     passed in ``window`` and ``backpressure``
R7     passed in ``edges`` (case ``refpix``) and ``commit``
R8     passed in ``backpressure``; ``cost_out`` 1,784 cells at synthesis
R9     met in sign-off run 10 with extracted parasitics, setup +15.7 ps at SS
R10    met in run 10, channel at 46.5%, global route without overflow
R11    met in sign-off run 10, port budgets passed and ``port_skew_ns`` is
       28.0 ps against 47 ps
S1     passed in ``order``
S2     passed in ``ahb`` and ``commit``
S3     passed in ``commit``
S4     passed in ``workload``, 3.70 cycles a vector against 7.72
S5     passed in ``edges``
S6     passed in ``core_reset``
=====  ============================================================================
