.. ============================================================================
.. signoff-09.rst  Release run of 1.1, both grades
.. ============================================================================

=================================================
signoff-09: release run of 1.1, both grades
=================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of the
release commit ``2e167c5`` (tag ``release-1.1``) with an empty build
folder. It built both grades' layouts and views side by side (14 minutes),
then ran the sign-off command with the release bars on
``signoff/tamega_alf.toml`` and ``signoff/tamega_alf_1200.toml``, one after
the other, each followed by the frozen check of its leakage stage, while
the own scripts of both grades ran beside them. The whole run took
125 minutes on 15 cores, with at most 25 GB in use.

Both final DEFs are byte for byte those of the runs behind the README: the
1.125 GHz block's that of signoff-06 and signoff-07 (release 1.0), the
grade's that of signoff-08.

2 Report
========

The verdict lines of the run, as ``make signoff`` printed them:

::

  == sign-off command, grade 1125
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 612 s
  PASS  clocks       16 of 16 items passed, 1274 s
  PASS  rtl          7 of 7 items passed, 1535 s
  PASS  power        4 of 4 items passed, 1924 s
  PASS  drc          3 of 3 items passed, 2554 s
  PASS  gatesim      24 of 24 items passed, 2834 s
  PASS  mutants      2 of 2 items passed, 2880 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 233 s
  == sign-off command, grade 1200
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 576 s
  PASS  clocks       16 of 16 items passed, 1490 s
  PASS  rtl          7 of 7 items passed, 1801 s
  PASS  power        4 of 4 items passed, 1803 s
  PASS  drc          3 of 3 items passed, 3052 s
  PASS  mutants      2 of 2 items passed, 3347 s
  PASS  gatesim      24 of 24 items passed, 3369 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 247 s
  == own scripts, grade 1125
  SCAN PASS
  FOUR-STATE PASS
  PASS pin order, sides and layers
  PASS clock slew within the SDC's clock path limit at every corner and mode
  PASS threshold mix
  PASS utilization
  LIBERTY PORTS PASS
  EQCHECK exit 0: equivalent
  SIGNOFF SCRIPTS PASS
  == own scripts, grade 1200
  (the same nine lines)
  SIGNOFF SCRIPTS PASS
  SIGNOFF PASSED for grades 1125 1200

The other passing checks of each grade (lock, size, structure, design,
coverage, crossings, grid, equiv, bench, placement, lvs, electrical,
parasitics, corners, constrained, exceptions, sdc, macros, routing, ir,
goals) are in the reports. The record check compared each grade's main
figures with ``runs/signoff.csv`` (17 items each).

3 Figures
=========

Every figure of the README's targets table was compared with this run's
report and scripts: all are equal, for both grades. The main ones:

===================================  =====================  =====================
Figure                               1.125 GHz              1.2 GHz
===================================  =====================  =====================
Setup slack, func, SS                +32.165 ps             +19.515 ps
Hold slack, func, FF / SS            +7.866 / +23.916 ps    +8.028 / +25.165 ps
Setup slack, shift, SS               +6,589 ps              +6,665 ps
Synthesized / placed cells           62,357 / 69,957        62,990 / 71,262
Cell area                            10,966.7 um2           11,100.5 um2
Utilization, floorplan / routed      54.35% / 56.61%        54.56% / 57.04%
Vt mix, RVT / SLVT                   78.3% / 5.1%           75.5% / 6.6%
Power at TT, workload                54.81 mW               57.79 mW
Leakage at TT                        0.967 mW               0.981 mW
Static IR drop, worst rail           2.25%                  2.39%
clk skew (command)                   19.6 ps                17.7 ps
Worst clock path slew, SS            47.4 ps                46.7 ps
Liberty against flat timing, worst   +0.70 ps (TT)          +4.88 ps (SS)
===================================  =====================  =====================

4 Not run or not judged
=======================

As in signoff-06 and signoff-08: the flow's own LVS target fails as
installed and was not run; the command's LVS traced metal and vias to the
cells' pins without device extraction; the DRC deck sampled 66 of 330
windows; the kit has no antenna rules; paths, power and drop through the
SRAMs are estimates.
