.. ============================================================================
.. place-01.rst  First placement of the RTL at L = 18
.. ============================================================================

================================================
place-01: first placement of the RTL at L = 18
================================================

1 Run
=====

The run took the first RTL of the complete block at L = 18 through
synthesis, floorplan, macros, taps, power grid, pins, scan swap, global
placement, design repair, detailed placement and setup repair, with
``make place`` and ``make record RUN=place-01``. Timing is at SS with the
5% and 10% derates, 27 ps of setup uncertainty, scan flip-flops and clock
gates in place and ideal clocks. The RTL was that of the working tree at
commit 01e6335, with the units then in progress. Its picture was not kept;
``runs/place-02.png`` shows the same floorplan one solver edit later.

2 Synthesis
===========

Synthesis gave 62,205 cells (9,194 um2 without the macros), of which 14,374
are flip-flops, against the planned 50,000 cells and 8,000 um2. The cells of
each unit are listed below.

================  ======  =======  ======  ========
Unit              Copies  Cells    Flops   Area um2
================  ======  =======  ======  ========
u_solver          1       25,632   3,903   3,449.8
u_lane            18      18,710   3,222   2,687.8
u_win             1       5,776    2,719   1,101.1
u_fold            1       5,057    2,385   989.2
top level glue    1       2,482    0       125.0
u_smp_if          1       1,583    676     283.4
u_esao            1       930      300     156.4
u_seq             1       752      558     175.0
u_res_if          1       539      211     84.7
u_cfg_sync        1       463      236     81.7
u_ring            1       270      156     57.3
reset stages      2       11       8       2.5
================  ======  =======  ======  ========

One lane holds 1,039 cells, so L = 27 would add about 9,400 cells and take
the block further from 50,000. The solver alone holds 41% of the cells.
Synthesis gave 70.4% RVT, 18.1% LVT and 11.5% SLVT cells.

3 Floorplan
===========

With the SDFH cells counted, the scan netlist is 10,241.8 um2, and with the
6,701.4 um2 of macros at 54% the core is 217.08 x 144.72 um inside a die of
219.24 x 146.88 um. The seven macros stand as the floorplan table of the
plan gives them, the unit channels are 25.0 um wide, and the pins stand in
the order of ``flow/pin_order.txt``. All 14,374 flip-flops became SDFH.
Utilization is 54.31% at the floorplan (taps included) and 55.06% placed.

4 Timing
========

Global placement ended at an overflow of 0.0988 with a worst slack of
-36.7 ps. Setup repair then took the worst slack from -44.4 ps to +17.6 ps,
with 13,524 threshold swaps among 15,737 resized cells, 426 buffers added and
691 removed. The placed design meets 889 ps with 23.9 ps to spare. The
worst paths before and after repair are listed below.

==========  ======  =====================================================  ========================================
Stage       Slack   Path                                                   Logic
==========  ======  =====================================================  ========================================
global      -36.7   u_solver.u_esao_engine.component[1] to rate_term[19]   19 cells, AO32, full adders
global      -11.0   u_solver.u_fit.q_file[6][4] to q_centre[9]             12 cells, full adders
placed      +23.9   u_solver.u_fit.operand_a[2] to u_mac.partial_low_high  19 cells, 4 full adders
placed      +25.5   u_lane[11].u_lane.right[8] to partial_high[14]         19 cells, 6 full adders, 6 majority
placed      +30.7   u_solver.u_esao_engine.entry_count[0][0] to            22 cells, 6 full adders
                    whole_count[25]
==========  ======  =====================================================  ========================================

Hold at the ideal clocks is -7.5 ps (port registers of the sample bus, which
take the input at 0 ps); hold is repaired after the clock tree. The placed
design holds 68.4% RVT, 21.9% LVT and 9.7% SLVT cells.

5 Checks
========

The checks of the placed design and their results are listed below.

===============================================  ====================================
Check                                            Result
===============================================  ====================================
Constraints, exceptions, macros, supplies        pass; 16 scan inputs reach no path
                                                 until the chains are stitched
Floorplan and scan                               pass
Threshold mix                                    pass
Utilization of the floorplan (54 +- 1.5%)        pass, 54.31%
Early sign-off on the placed DEF                 SIGNOFF PARTIAL, 5 of 5 groups pass
===============================================  ====================================

The equivalence of the placed netlist was proved on the rebuild of place-02.
Routing, the clock tree, hold and the drop analysis were not run.
