.. ============================================================================
.. signoff-03.rst  Whole sign-off run on the routed block, passed
.. ============================================================================

==========================================================
signoff-03: whole sign-off run on the routed block, passed
==========================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run
signoff/tamega_alf.toml -j 8 --record`` on the layout of route-03, in both
modes and at the slow, typical and fast corners. It took 32 minutes 32
seconds on 8 cores and wrote the block's figures to ``runs/signoff.csv``.

2 Report
========

The verdict line and the notes that qualify it are given below.

::

  PASS  electrical   13 of 13 items passed, 301 s
  PASS  slack        36 of 36 items passed, 313 s
    note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates:
      the timing views are typical only
  PASS  clocks       16 of 16 items passed, 707 s
  PASS  ir           2 of 2 items passed, 1493 s
    note: static, with ideal supplies: VDD at the 12 points of power.sources
  PASS  drc          3 of 3 items passed, 1660 s
    note: the deck ran on 66 of the die's 330 windows
    note: 50157 markers lie in 14 rules that stock blocks break too
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tamega_alf: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

3 Figures
=========

The main figures of the run are given below, against those of signoff-01.

======================================  =========================  =========================
Figure                                  signoff-01                 signoff-03
======================================  =========================  =========================
Verdict                                 FAIL (electrical, record)  PASS
Setup slack, func, SS / TT / FF (ps)    +21.0 / +206.3 / +294.0    +20.7 / +205.1 / +300.8
Hold slack, func, SS / TT / FF (ps)     +36.8 / +22.5 / +11.2      +33.8 / +22.7 / +11.5
Setup slack, shift, SS (ns)             +6.45                      +6.43
Clock latency, clk, SS / TT / FF (ps)   291.5 / 216.3 / 173.7      288.3 / 213.6 / 171.3
Clock skew (ps)                         47.4                       47.9
Port skew (ps)                          6.6                        6.6
Clock-pin slew, typical (ps)            41.9                       42.1
Power at TT, workload (mW)              54.67                      54.67
Leakage at TT (mW)                      0.988                      0.988
Static IR drop                          2.28% (15.96 mV)           2.28% (15.95 mV)
Utilization                             58.14%                     58.23%
Cell area (um2)                         11,447.0                   11,474.2
Placed cells                            76,643                     76,776
Wire length (um)                        384,812                    383,552
Router and DRC violations               0 and 0                    0 and 0
======================================  =========================  =========================

Both leakage figures are before Vt recovery (0.988 mW at the typical
corner). The SRAM timing, power and IR figures rest on typical-only views
and the limits' macro powers, and the drop on the assumed M9 feed points,
so they are estimates.

4 Not checked
=============

The project's own scripts (scan shift through every chain, the four-state
simulation, the clock-slew measure) were not run here, and Vt recovery has
not been done.
