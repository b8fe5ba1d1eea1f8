.. ============================================================================
.. signoff-08.rst  Whole sign-off run of the 1.2 GHz grade
.. ============================================================================

=================================================
signoff-08: whole sign-off run, the 1.2 GHz grade
=================================================

1 Run
=====

``make GRADE=1200 views views-update`` and then ``make GRADE=1200
signoff-grade SIGNOFF_ARGS=--record`` ran on the grade's layout of commit
``1f596a6`` (grade-01 run B), built with that commit's RTL, flow and
constraints. The run wrote the grade's views, renewed its committed timing
models, ran the sign-off command whole on ``signoff/tamega_alf_1200.toml``
with ``--record`` (which wrote the grade's rows of ``runs/signoff.csv``),
the frozen check of the grade's leakage stage
(``signoff/tamega_alf_1200_leakage.toml``) and every own script. It took
84 minutes on 8 cores: 10 for the views, 50 for the sign-off command, 3 for
the frozen check and 21 for the scripts. The leakage before recovery comes
from ``signoff run signoff/tamega_alf_1200.toml -D layout=flow_before
--only power,slack`` on the same layout built without the leakage stage
(its detailed-routed DEF is byte for byte the one of the run), which is
what ``make GRADE=1200 leakage-before`` now does.

2 Report
========

The verdict lines of the run are given below.

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 480 s
  PASS  equiv        6 of 6 items passed, 884 s
  PASS  clocks       16 of 16 items passed, 1274 s
  PASS  sdc          21 of 21 items passed, 1275 s
  PASS  rtl          7 of 7 items passed, 1351 s
  PASS  routing      6 of 6 items passed, 2037 s
  PASS  power        4 of 4 items passed, 2298 s
  PASS  drc          3 of 3 items passed, 2767 s
  PASS  ir           2 of 2 items passed, 2767 s
  PASS  gatesim      24 of 24 items passed, 2922 s
  PASS  mutants      2 of 2 items passed, 2981 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tamega_alf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  frozen       25 of 25 items passed, 184 s
  SCAN PASS
  FOUR-STATE PASS
  PASS pin order, sides and layers
  PASS clock slew within the SDC's clock path limit at every corner and mode
  PASS threshold mix
  PASS utilization
  LIBERTY PORTS PASS
  EQCHECK exit 0: equivalent
  SIGNOFF SCRIPTS PASS

The other passing checks (lock, size, structure, design, coverage,
placement, crossings, bench, electrical, parasitics, corners, lvs, grid,
constrained, exceptions, macros) are in the run's report. The command's
notes that bear on the figures: paths through the SRAMs and their power
are estimates (typical-only views); the rtl check compared the final
netlist with scan_en at 0, left the scan outputs out, and rests 697 of its
43,970 compare points (lane partial product bits) on 20,000 random cycles
rather than a proof; the DRC deck ran on 66 of the die's 330 windows. It
also noted that the design description named ``constraints/func.sdc`` as
the flow's constraints; ``flow/scripts/grade_design.py`` now names the
grade's own (commit ``c616124``).

3 Figures
=========

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, func, SS / TT / FF      +19.5 / +170.9 / +244.1 ps
Hold slack, func, SS / TT / FF       +25.2 / +13.8 / +8.0 ps
Setup slack, shift, SS / FF          +6,665 / +6,827 ps
Synthesized cells                    62,990
Placed cells, cell area              71,262, 11,100.5 um2
Utilization, floorplan / routed      54.56% / 57.04%
Vt mix                               RVT 75.5%, LVT 17.9%, SLVT 6.6%
Power at TT, workload                57.79 mW (SRAMs 40.07 mW, estimate)
Leakage at TT, before / after        1.002 / 0.981 mW
Static IR drop, worst rail           2.39% (16.7 mV)
clk insertion, SS / TT / FF          351 / 256 / 201 ps
ring_clk insertion, SS / TT / FF     262 / 194 / 155 ps
clk skew (command)                   17.7 ps
Worst clock path slew, SS            46.7 ps (limit 60 ps)
Wire length                          399,291 um, router violations 0
Liberty against flat timing          328 arcs a corner, worst +4.88 ps (SS)
Throughput, latency                  3000 cycles per 1000 samples; 27,908
                                     cycles in the workload run, 46,224 at
                                     most
Coverage, mutants                    99.72% lines, 99.46% branches;
                                     29 of 30, 19 of 20
===================================  ==========================================

The leakage before and after recovery, both from the command on the same
workload:

===================================  ==================  ==================
Figure                               Before recovery     After recovery
===================================  ==================  ==================
Leakage at TT                        1.002 mW            0.981 mW
of which standard cells              0.100 mW            0.079 mW
of which SRAMs, estimate             0.902 mW            0.902 mW
Total power at TT, workload          57.89 mW            57.79 mW
RVT / LVT / SLVT cells               66.9 / 23.4 / 9.7%  75.5 / 17.9 / 6.6%
Setup, func, SS / FF                 +19.515 / +244.07   +19.515 / +244.07
Hold, func, SS / FF                  +25.165 / +8.028    +25.165 / +8.028
===================================  ==================  ==================

Every setup and hold figure of both modes at SS, TT and FF is the same to
the femtosecond before and after. The stage swapped 1,397 cells from SLVT
to LVT, 809 from SLVT to RVT and 5,305 from LVT to RVT; the standard
cells' leakage fell by 21%.

The Liberty check's worst arc, the setup arc of ``smp_valid`` falling at
SS, lies 4.88 ps above flat timing, inside the 5 ps the specification
allows for pessimism but near it (the block's worst was +0.70 ps); its
cause was not looked into. The own clock skew report (late arrivals with
derates over all 14,134 flip-flop clock pins) gives 361 to 385 ps at SS, a
spread of 23.9 ps; the table gives the command's figure.

4 Not run or not judged
=======================

The flow's own LVS target fails as installed and was not run, and the
command's LVS traced the metal and vias to the cells' pins without device
extraction, because the kit has no LVS deck. Antenna rules do not exist for
the kit. The leakage stage's 7 ps guard was measured on the 1.125 GHz
layout (leak-01) and not measured again here.
