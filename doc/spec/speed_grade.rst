.. ============================================================================
.. speed_grade.rst  The 1.2 GHz speed grade of the block
.. ============================================================================

Speed grade 1.2 GHz
===================

The grade is the same block with a faster core clock: 1.2 GHz, an 833 ps
period, which carries 400 Msamples/s at three cycles a sample, 7% above a
2160p30 4:2:0 program (373.2 Msamples/s). It has the same RTL, function,
ports, outline, pin order and macros as the 1.125 GHz block, which stays as
released and signed off. The layout is closed again for the faster clock,
and the grade has its own sign-off configuration, limits and hand-off
views.

Targets
-------

Every target of the 1.125 GHz block holds, with the core clock at 833 ps:

- Setup at SS, 0.63 V, 100 C with OCV, and hold at SS and FF, with 27 ps of
  setup uncertainty and 10 ps of hold uncertainty.
- The port budgets are unchanged in absolute time: 360 ps of input delay on
  the sample bus and ``res_ready``, 400 ps of output delay on ``smp_ready``
  and the result stream, 2.5 ns on the ring ports. ``ring_clk`` stays at
  200 MHz, asynchronous, and scan shift at 100 MHz.
- The outline (core 217.08 x 144.72 um, die at most 32,202 um2), the pin
  order, sides and layers, and the macro placement are the block's. Signals
  route on M2 to M7, power on M8 and M9.
- SLVT at most 35% and RVT at least 30% of the cells after leakage
  recovery; static IR drop at most 3% of each rail with the grade's power.
- At most 3000 cycles for 1000 samples and 100,000 cycles of latency. The
  function is the block's, so these figures are too.
- Leakage recovery on the grade's routed database, with no loss of setup or
  hold at either corner, and the leakage at TT before and after.

Evidence: the released layout at 833 ps
---------------------------------------

The final layout of the 1.125 GHz block (signoff-06) was timed at 833 ps
with the grade's constraints, on the flow's extraction at SS
(``flow/path_classes.tcl``; tables by ``flow/scripts/path_classes.py``; run
grade-01). At 889 ps the same layout has +25.0 ps on this extraction
(the sign-off command reads +32.2 ps). At 833 ps 1,070 endpoints fail, with
a worst slack of -31.0 ps and a TNS of -9.35 ns. Hold does not depend on the
period and is the block's: +8.1 ps at FF, +24.2 ps at SS.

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
Port paths                     over +80 ps  over +50 ps  0           0
=============================  ===========  ===========  ==========  =========

By unit, the lanes hold 452 of the failing endpoints (worst -27.2 ps), the
solver's fit 197 (-31.0 ps), its ESAO engine 227 (-25.9 ps) and the rest of
the solver 87, the fold 78, the ESAO unit 24 and the window 5. No class
misses by more than 4% of the period, so every one is within reach of
sizing and threshold choice, and no RTL change is needed.

Budgets at 833 ps
-----------------

At 833 ps, less 27 ps of setup uncertainty and 5% OCV, 767.6 ps remain
between launch and capture at SS, 53 ps less than at 889 ps. The budgets
of each path class are given below. The launch and capture figures are
those of the Timing section; an SRAM's clock to output carries its 10%
derate. Port paths count from the mean clock arrival at the port registers.

=============================  ======================  ===========  ===========
Path class                     Launch and capture      Logic at     Logic at
                                                       889 ps       833 ps
=============================  ======================  ===========  ===========
Lane multiplier, accumulator,  RVT flip-flops          about 680    about 630
solver multiplier and engine   LVT flip-flops          about 715    about 670
ESAO read, add and forward     SRAM to flip-flop,      about 550    about 490
                               flip-flop to SRAM
SRAM read                      SRAM to flip-flop       about 550    about 490
Input ports (360 ps)           port to flip-flop       about 440    about 390
Output ports (400 ps)          flip-flop to port       about 340    about 290
=============================  ======================  ===========  ===========

The multipliers and loops need about 30 ps more than the RVT budget gives
them at 833 ps. An LVT flip-flop at each end gives back about 35 ps (the
Timing section's table: 24 ps less clock to output and 12 ps less setup),
so the threshold plan below starts there. The port paths are one register and a
port buffer with its wire, under 100 ps, and keep over 50 ps at 833 ps.

Threshold plan
--------------

Synthesis maps for 833 ps and starts in RVT, as for the block. The grade's
synthesis gave 62,990 cells with 66.4% RVT, 19.0% LVT and 14.6% SLVT, where
the block's gave 62,357 cells with 11.8% SLVT. After detailed placement,
every RVT scan flip-flop that starts or ends a path with less than 60 ps of
setup slack becomes its LVT twin before setup repair
(``REGISTER_VT_SLACK``). In the grade's first layout, which had the block's
settings, every endpoint that ended under 30 ps after routing had been
within 60 ps at placement, so the bound takes every register that the
close paths need; it took 738 of the 1,019 registers on such paths, about
1% of the cells. Repair then uses LVT and SLVT where the paths need them,
and leakage recovery takes back what ends with slack to spare, registers
excepted. Before recovery the routed grade had 9.7% SLVT, and after it 6.6%
(run grade-01), far under the 35% cap, so the critical cones need no more
than a fifth of what the cap allows.

Clock tree and hold
-------------------

The tree is built as for the block: LVT buffers, a 30 ps skew bound and a
45 ps slew aim at SS, the SRAMs on their own gates among their registers,
and 60 ps of clock path slew at every corner. A 30 ps bound is 3.6% of the
period, and the grade's routed skew was 12.6 ps at SS and 15.3 ps at FF on
the flow's extraction (grade-01 run B), with 349 ps of mean insertion at
SS. The targets are the block's. Hold does not depend on the period, the
hold uncertainty and the SRAMs' hold needs are the same, and the grade's
repair faces the same loss from the global-route estimate to extraction, so
the hold margin stays 8 ps.

Settings by grade
-----------------

``make GRADE=1200`` builds the grade into ``build/1200/``, and the 1.125 GHz
build (``GRADE=1125``, the default) keeps ``build/flow``. The settings that
differ stand together in ``flow/grade.mk``:

=========================  ==================  ================================
Setting                    1.125 GHz / 1.2     Reason
=========================  ==================  ================================
Functional constraints     889 / 833 ps        the grade's core clock
Registers in LVT before    none / under 60 ps  the multipliers and loops need
setup repair                                   35 ps more than RVT registers
                                               leave at 833 ps
Build, views, checks       build/flow ... /    each grade keeps its database
                           build/1200/...      and figures
Sign-off configuration     tamega_alf /        the grade's limits include the
                           tamega_alf_1200     833 ps period
View names                 tamega_alf_* /      the grade's timing models stand
                           tamega_alf_1200_*   beside the block's
=========================  ==================  ================================

Every other setting (outline, macros, pins, placement density, tree,
margins, routing layers, leakage recovery) is the block's, since nothing in
the grade's runs called for a change.

Result
------

The grade's layout (grade-01 run B) signs off with the sign-off command's
whole run and every own script (run signoff-08): +19.5 ps of setup slack at
SS, +8.0 ps of hold slack at FF, 75.5% RVT and 6.6% SLVT, 2.39% of static
IR drop, and leakage at TT of 1.002 mW before recovery and 0.981 mW after.
With the SRAM clock gates (section Power), the grade's layout of run
power-01 signs off again (run signoff-10): +19.0 ps of setup slack at SS,
+6.5 ps of hold slack at FF, 75.3% RVT and 7.7% SLVT, 1.43% of static
IR drop, and 38.78 mW at TT on the workload.
