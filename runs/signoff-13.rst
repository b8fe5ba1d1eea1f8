.. ============================================================================
.. signoff-13.rst  Compact derivative's first whole sign-off and the records
.. ============================================================================

==================================================================
signoff-13: the compact derivative's first whole run, and records
==================================================================

1 Runs
======

The compact derivative's layout of run compact-01 B (commit ``c0a18dc``,
8 threads) was signed off by the sign-off command's whole run with
``--record`` (``signoff/tamega_alf_compact.toml``, no release bars, 7
cores, 85 minutes beside other runs), and ``make GRADE=compact
signoff-scripts`` ran every own script on it. The same layout without
threshold swaps (``make GRADE=compact leakage-before``, the command's
power and slack checks) gave the leakage before recovery: 0.985 mW at TT,
with the same worst setup and hold slack as after the swaps.

The 1.125 GHz block and the 1.2 GHz grade kept their release 1.3 layouts
(the final DEFs are byte for byte those of signoff-12). Their figures were
recorded by ``--record --only bench,size,layout,timing``, so that
``runs/signoff.csv`` holds the figures of each configuration's own layout:
until then it held release 1.2's (signoff-10), and the release run of 1.3
compared with those. The command cannot record in a release run, so each
release is compared with the records of the layouts it rebuilds.

2 Report
========

The derivative's verdict and the own scripts:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        3 of 3 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tamega_alf_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

  SCAN PASS
  FOUR-STATE PASS
  PASS pin order, sides and layers
  PASS clock slew within the SDC's clock path limit at every corner and mode
  PASS threshold mix
  PASS utilization
  SPARES PASS
  LIBERTY PORTS PASS
  EQCHECK exit 0: equivalent
  SIGNOFF SCRIPTS PASS

The two record runs passed every check that they ran (16 each, PARTIAL by
``--only``).

3 Figures
=========

The derivative against the 1.125 GHz block's release layout (signoff-12),
from the command's report unless the row names a script:

==================================  =================  =================
Figure                              Block              Derivative
==================================  =================  =================
Die                                 32,202 um2         26,757 um2
Utilization at floorplan, with      54.42%, 54.86%     65.61%, 66.02%
the spares (script, with taps)
Utilization routed, with the        56.63%, 57.08%     67.74%, 68.16%
spares (script)
Setup at SS, func / shift (ps)      +25.3 / +6,604     +29.6 / +6,638
Hold at FF / SS (ps)                +8.5 / +25.1       +6.9 / +22.6
Power at TT, workload               37.40 mW           37.58 mW
Standard cells (power breakdown)    16.34 mW           16.51 mW
Clock buffers, hold buffers         933, 3,412         930, 2,979
Leakage at TT, before / after       0.988 / 0.966 mW   0.985 / 0.971 mW
IR drop, worst rail                 1.39%              1.45%
``clk`` arrival at SS, skew         330 ps, 27.5 ps    333 ps, 29.9 ps
Clock slew, worst at SS (script)    46.8 ps            49.1 ps
Cells placed, cell area (um2)       71,078, 11,112     70,778, 11,050
Routed wire length                  395,517 um         404,290 um
SLVT, RVT (script)                  4.8%, 77.9%        5.7%, 76.2%
Spares, share of cell area          84 clusters,       65 clusters,
                                    1.27%              0.99%
Spares' reach, flip-flop / gate     22.5 / 19.4 um     22.6 / 18.9 um
Timing models against flat timing   -0.14 to +0.42 ps  within -0.5 to
                                                       +5.0 ps, largest
                                                       +0.49 ps
==================================  =================  =================

Every SRAM is clocked within 10 ps of its own registers at SS, from
-5.9 to +1.6 ps on the flow's extraction (``make GRADE=compact route``).
The flow's mean insertion at SS is 331.9 ps and its skew 32.4 ps, so the
clock tree section's aims of 319 ps and 30 ps are missed here as at the
block. Hold at FF is positive and 1.1 ps under the flow's 8 ps margin.

The derivative's routed wire is 2% longer than the block's on 17% less
die. The lanes reach down into the channels beside ``u_corr_mem1`` and
``u_esao_mem0`` (run compact-01), farther from the window than in the
block, and the rows' registers stand up to 69.5 um from their lanes.

Recorded figures that changed from the records of release 1.2:

==================================  =================  =================
Figure                              1.125 GHz          1.2 GHz
==================================  =================  =================
Setup slack (ns)                    0.019554 to        0.018967 to
                                    0.025311           0.025359
Hold slack (ns)                     0.00811 to         0.006463 to
                                    0.008466           0.007687
Power (mW)                          37.554 to 37.398   38.778 to 38.353
Cell area (um2)                     11,039.6 to        11,134.7 to
                                    11,112.1           11,151.3
Wire length (um)                    402,044 to         394,172 to
                                    395,517            395,588
==================================  =================  =================


4 Extraction guard
==================

The leakage stage swaps thresholds on its own extraction and keeps a 7 ps
guard against the sign-off extraction (``make extraction-guard``). It was
measured again on the three layouts, against the parasitics of the runs
above (``GUARD_SIGNOFF`` set to each run's folder). Each corner's stage
optimism, the most by which the stage reads an endpoint better than the
command's parasitics do, is within the guard:

=============  ==================  ==================  ==================
Corner         1.125 GHz           1.2 GHz             Compact
=============  ==================  ==================  ==================
SS (setup)     0.86 ps             3.80 ps             0.96 ps
FF (hold)      3.30 ps             5.16 ps             5.19 ps
=============  ==================  ==================  ==================

The check compared 3,089, 3,343 and 3,124 endpoints at SS and 705, 256 and
283 at FF, those within 100 ps of the worst on both sides.

5 Not run
=========

This was no release run: the release bars and the leakage stage's frozen
check on the derivative ran in the release run of 1.4. The record runs of
the block and the grade left out the checks that record no figure
(function, logic, decks and project groups); those ran whole in signoff-12
on the same layouts.
