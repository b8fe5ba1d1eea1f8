.. ============================================================================
.. signoff-14.rst  Release run of 1.4 from a clean checkout
.. ============================================================================

====================================================
signoff-14: release run of 1.4 from a clean checkout
====================================================

1 Run
=====

A clean checkout of the release commit ``934ebe0``, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release`` on 15 cores: the
layouts and views in their lanes (the 1.125 GHz block and then the compact
derivative on cores 0 to 7, the 1.2 GHz grade on cores 8 to 14, 28
minutes), then the sign-off command on one configuration after the other
with the release bars, each followed by the frozen check of its leakage
stage, while the own scripts of each configuration ran beside. It took
205 minutes, beside the ECO runs of eco-02, a sign-off run of
the derivative's layout without threshold swaps and two CI runs. The three
final DEFs are byte for byte those of the working tree, on which
signoff-13 recorded the figures that the record check compared with.

2 Report
========

The command's verdicts, the own scripts and the summary of the target:

::

  == sign-off command, 1125
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 232 s
  == sign-off command, 1200
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 267 s
  == sign-off command, compact
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_compact: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 257 s
  == summary
  1125: sign-off command passed; own scripts passed
  1200: sign-off command passed; own scripts passed
  compact: sign-off command passed; own scripts passed
  make signoff: every configuration signed off (1125 1200 compact)

3 Figures
=========

The main figures of the three configurations, from the command's report
unless the row says otherwise:

==================================  ================  ================  ================
Figure                              1.125 GHz         1.2 GHz           Compact
==================================  ================  ================  ================
Setup at SS, func (ps)              +25.3             +25.4             +29.6
Hold at FF (ps)                     +8.5              +7.7              +6.9
Power at TT, workload               37.40 mW          38.35 mW          37.58 mW
Leakage at TT, after recovery       0.966 mW          0.982 mW          0.971 mW
IR drop, worst rail                 1.39%             1.42%             1.45%
``clk`` arrival at SS, skew         330 ps, 27.5 ps   315 ps, 33.3 ps   333 ps, 29.9 ps
Cell area (um2)                     11,112            11,151            11,050
Routed wire length                  395,517 um        395,588 um        404,289 um
Die                                 32,202 um2        32,202 um2        26,757 um2
SLVT, RVT (script)                  4.8%, 77.9%       6.6%, 75.1%       5.7%, 76.2%
Spares' reach, flip-flop / gate     22.5 / 19.4 um    22.1 / 19.3 um    22.6 / 18.9 um
==================================  ================  ================  ================

Each figure equals that of the same layout in signoff-12 (block and grade)
or signoff-13 (derivative). The leakage before recovery is that of
signoff-12 and signoff-13, on the same layouts.

4 Not run
=========

The flow's LVS target was not run, the command's LVS traces metal and vias
to the cells' pins, and its DRC deck samples a fifth of each die's
windows, as in earlier releases. The extraction guard of the leakage stage
was not run again in this release run. It was measured in run signoff-13
(section 4) on the same three layouts, which this run rebuilt byte for
byte, with at most 5.19 ps of optimism against the 7 ps guard.
