.. ============================================================================
.. grade-01.rst  The 1.2 GHz grade: path classes, first layout and threshold plan
.. ============================================================================

=========================================================================
grade-01: the 1.2 GHz grade, path classes, first layout, threshold plan
=========================================================================

1 Runs
======

Three timings and two layouts, on the RTL and flow of release 1.0 with the
grade's constraints (core clock 833 ps):

- The released layout (the final database of signoff-06, 889 ps) timed
  at 833 ps and at 889 ps on the flow's extraction at SS and FF
  (``flow/path_classes.tcl``, endpoints within 50 or 80 ps).
- Run A: ``make GRADE=1200 route``, the whole flow with the block's
  settings and the grade's constraints, synthesis included.
- Run B: run A with the threshold plan for registers
  (``REGISTER_VT_SLACK = 60``), rebuilt from stage 3_5. Run B is the
  layout of commit ``1f596a6``.

Each layout took about 4 minutes on 8 cores. The tables by path class and
unit come from ``flow/scripts/path_classes.py``; the slack figures are
the flow's own on extracted wires unless the command is named. The
picture (``grade-01.png``) is run B's routed layout.

2 The released layout at 833 ps
===============================

At 889 ps the released layout has +25.0 ps at SS on this extraction (the
sign-off command reads +32.2 ps). At 833 ps, 1,070 endpoints fail at SS,
worst -31.0 ps, TNS -9.35 ns. Hold does not depend on the period: +8.1 ps
at FF and +24.2 ps at SS, as for the block.

=============================  ===========  ===========  ==========  =========
Path class                     Worst at     Worst at     Failing     TNS at
                               889 ps       833 ps       at 833 ps   833 ps
=============================  ===========  ===========  ==========  =========
Solver multiplier              +25.0 ps     -31.0 ps     98          -1.33 ns
Lane multiplier                +28.8 ps     -27.2 ps     91          -1.06 ns
Solver ESAO engine             +30.1 ps     -25.9 ps     227         -2.15 ns
Solver fit and control         +32.1 ps     -23.9 ps     159         -0.89 ns
Lane accumulator loop          +32.3 ps     -23.7 ps     357         -2.90 ns
SRAM address and write data    +35.5 ps     -20.5 ps     17          -0.13 ns
Solver reciprocal              +37.8 ps     -18.2 ps     14          -0.14 ns
Fold                           +42.5 ps     -13.5 ps     74          -0.53 ns
Window                         +43.0 ps     -13.0 ps     5           -0.03 ns
ESAO read, add and forward     +43.1 ps     -12.9 ps     24          -0.16 ns
Into the lanes                 +46.0 ps     -10.0 ps     4           -0.03 ns
SRAM read                      +78.6 ps     +22.6 ps     0           0
=============================  ===========  ===========  ==========  =========

No port path lies within 80 ps of a miss at 889 ps or within 50 ps at
833 ps. By unit of the endpoint at 833 ps:

======================  ========  ==========  ==========
Unit                    Failing   Worst       TNS
======================  ========  ==========  ==========
u_lane (18 copies)      452       -27.2 ps    -3.99 ns
u_solver.u_fit          197       -31.0 ps    -1.90 ns
u_solver.u_esao_engine  227       -25.9 ps    -2.15 ns
u_solver (rest)         87        -20.5 ps    -0.56 ns
u_fold                  78        -13.5 ps    -0.55 ns
u_esao                  24        -12.9 ps    -0.16 ns
u_win                   5         -13.0 ps    -0.03 ns
======================  ========  ==========  ==========

3 Run A: the block's settings at 833 ps
=======================================

Synthesis for 833 ps gave 62,990 cells (66.4% RVT, 19.0% LVT, 14.6% SLVT),
633 more than for 889 ps, and its estimate met 833 ps by 5 ps. The
flow's slack: +25.0 ps at placement on ideal clocks, +4.8 ps after the tree
and its repair, +4.1 ps at global route (both estimates), +13.4 ps on the
extracted routed layout. Hold +25.0 ps at SS, +7.9 ps at FF; clk skew
23.9 ps at SS; 71,347 cells, 11,108.9 um2. After leakage recovery the mix
was 76.2% RVT, 17.1% LVT and 6.7% SLVT.

