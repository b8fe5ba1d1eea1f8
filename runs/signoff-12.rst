.. ============================================================================
.. signoff-12.rst  Release run of 1.3 from a clean checkout
.. ============================================================================

====================================================
signoff-12: release run of 1.3 from a clean checkout
====================================================

1 Run
=====

A clean checkout of the release commit ``ef48f33``, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release`` on 15 cores: both
grades' layouts and views side by side, then the sign-off command on one
grade after the other with the release bars, each followed by the frozen
check of its leakage stage, while the own scripts of both grades ran
beside. It took 125 minutes, beside other runs. Both final DEFs are
byte for byte those built in the working tree before (8 threads), on
which the sign-off command's timing group, the own scripts and the ECO
rehearsal of run eco-01 had run. No run with ``--record`` was made:
the record check compared the main figures with those of signoff-10
(release 1.2) and found them within 2%.

``make leakage-before`` then built both grades without threshold swaps on
the same commit and had the command power and time them (``--only
power,slack``).

2 Report
========

The command's verdicts, the own scripts and the summary of the target:

::

  == sign-off command, grade 1125
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 220 s
  == sign-off command, grade 1200
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 242 s
  == summary
  grade 1125: sign-off command passed; own scripts passed
  grade 1200: sign-off command passed; own scripts passed
  make signoff: every grade signed off (1125 1200)

3 Figures
=========

The main figures of both grades are given below, from the command's
report unless the row says otherwise.

==================================  =================  =================
Figure                              1.125 GHz          1.2 GHz
==================================  =================  =================
Setup at SS, func / shift (ps)      +25.3 / +6,604     +25.4 / +6,665
Hold at FF / SS (ps)                +8.5 / +25.1       +7.7 / +24.3
Power at TT, workload               37.40 mW           38.35 mW
Standard cells (power breakdown)    16.34 mW           17.05 mW
Clock buffers, hold buffers         933, 3,412         876, 3,210
Leakage at TT, after / before (mW)  0.966 / 0.988      0.982 / 1.006
IR drop, worst rail                 1.39%              1.42%
``clk`` arrival at SS, skew         330 ps, 27.5 ps    315 ps, 33.3 ps
Clock slew, worst at SS (script)    46.8 ps            47.1 ps
Cells placed, cell area (um2)       71,078, 11,112     71,511, 11,151
Routed wire length                  395,517 um         395,588 um
SLVT, RVT (script)                  4.8%, 77.9%        6.6%, 75.1%
Spares' reach, flip-flop / gate     22.5 / 19.4 um     22.1 / 19.3 um
Timing models against flat timing   -0.14 to +0.42 ps  -0.27 to +0.44 ps
==================================  =================  =================

Against release 1.2 (signoff-10), setup at SS gained 5.8 ps at 1.125 GHz
and 6.4 ps at 1.2 GHz, and the power at TT fell by 0.15 mW and 0.43 mW.
The 1.125 GHz block's standard cells take 16.34 mW, 0.16 mW over release
1.1's 16.17 mW with the SRAM gates (0.009 mW) and the spares (0.001 mW), so
that target stays open (README, section Closed and open). The spares leak 1.1 uW in all and never
switch.

4 Not run
=========

The flow's LVS target was not run, the command's LVS traces metal and vias
to the cells' pins, and its DRC deck samples 66 of the die's 330 windows,
as in earlier releases. The extraction guard of the leakage stage was not
measured again on these layouts.
