.. ============================================================================
.. signoff-15.rst  Derivative's spare grid recorded; release run of 1.5
.. ============================================================================

===============================================================
signoff-15: the derivative's new layout, and the release of 1.5
===============================================================

1 Runs
======

The compact derivative was laid out again with its 11 by 9 spare grid (run
compact-02, 8 threads). The sign-off command's whole run with ``--record``
(``signoff/tamega_alf_compact.toml``, no release bars, 8 cores, 45 minutes
beside other runs) gave SIGNOFF PASS and wrote the derivative's figures to
``runs/signoff.csv``. The same layout built without threshold swaps
(``make GRADE=compact leakage-before``, the command's power and slack
checks) gave the leakage before recovery, and ``make GRADE=compact
extraction-guard`` measured the leakage stage's extraction guard against
the parasitics of the recording run. The block and the grade were rebuilt
on this machine byte for byte (their views equal those in ``views/``), so
their records of signoff-13 stand.

The release run of 1.5 took a clean checkout of commit ``f9d2449`` with an
empty build folder and ran ``make signoff SIGNOFF_ARGS=--release`` on 15
cores: the layouts and views in their lanes (20 minutes), then the
sign-off command on one configuration after the other with the release
bars, each followed by the frozen check of its leakage stage, while the
own scripts of each configuration ran beside. It signed off the block and
the grade, and every own script of the three configurations passed. The
command on the derivative was ended by the kernel for want of memory
(``Killed``) after its first seven checks had passed, while a CI run and two ECO
sign-off runs went beside it, so that run ended after 108 minutes with
the derivative not signed off. A second clean checkout of the same commit,
with an empty build folder, then ran ``make signoff SIGNOFF_ARGS=--release
GRADES=compact`` alone on the machine (48 minutes: the derivative's layout
and views, then its sign-off command with the own scripts beside). All three final DEFs of these runs are byte for byte
those of the working tree on which the records were written.

2 Report
========

The command's verdicts, the own scripts and the summary of the first run:

::

  == sign-off command, 1125
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 128 s
  == sign-off command, 1200
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 142 s
  == sign-off command, compact
  PASS  design       14 of 14 items passed, 89 s
  Killed
  PASS  frozen       25 of 25 items passed, 151 s
  == own scripts, 1125
  SIGNOFF SCRIPTS PASS
  == own scripts, 1200
  SIGNOFF SCRIPTS PASS
  == own scripts, compact
  SIGNOFF SCRIPTS PASS
  == summary
  1125: sign-off command passed; own scripts passed
  1200: sign-off command passed; own scripts passed
  compact: sign-off command failed (verdict PARTIAL, exit 2); own scripts passed

The second run, on the derivative alone:

::

  == sign-off command, compact
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_compact: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 140 s
  == own scripts, compact
  SIGNOFF SCRIPTS PASS
  == summary
  compact: sign-off command passed; own scripts passed
  make signoff: every configuration signed off (compact)

The block's and the grade's figures equal those of signoff-14 on the same
layouts.

3 Figures
=========

The derivative's figures on its new layout against release 1.4's layout
(signoff-13 and signoff-14), from the command's report unless the row
names a script:

==================================  =================  =================
Figure                              Release 1.4        Release 1.5
==================================  =================  =================
Setup at SS, func / shift (ps)      +29.6 / +6,638     +20.8 / +6,569
Hold at FF / SS (ps)                +6.9 / +22.6       +8.3 / +26.6
Power at TT, workload               37.58 mW           37.59 mW
Standard cells (power breakdown)    16.51 mW           16.52 mW
Clock buffers, hold buffers         930, 2,979         951, 3,553
Leakage at TT, before / after       0.985 / 0.971 mW   1.005 / 0.971 mW
IR drop, worst rail                 1.45%              1.45%
``clk`` arrival at SS, skew         333 ps, 29.9 ps    331 ps, 20.9 ps
Clock slew, worst at SS (script)    49.1 ps            46.9 ps
Each SRAM from its registers, SS    -5.9 to +1.6 ps    -4.5 to +4.5 ps
(flow extraction)
Utilization at floorplan, with      65.61%, 66.02%     65.61%, 66.05%
the spares (script, with taps)
Utilization routed, with the        67.74%, 68.16%     68.41%, 68.85%
spares (script)
Cells placed, cell area (um2)       70,778, 11,050     71,453, 11,121
Routed wire length                  404,290 um         406,407 um
SLVT, RVT (script)                  5.7%, 76.2%        5.9%, 77.5%
Spares, share of cell area          65 clusters,       69 clusters,
                                    0.99%              1.04%
Spares' reach, flip-flop / gate     22.6 / 18.9 um     21.8 / 17.8 um
==================================  =================  =================

Setup at SS fell by 8.8 ps on the new layout and is met with 20.8 ps to
spare. The worst path was not compared with release 1.4's. Hold at
FF rose to 8.3 ps, above the flow's 8 ps repair margin, with 574 more hold
buffers than before. The flow's mean insertion at SS is 327.0 ps and its
skew 19.7 ps, so the clock tree section's aim for the mean (319 ps) is
still missed, while the skew aim (30 ps) is met.

The extraction guard on the new layout:

=============  ==================  ==================
Corner         Stage optimism      Endpoints compared
=============  ==================  ==================
SS (setup)     1.94 ps             3,011
FF (hold)      2.60 ps             821
=============  ==================  ==================

Both are within the 7 ps guard. The block's and the grade's figures are
those of signoff-13 (at most 5.16 ps, the grade at FF), on the same
layouts.

4 Not run
=========

The three configurations were signed off with the release bars by two runs
of the same commit, not by one. The flow's LVS target was not run, the
command's LVS traces metal and vias to the cells' pins, and its DRC deck
samples a fifth of each die's windows, as in earlier releases. The
equivalence run of the commits after ``f9d2449`` (register by register
against the synthesis, then from reset) was run on the three final
netlists in run equiv-01, not in the release run.
