.. ============================================================================
.. leak-01.rst  Leakage recovery by threshold swaps on the routed block
.. ============================================================================

=====================================================
leak-01: leakage recovery by threshold swaps
=====================================================

1 Runs
======

The stage ``5_3_leakage`` (``flow/leakage.tcl``) swaps cells to a higher
threshold flavour on the routed database of route-04, between detailed
routing and fill. It was run twice. The layout before the stage was taken
to fill, final database and GDS on its own (``build/flow_pre``) and timed and
powered by the sign-off command (``--only power,slack``), so that both
figures of each pair come from the same command on the same workload.

2 First stage: bounds kept in the flow, lost in sign-off
========================================================

The first stage judged each cell by its worst setup slack over the four
scenes (both modes at SS and FF) against one keep slack, the worst SS setup
before the stage plus one LVT to RVT step (35.4 ps). It swapped 2,253 cells
from SLVT to LVT, 1,020 from SLVT to RVT and 7,239 from LVT to RVT, and its
own timing kept every scene's worst slack. The whole sign-off run on that
layout (signoff-05) passed, with the frozen check's 25 items, but three of
the four bounds moved the wrong way in the command's timing:

======================  ===============  ===============
Figure (sign-off)       Before stage     First stage
======================  ===============  ===============
Setup, func SS (ps)     +32.2            +30.6
Setup, func FF (ps)     +311.4           +305.8
Hold, func SS (ps)      +23.9            +25.6
Hold, func FF (ps)      +7.87            +7.78
Leakage at TT (mW)      0.984            0.950
======================  ===============  ===============

The worst SS path after the stage ran from
``u_solver.u_fit.operand_a[17]`` to ``u_fit.u_mac.partial_high_low[30]``,
and the worst FF path from ``u_solver.u_solve_mem`` to ``u_solver.alu[35]``.
The stage's extraction and the command's were compared endpoint by
endpoint on that layout (sign-off minus stage, setup, functional mode):

::

  SS common 3694 signoff-stage min -4.0 p1 1.3 median 8.0 max 31.5
  FF common 1046 signoff-stage min -6.8 p1 -1.1 median 3.5 max 15.8

The stage's timing is more pessimistic at most endpoints but more
optimistic at a few, by up to 4.0 ps at SS and 6.8 ps at FF, so a path that
it rated safe could become the command's worst. Cells on the FF-critical
SRAM read paths were also judged by their SS slack alone, which is large
there. The hold loss of 0.09 ps came from loads on a hold path whose input
capacitance changed with their flavour.

A first fix (the guard and the cones below) still lost 0.9 ps of setup at
SS and 0.5 ps at FF in the command's timing. Its worst SS path was set
against the same path before the stage, point by point: every cell of the
data path was unchanged, but the capturing flip-flop
``u_fit.u_mac.partial_high_low[27]`` had gone from SDFHx2 LVT to RVT, and
its setup time from 17.74 to 23.08 ps:

::

  before  -17.74 1168.50   library setup time   ... 36.55 slack (MET)
  after   -23.08 1163.07   library setup time   ... 31.29 slack (MET)

The stage kept the cells that the timer's fan-out from the clock ports
reaches, and that fan-out stops at the clock gates, so several hundred
registers behind them had been swapped (441 more RVT flip-flops than
before the stage).

3 Second stage: registers, guard and kept cones
===============================================

The stage now keeps every cell with a pin on a clock net or a sequential
master (15,424 cells). It carries a guard of 7.0 ps, the larger of the two
optimisms, in its keep slack (42.4 ps), and keeps every cell of the fan-in
cone of each endpoint near its scene's worst, together with every load on
those cones' nets: within two LVT to RVT steps and the guard of the worst
setup, and within the guard of the worst hold, in each of the four scenes
(14,065 more cells). The delays and slews of those paths then cannot
change, whichever extraction times them.

::

  LEAKAGE swapped SL-L 1232 SL-R 727 L-R 4967 | func SS setup 25.0/25.0 hold 24.2/24.2 |
    func FF setup 312.6/312.6 hold 8.1/8.1 | shift SS setup 6554.0/6554.0 hold 24.2/24.2 |
    shift FF setup 6774.5/6774.5 hold 8.1/8.1

4 Before and after
==================

The table compares the layout before the stage with the one after the
second stage.

The layout before the stage is route-04 taken to fill and the final
database without it (``build/flow_pre``); the one after is the final layout
of commit ``f391c26``. Both were timed and powered by the sign-off command
(``--only power,slack``), which also gave the split of the leakage by
instance (``power/instances.tsv``).

===================================  =========================  =========================
Figure                               Before                     After
===================================  =========================  =========================
Leakage at TT (mW)                   0.984                      0.967
of which standard cells (mW)         0.082                      0.064
of which SRAMs, estimate (mW)        0.902                      0.902
Total power at TT, workload (mW)     54.89                      54.81
RVT cells, area (um2)                49,081 (70.2%), 8,274.6    54,775 (78.3%), 8,800.3
LVT cells, area (um2)                15,321 (21.9%), 2,095.4    11,586 (16.6%), 1,723.0
SLVT cells, area (um2)               5,555 (7.9%), 596.6        3,596 (5.1%), 443.3
Setup, func, SS / FF (ps)            +32.165 / +311.430         +32.165 / +311.430
Hold, func, SS / FF (ps)             +23.916 / +7.866           +23.916 / +7.866
Setup, shift, SS / FF (ns)           +6.589151 / +6.792336      +6.589151 / +6.792336
Hold, shift, SS / FF (ps)            +23.916 / +7.866           +23.916 / +7.866
===================================  =========================  =========================

Every setup and hold figure of both modes at SS, TT and FF is the same to
the femtosecond. The standard cells' leakage fell by 21%; the total by
1.8%, because the SRAMs' typical-only views give 92% of it. The stage
swapped 1,232 cells from SLVT to LVT, 727 from SLVT to RVT and 4,967 from
LVT to RVT, and took back 74 and 802 at the keep slack; no batch missed a
bound. The frozen check of ``signoff/tamega_alf_leakage.toml`` passed its
25 items against the routed database before the stage:

::

  PASS  frozen       25 of 25 items passed, 124 s
  cells_added 0, cells_removed 0, cells_resized 6926, cells_moved 0, nets_rerouted 0

5 Not checked
=============

The stage judges only the worst slack of each scene, so a path below the
keep slack that a swap reaches only through the slew of a cell outside its
cone could lose slack without moving a worst figure. The guard of 7 ps was
measured on this block's layout and would need measuring again after a
change of the extraction or of the floorplan. The whole sign-off run of the
final layout is signoff-06.
