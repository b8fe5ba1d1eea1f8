.. ============================================================================
.. signoff-17.rst  Input port buffer reach; release of 1.7
.. ============================================================================

=================================================================
signoff-17: input port buffers within reach, and 1.7
=================================================================

1 Problem
=========

In release 1.6 (signoff-16) the derivative's timing model put the setup of
``smp_data[81]`` rising 0.92 ps below flat timing at SS (0.89 ps at TT,
0.85 ps at FF), over the specification's 0.5 ps, so ``make liberty-ports``
failed and the derivative was not signed off. The flow's input port buffer
step (``flow/cts_repair.tcl``) skipped every input whose net had a single
load that was a buffer, wherever that buffer stood. ``smp_data[81]`` ended
on a repair buffer 59 um from its pin, so the port drove a long wire whose
slew the model's setup table, indexed by the slew at the pin, does not
follow.

2 Change
========

The step now takes a single buffer load as the port's buffer only when the
buffer's centre lies within 20 um (Manhattan distance) of the pin; any other
input gets a buffer at the pin in front of its load, as before. The rule
stands in the specification's section Hand-off views.

On the databases that enter the step (``4_2_scan_order``), the single
buffer loads of the inputs stood at these distances from their pins,
measured on this machine with an odb script (centre of the buffer to the
pin):

=============  ===========================================  ===============
Configuration  Inputs on a single buffer beyond 20 um       Within 20 um
=============  ===========================================  ===============
Block          none                                         ``smp_data[40]``
                                                            (15.2 um)
Grade          ``smp_data[81]`` 51.7, ``[83]`` 37.4,        ``smp_data[76]``
               ``[84]`` 36.4, ``[85]`` 33.8, ``[91]`` 32.8, (14.2 um)
               ``[92]`` 31.9 um
Derivative     ``smp_data[81]`` 59.5, ``[82]`` 33.8,        ``smp_data[5]``
               ``[83]`` 31.5 um                             (14.5 um)
=============  ===========================================  ===============

So the block keeps every choice, and its layout is byte for byte the one of
release 1.6 (final DEF compared). The grade gains six port buffers and the
derivative three. On the final layouts each of the 120 inputs but the two
clocks has a single load, a buffer at most 16.4 um from its pin in the
block and the grade and 17.6 um in the derivative (the same script on the
final databases).

3 Runs
======

All three configurations were laid out on this machine at 8 threads
(``make layouts``). On the grade's and the derivative's new layouts
``make liberty-ports`` passed at every corner, and the sign-off command
recorded their figures (``--record``) in runs of the checks that give them:
size, placement, routing, the timing group and power (``--only``, 6 jobs,
13 to 14 minutes each). The block's recorded figures were kept, as its
layout did not change. ``make leakage-before`` built the grade and the
derivative again without threshold swaps and had the command power them.
``make route`` gave the flow's clock figures, and ``make extraction-guard``
compared the leakage stage's extraction with the parasitics of the release
run. The paths from ``scan_en`` in the shift mode were read from the
command's timing tables of the recording runs (of the release run for the
block).

The release run took a clean checkout of commit ``d2ee255`` with an empty
build folder and ran ``make signoff SIGNOFF_ARGS=--release`` on 15 cores
(153 minutes): the layouts and views in their lanes, then the sign-off
command on one configuration after the other with the release bars, each
followed by the frozen check of its leakage stage, while the own scripts
of each configuration ran beside. Its three final DEFs are byte for byte
those of the working tree on which the figures were recorded.

4 Report
========

The command's verdicts, the own scripts and the summary of the release
run:

::

  == sign-off command, 1125
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 168 s
  == sign-off command, 1200
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 165 s
  == sign-off command, compact
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_compact: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 158 s
  == own scripts, 1125
  SIGNOFF SCRIPTS PASS
  == own scripts, 1200
  SIGNOFF SCRIPTS PASS
  == own scripts, compact
  SIGNOFF SCRIPTS PASS
  == summary
  1125: sign-off command passed; own scripts passed
  1200: sign-off command passed; own scripts passed
  compact: sign-off command passed; own scripts passed
  make signoff: every configuration signed off (1125 1200 compact)

``make liberty-ports`` in the release run passed 328 of 328 arcs at SS, TT
and FF in every configuration. The lowest and highest differences (model
less flat timing) over the three corners, from its reports:

=============  ======================================  ===================
Configuration  Lowest                                  Highest
=============  ======================================  ===================
Block          -0.27 ps, clock-to-output              +0.54 ps
               ``res_data[0]`` fall, SS
Grade          -0.14 ps, clock-to-output              +0.46 ps
               ``res_data[63]`` fall, FF
