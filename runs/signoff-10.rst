.. ============================================================================
.. signoff-10.rst  Whole sign-off run of both grades with the SRAM clock gates
.. ============================================================================

====================================================================
signoff-10: whole sign-off run of both grades, SRAM clock gates
====================================================================

1 Run
=====

A clean checkout of commit ``b0ed032`` with an empty build folder ran
``make signoff SIGNOFF_ARGS="--release --record"``. It built both grades'
layouts and views side by side (their final DEFs are byte for byte those of
run power-01 run C), and ran every own script of both grades and the frozen
check of each leakage stage. The sign-off command refused the pair of
options at once for both grades::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the command ran again on the same layouts, one grade after the other,
as ``make GRADE=1125 signoff-command SIGNOFF_ARGS=--record`` and then
``GRADE=1200``, which wrote both grades' rows of ``runs/signoff.csv``. The
command took 49 minutes for the 1.125 GHz block and 51 minutes for the grade on
15 shared cores. The leakage before recovery comes from ``make
leakage-before`` for each grade, on the same layouts built without the
leakage stage, in the same sign-off command (``--only power,slack``). The
leakage stage's extraction guard was measured with ``make
extraction-guard`` against this run's parasitics.

2 Report
========

The verdict lines of the command for the 1.125 GHz block are given below.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed, 1334 s
  PASS  rtl          7 of 7 items passed, 1771 s
  PASS  power        4 of 4 items passed, 1987 s
  PASS  routing      6 of 6 items passed, 2158 s
  PASS  ir           2 of 2 items passed, 2508 s
  PASS  drc          3 of 3 items passed, 2618 s
  PASS  gatesim      24 of 24 items passed, 2854 s
  PASS  mutants      2 of 2 items passed, 2926 s
        note: all: set aside by rule, without proof, and redrawn: 23, 26. ...
        note: survivor 98 (control): rtl/fold.sv:133: 'step <= 5'd26' stuck at 1, ...
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tamega_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  frozen       25 of 25 items passed, 202 s

For the grade:

::

  PASS  slack        36 of 36 items passed, 387 s
  PASS  clocks       16 of 16 items passed, 1082 s
  PASS  rtl          7 of 7 items passed, 1183 s
  PASS  power        4 of 4 items passed, 1612 s
  PASS  routing      6 of 6 items passed, 1729 s
  PASS  ir           2 of 2 items passed, 2826 s
  PASS  drc          3 of 3 items passed, 2848 s
  PASS  mutants      2 of 2 items passed, 2996 s
  PASS  gatesim      24 of 24 items passed, 3028 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tamega_alf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  frozen       25 of 25 items passed, 231 s

The own scripts:

::

  == own scripts, grade 1125
  SCAN PASS
  FOUR-STATE PASS
  PASS pin order, sides and layers
  PASS clock slew within the SDC's clock path limit at every corner and mode
  PASS threshold mix
  PASS utilization
  LIBERTY PORTS SS worst setup difference +6.97 ps at smp_valid rise
  LIBERTY PORTS FAIL SS: 2 of 328 arcs outside -0.5 to +5.0 ps
  LIBERTY PORTS PASS TT: 328 arcs within -0.5 to +5.0 ps
  LIBERTY PORTS PASS FF: 328 arcs within -0.5 to +5.0 ps
  EQCHECK exit 0: equivalent
  SIGNOFF SCRIPTS FAIL: liberty-ports
  == own scripts, grade 1200
  SCAN PASS
  FOUR-STATE PASS
  PASS pin order, sides and layers
  PASS clock slew within the SDC's clock path limit at every corner and mode
  PASS threshold mix
  PASS utilization
  LIBERTY PORTS PASS
  EQCHECK exit 0: equivalent
  SIGNOFF SCRIPTS PASS

The Liberty check of the 1.125 GHz block fails at SS: the timing model's
setup arcs of ``smp_valid`` lie +6.97 ps (rise) and +5.98 ps (fall) above
flat timing, against the specification's 5 ps bound for a pessimistic
arc. ``res_ready`` lies +4.56 and +4.76 ps above; every data input lies
within 0.4 ps. The experiments on this offset and what they exclude are
in the specification (section Hand-off views). It stands in
``signoff/pending`` as ``liberty-ports``.

3 Figures
=========

===================================  ====================  ====================
Figure                               1.125 GHz             1.2 GHz
===================================  ====================  ====================
Setup slack, func, SS / TT / FF      +19.6 / +194.0 /      +19.0 / +174.9 /
                                     +267.5 ps             +254.2 ps
Hold slack, func, SS / TT / FF       +24.1 / +13.6 /       +22.2 / +13.6 /
                                     +8.1 ps               +6.5 ps
Setup slack, shift, SS               +6,521 ps             +6,582 ps
Synthesized cells                    62,639                63,084
Placed cells, cell area              70,868, 11,040 um2    71,908, 11,135 um2
Utilization, floorplan / routed      54.42% / 56.85%       54.54% / 57.15%
Vt mix, RVT / LVT / SLVT             78.7 / 15.3 / 6.0%    75.3 / 16.9 / 7.7%
Power at TT, workload                37.55 mW              38.78 mW
SRAMs' views, fixed SRAM part        4.56 mW, 16.50 mW     4.80 mW, 16.50 mW
Leakage at TT, before / after        0.990 / 0.969 mW      1.019 / 0.988 mW
Static IR drop, worst rail           1.39% (9.7 mV)        1.43% (10.0 mV)
clk insertion, SS / TT / FF          346 / 252 / 198 ps    306 / 227 / 182 ps
clk skew (command)                   25.6 ps               27.9 ps
Worst clock path slew, SS            51.6 ps               54.5 ps
Wire length                          402,044 um            394,172 um
Router and DRC violations            0, 0                  0, 0
Coverage, mutants                    99.72%, 99.46%;       the same RTL
                                     30 of 30, 19 of 20
rtl check by random simulation       699 of 43,977 points  690 of 43,977 points
Extraction guard, SS / FF            0.35 / 0.23 ps        0.27 / 5.23 ps
===================================  ====================  ====================

The power by SRAM and kind of cell (``make power-breakdown``) at 1.125
GHz, before (signoff-06) and after:

===================================  ====================  ====================
Part (mW)                            Before                After
===================================  ====================  ====================
SRAM clock toggles a ns (esao_mem0)  2.25                  0.58
SRAMs' views                         22.14                 4.56
Flip-flops (14,375)                  7.48                  7.52
Other logic                          4.88                  4.90
Clock buffers                        3.61 (840)            3.82 (1,065)
Hold buffers                         0.12 (3,693)          0.17 (4,073)
Clock gates                          0.074 (91)            0.083 (98)
===================================  ====================  ====================

The extraction guard compares, endpoint by endpoint near the worst, the
setup slack that the leakage stage's extraction gives with the slack that
the command's parasitics give, both timed by the layout tool: at most 0.35
ps (SS) and 0.23 ps (FF) in the stage's favour at 1.125 GHz and 0.27 and
5.23 ps at 1.2 GHz, well inside its 7 ps guard. Run leak-01 measured up
to 4.0 and 6.8 ps on the layout of release 1.0 against the command's own
timing. The two measurements differ in method, and this script does not
see a difference between the two timers, so the guard stays at 7 ps.

4 Not run or open
=================

The release bars were not applied in this run (the command refuses them
with ``--record``); the release run of the commit that holds its record is
run signoff-11. The standard cells' power at 1.125 GHz rose by more than
the gates take (section Power of the specification). The flow's LVS target
was not run.
