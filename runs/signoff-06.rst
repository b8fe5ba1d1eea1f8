.. ============================================================================
.. signoff-06.rst  Whole sign-off run of the final layout
.. ============================================================================

============================================
signoff-06: whole sign-off run, final layout
============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to
GDS and the hand-off views in an empty build folder, with the RTL, flow and
constraints of commit ``f391c26``, and ran the sign-off command whole, the
frozen check of the leakage stage and the own scripts. It took 94 minutes
on 8 cores: 5 for the layout and views, 61 for the sign-off command, 5 for
the frozen check and 23 for the scripts. The layout is the same as in
leak-01, to the cell: synthesis gave 62,357 cells, and the leakage stage
swapped the same 1,232, 727 and 4,967 cells.

2 Report
========

The verdict lines of the run are given below.

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 583 s
  PASS  clocks       16 of 16 items passed, 1219 s
  PASS  rtl          7 of 7 items passed, 1682 s
  PASS  power        4 of 4 items passed, 2096 s
  PASS  drc          3 of 3 items passed, 2722 s
  PASS  ir           2 of 2 items passed, 3189 s
  PASS  gatesim      24 of 24 items passed, 3211 s
  PASS  mutants      2 of 2 items passed, 3278 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS tamega_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  frozen       25 of 25 items passed, 275 s
  FOUR-STATE PASS
  SCAN PASS
  PASS pin order, sides and layers
  PASS threshold mix
  PASS utilization
  LIBERTY PORTS PASS
  SIGNOFF SCRIPTS PASS

The command's notes that bear on the figures: paths through the SRAMs and
their power are estimates, because the macros' timing views are typical
only. The rtl check compared the final netlist with scan_en at 0 and left
the scan outputs out, and 705 of its 43,970 compare points rest on 20,000
random cycles rather than a proof (lane accumulator bits). The DRC deck
ran on 66 of the die's 330 windows.

After the run, the final netlist was proved equal to the RTL by the
project's own equivalence run (``make final-equivalence``, exit 0, with
scan_en held at 0 and the scan outputs taken off both designs), which now
joins the own scripts. On a copy of the netlist whose inverter in front of
``res_data[5]`` was made a buffer, the same run ended not equivalent
(exit 1, difference found at ``res_data[5]``).

3 Figures
=========

The main figures of the run are given below.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, func, SS / TT / FF      +32.2 / +233.3 / +311.4 ps
Hold slack, func, SS / TT / FF       +23.9 / +13.2 / +7.9 ps
Setup slack, shift, SS / FF          +6,589 / +6,792 ps
Placed cells, cell area              69,957, 10,966.7 um2
Utilization, floorplan / routed      54.35% / 56.61%
Vt mix                               RVT 78.3%, LVT 16.6%, SLVT 5.1%
Power at TT, workload                54.81 mW (SRAMs 38.64 mW, estimate)
Leakage at TT                        0.967 mW
Static IR drop, worst rail           2.25% (15.8 mV)
clk insertion, SS / TT / FF          320 / 237 / 189 ps
ring_clk insertion, SS / TT / FF     230 / 170 / 135 ps
clk skew (command)                   19.6 ps
Worst clock path slew, SS            47.4 ps (limit 60 ps)
Wire length                          393,660 um, router violations 0
Liberty against flat timing          328 arcs a corner, worst +0.70 ps (TT)
===================================  ==========================================

Every setup and hold figure equals the one in leak-01. The own clock skew
report, which takes the late arrival at each of the 14,134 flip-flop clock
pins with the derates included, gives 324 to 358 ps at SS and a spread of
34.4 ps over all of them. The command's figure is the one the table
gives.

4 Not run or not judged
=======================

The mutant figures of this run (28 of 30 and 19 of 20) are from the
testbench before the reset-to-ready check was added. The flow's own LVS
target fails as installed and was not run, and the command's LVS traced
the metal and vias to the cells' pins without device extraction, because
the kit has no LVS deck. Antenna rules do not exist for the kit.