Derivative     -0.19 ps, clock-to-output              +0.61 ps
               ``res_valid`` fall, FF
=============  ======================================  ===================

The derivative's setup arc of ``smp_data[81]`` rising, 0.92 ps below flat
timing in signoff-16, lies 0.15 ps above it at SS.

5 Figures
=========

The figures of the grade and the derivative on their new layouts against
their layouts of release 1.6 (signoff-16), from the command's report unless
the row names a script or the flow. The block's layout, and every figure
of it, is that of signoff-16.

==================================  =================  =================
Figure                              Release 1.6        Release 1.7
                                    (grade / compact)  (grade / compact)
==================================  =================  =================
Setup at SS, func (ps)              +18.6 / +19.9      +22.5 / +28.7
Setup at SS, shift (ps)             +3,227 / +2,833    +3,224 / +2,858
``scan_en`` to registers, SS setup  +5,319 / +5,269    +5,316 / +5,289
(ps)
``scan_en``, FF hold (ps)           +32.3 / +27.5      +31.5 / +21.3
Hold at FF (ps)                     +7.8 / +8.3        +7.8 / +7.8
Hold at SS (ps)                     +23.5 / +24.2      +24.2 / +24.4
Power at TT, workload (mW)          38.49 / 37.89      38.52 / 37.76
Standard cells (mW)                 17.19 / 16.83      17.21 / 16.70
Leakage before / after (mW)         1.004/0.981,       1.010/0.983,
                                    1.027/0.985        0.993/0.972
IR drop, worst rail                 1.43% / 1.46%      1.43% / 1.46%
``clk`` arrival at SS (ps)          317 / 316          316 / 316
Skew at the flip-flops, SS (ps)     34.1 / 22.2        34.7 / 22.3
Clock slew at SS (script, ps)       48.9 / 45.0        49.5 / 46.2
Each SRAM from its registers, SS    -3.4..+6.7 /       -3.2..+7.9 /
(flow, ps)                          -4.7..+4.7         -4.7..+5.5
Skew at the flip-flops, SS (flow,   36.5 / 23.5        37.6 / 21.9
ps)
Mean insertion at SS (flow, ps)     314.5 / 314.3      314.2 / 315.0
Utilization routed, with the        57.20 / 68.73      57.23 / 68.66
spares (script, %)
Cells placed                        71,589 / 70,872    71,548 / 70,907
Cell area (um2)                     11,150 / 11,089    11,161 / 11,073
Routed wire length (um)             400,404 / 407,055  400,396 / 403,746
SLVT, RVT (script, %)               6.5, 75.0 /        6.3, 75.1 /
                                    7.2, 76.9          5.5, 77.0
Spares' reach, flip-flop / gate     22.2/18.3,         22.2/18.3,
(um)                                22.2/17.7          22.2/17.7
==================================  =================  =================

The paths from ``scan_en`` come from the command's timing tables (shift
mode, the worst slack of the paths that start at ``scan_en`` and end at a
register). The grade's setup at SS rose by 3.9 ps and the derivative's by
8.8 ps; hold at FF is under the flow's 8 ps margin in all three
configurations by the command (+7.8 ps), though met. The derivative's
worst shift-mode path now ends at ``scan_out[10]``.

6 Extraction guard
==================

``make extraction-guard`` against the parasitics of the release run (the
worst optimism, sign-off less stage, over the endpoints within 100 ps of
the worst):

==========  ======  =========  =========  =========  ======
Corner      Side    Block      Grade      Compact    Guard
==========  ======  =========  =========  =========  ======
SS          setup   0.04       1.07       0.55       7.0
SS          hold    19.06      9.25       16.63      12.0
FF          setup   3.24       4.11       3.12       7.0
FF          hold    9.55       6.42       22.78      12.0
==========  ======  =========  =========  =========  ======

The block's figures equal those of signoff-16 on the same layout. The
grade passes. The rows over the guard are sample port registers far from
the worst hold slack: in the block ``port_data[88]`` at SS (98.0 ps by
sign-off, 74 ps above the worst), in the derivative ``port_data[90]`` at SS
(72.0 ps, 48 ps above) and ``port_data[93]`` at FF (66.0 ps by sign-off
and 88.8 ps by the stage, 58 ps above the worst; ``port_data[84]``,
``[91]``, ``[94]`` and ``[95]`` read 7.5 to 15.2 ps more). The check
fails on those rows, and the miss stays in ``signoff/pending``. The
endpoints were named by a copy of the check's script that also printed
each endpoint over 7 ps.

7 Not run
=========

No L = 27 layout was made. The ECO rehearsals were not run on the new
layouts; their descriptions belong to the layouts of release 1.5.