The close endpoints after routing were the multipliers: a lane's 11 x 5
partial product (``right`` to ``partial_high``) at +13.4 ps and the
solver's operand to partial product at +16.2 ps; every other class kept
+26 ps or more. The worst lane path starts at an operand register with 18
loads (89.5 ps from clock to output), runs through a chain of twelve
majority and full-adder cells, and ends on an RVT register with 32.6 ps of
setup. The solver's starts at an SLVT register and ends on one with 31.4 ps
of setup, an RVT figure. Wire is a small share of both (well under 1 ps a
stage): the paths lie inside their units, so no region or bound would
shorten them.

Of the endpoints that ended under 30 ps after routing (41), every one had
been within 60 ps at detailed placement, and 19 of the 20 that ended
under 25 ps had been within 40 ps.

4 Run B: registers of the close paths in LVT
============================================

The cause of the close classes is the registers at both ends: in RVT they
take 24 ps more clock to output and 12 ps more setup than in LVT
(specification, timing), about 35 ps of the 53 ps that the grade takes
from the logic. So, after detailed placement and before setup repair,
every RVT scan flip-flop that starts or ends a path with less than 60 ps of
slack becomes its LVT twin (``flow/repair_timing.tcl``). The bound of
60 ps is the one that took every endpoint that ended close in run A. It
swapped 738 of the 1,019 registers on such paths (the rest were LVT or SLVT
already); leakage recovery keeps registers as they are.

=============================  ===========  ===========
Path class, worst at SS        Run A        Run B
=============================  ===========  ===========
Solver multiplier              +16.2 ps     +14.4 ps
Lane multiplier                +13.4 ps     +15.1 ps
Solver ESAO engine             +26.3 ps     +19.2 ps
Solver reciprocal              +30.2 ps     +24.9 ps
Lane accumulator loop          +29.7 ps     +31.7 ps
Solver fit and control         +30.4 ps     +32.2 ps
Fold                           +30.2 ps     +32.0 ps
ESAO read, add and forward     +31.0 ps     +32.2 ps
SRAM read                      +30.1 ps     +32.2 ps
SRAM address and write data    +30.4 ps     +32.2 ps
Window                         +31.6 ps     +32.1 ps
Input ports                    +34.2 ps     +36.0 ps
=============================  ===========  ===========

==================================  ================  ================
Figure                              Run A             Run B
==================================  ================  ================
Setup, SS (flow, extracted)         +13.4 ps          +14.4 ps
Hold, SS / FF                       +25.0 / +7.9 ps   +25.8 / +8.2 ps
clk skew, SS / FF                   23.9 / 18.6 ps    12.6 / 15.3 ps
clk insertion, mean, SS             328 ps            349 ps
Cells                               71,347            71,262
Cell area                           11,108.9 um2      11,100.5 um2
SLVT before / after recovery        10.0% / 6.7%      9.7% / 6.6%
Vt mix after recovery (R, L, SL)    76.2, 17.1, 6.7%  75.5, 17.9, 6.6%
==================================  ================  ================

The plan lifted the lane classes, the fold and the SRAM paths by about
2 ps, and took 85 cells and 8 um2 off the repair. It did not lift the
worst figure by much: repair ends each class near its aim on the
global-route estimate (+10.4 ps in run B), so the slack of the close
classes is set by that aim, and the solver's ESAO engine and multiplier
ended 7.1 and 1.8 ps lower than in run A, where the same aim fell on
other paths. Run B routed with no global-route overflow and no router
violations; its routed utilization is 57.04%.

5 Sign-off timing of run B
==========================

``signoff run signoff/tamega_alf_1200.toml --only slack`` on run B's
final layout: PASS, 36 of 36 items, setup +19.5 ps (SS) and hold +8.0 ps
(FF), with the note that paths through the SRAMs are estimates because
their views are typical only. That is 2.3% of the period at SS, so run B
is the grade's layout for sign-off (signoff-08).

6 Not tried, and why
====================

- Regions or bounds for the units: the close paths lie within their units
  and their wire share is small, so moving units would not shorten them.
- Copies of the high-fanout operand registers: the equivalence run and the
  sign-off command's rtl check pair registers one to one, so a copied
  register would stop both.
- An RTL change: no class missed by more than 3.7% of the period on the
  released layout, and layout means closed every one.
