.. ============================================================================
.. signoff-16.rst  New layouts of the three configurations; release of 1.6
.. ============================================================================

=================================================================
signoff-16: new layouts of the three configurations, and 1.6
=================================================================

1 Runs
======

The RTL changed in the status crossing (``core_rst`` no longer acts on the
status handshake, run status-01) and in the window, whose L = 27 sizes
leave the L = 18 netlist as it was (run win27-01). The constraints time
``scan_en`` in the shift mode (run scanen-01), and the leakage stage keeps
a hold guard of 12 ps (run guard-01). Each configuration was therefore
laid out anew on this machine at 8 threads (``make GRADE=... final
views``), from a synthesized netlist of 62,326 cells (62,639 in release
1.5).

On those layouts the sign-off command recorded each configuration's
figures (``--record``) in runs of the checks that give them: size,
placement, routing, the timing group and power (``--only``, 4 to 6 jobs,
13 to 16 minutes each). ``make leakage-before`` built each layout again
without threshold swaps and had the command power it, and ``make
extraction-guard`` compared the leakage stage's extraction with the
parasitics of the recording runs. The paths from ``scan_en`` were read in
OpenROAD on the command's layouts and parasitics under the shift
constraints.

The release run took a clean checkout of commit ``cb8c0d9`` with an empty
build folder and ran ``make signoff SIGNOFF_ARGS=--release`` on 15 cores
(139 minutes): the layouts and views in their lanes, then the
sign-off command on one configuration after the other with the release
bars, each followed by the frozen check of its leakage stage, while the own
scripts of each configuration ran beside. Its three final DEFs are byte for
byte those of the working tree on which the figures were recorded.

2 Report
========

The command's verdicts, the own scripts and the summary of the release
run:

::

  == sign-off command, 1125
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 124 s
  == sign-off command, 1200
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 158 s
  == sign-off command, compact
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_compact: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 150 s
  == own scripts, 1125
  SIGNOFF SCRIPTS PASS
  == own scripts, 1200
  SIGNOFF SCRIPTS PASS
  == own scripts, compact
  SIGNOFF SCRIPTS FAIL: liberty-ports
  == summary
  1125: sign-off command passed; own scripts passed
  1200: sign-off command passed; own scripts passed
  compact: sign-off command passed; own scripts failed (liberty-ports)
  make signoff: not signed off, failing: compact

The derivative's failing script, ``make liberty-ports``:

::

  LIBERTY PORTS SS worst setup difference +1.09 ps at smp_data[82] fall
    outside -0.5 to +5.0 ps: setup smp_data[81] rise -0.92 ps
  LIBERTY PORTS FAIL SS: 1 of 328 arcs outside -0.5 to +5.0 ps
    outside -0.5 to +5.0 ps: setup smp_data[81] rise -0.89 ps
  LIBERTY PORTS FAIL TT: 1 of 328 arcs outside -0.5 to +5.0 ps
    outside -0.5 to +5.0 ps: setup smp_data[81] rise -0.85 ps
  LIBERTY PORTS FAIL FF: 1 of 328 arcs outside -0.5 to +5.0 ps

``smp_data[81]`` (the picture-end flag) has one load, a repair buffer
(``rebuffer4176``, BUFx2 in SLVT) 59 um from its pin, so the port's wire
carries 74 ps of slew at SS against about 31 ps at the block's ports.
The model's setup table, indexed by the slew at the pin, does not follow
the driver and that wire, and reads 0.92 ps less setup than flat timing.
The flow's port buffer step takes a port whose single load is a buffer as
buffered, wherever that buffer stands: in the derivative ``smp_data[81]``
to ``[83]`` and in the grade ``smp_data[81]``, ``[83]`` and ``[84]`` end
on such buffers 31 to 59 um from their pins (the grade's arcs are within
the tolerance), and in the block no input load stands more than 20 um
from its pin. A reach in that rule moves every layout and was not made for
this release; the derivative is not signed off.

3 Figures
=========

The figures of the three new layouts against release 1.5's layouts
(signoff-13 for the block and the grade, signoff-15 for the derivative),
from the command's report unless the row names a script or the flow:

==================================  =====================  =====================
Figure                              Release 1.5            Release 1.6
                                    (block/grade/compact)  (block/grade/compact)
==================================  =====================  =====================
Synthesized cells (command)         62,639 / 63,084        62,319 / 63,294
Setup at SS, func (ps)              +25.3 / +25.4 / +20.8  +25.5 / +18.6 / +19.9
Setup at SS, shift (ps)             +6,604 / +6,665 /      +3,004 / +3,227 /
                                    +6,569                 +2,833
Hold at FF (ps)                     +8.5 / +7.7 / +8.3     +7.8 / +7.8 / +8.3
Hold at SS (ps)                     +25.1 / +24.3 / +26.6  +24.1 / +23.5 / +24.2
``scan_en`` to registers, SS setup  not timed              +5,226 / +5,319 /
(ps, OpenROAD on the command's                             +5,269
parasitics)
``scan_en``, FF hold (ps)           not timed              +30.8 / +32.3 / +27.5
Timed endpoints                     59,302                 73,771
Power at TT, workload (mW)          37.40 / 38.35 / 37.59  37.28 / 38.49 / 37.89
Standard cells (mW)                 16.34 / 17.05 / 16.52  16.22 / 17.19 / 16.83
Leakage before / after (mW)         0.988/0.966,           0.986/0.966,
                                    1.006/0.982,           1.004/0.981,
                                    1.005/0.971            1.027/0.985
IR drop, worst rail                 1.39% / 1.42% / 1.45%  1.39% / 1.43% / 1.46%
``clk`` arrival at SS (ps)          330 / 315 / 331        317 / 317 / 316
Skew at the flip-flops, SS (ps)     27.5 / 33.3 / 20.9     31.1 / 34.1 / 22.2
Clock slew at SS (script, ps)       46.8 / 47.1 / 46.9     49.6 / 48.9 / 45.0
Each SRAM from its registers, SS    -2.7..+8.0 /           -0.8..+7.2 /
(flow, ps)                          +0.5..+6.2 /           -3.4..+6.7 /
                                    -4.5..+4.5             -4.7..+4.7
Mean insertion at SS (flow, ps)     328 / . / 327.0        315.6 / 314.5 / 314.3
Utilization at the floorplan, with  54.86 / . / 66.05      54.76 / 55.07 / 65.93
the spares (script, %)
Utilization routed, with the        57.08 / 57.20 / 68.85  56.92 / 57.20 / 68.73
spares (script, %)
Cells placed                        71,078 / 71,511 /      70,551 / 71,589 /
                                    71,453                 70,872
Cell area (um2)                     11,112 / 11,151 /      11,062 / 11,150 /
                                    11,121                 11,089
Routed wire length (um)             395,517 / 395,588 /    395,014 / 400,404 /
                                    406,407                407,055
SLVT, RVT (script, %)               4.8, 77.9 / 6.6, 75.1  5.0, 77.7 / 6.5, 75.0
                                    / 5.9, 77.5            / 7.2, 76.9
Spares' reach, flip-flop / gate     22.5/19.4, 22.1/19.3,  22.6/20.3, 22.2/18.3,
(um)                                21.8/17.8              22.2/17.7
==================================  =====================  =====================

A dot marks a figure that the earlier records do not give. The shift
mode's worst setup path now runs from ``scan_en`` to the gated
``scan_out[15]``, which the case analysis had left untimed. Timed
endpoints rose by the scan enables of every scan flip-flop and clock gate,
which the shift mode now times, and the excepted endpoints rose from 561 to
29,538, since the paths from ``scan_en`` to the other clock's registers
fall under the crossing bounds.

Setup at SS fell by 6.8 ps in the grade (+18.6 ps) and is met. Hold at FF
is under the flow's 8 ps margin in the block and the grade by the command,
though met.

4 Extraction guard
==================

``make extraction-guard`` against the parasitics of the recording runs
(the worst optimism, sign-off less stage, over the endpoints within 100 ps
of the worst):

==========  ======  =========  =========  =========  ======
Corner      Side    Block      Grade      Compact    Guard
==========  ======  =========  =========  =========  ======
SS          setup   0.04       4.72       0.50       7.0
SS          hold    19.06      16.83      20.23      12.0
FF          setup   3.24       5.32       7.78       7.0
FF          hold    9.55       6.27       9.85       12.0
==========  ======  =========  =========  =========  ======

The sides that bind (setup at SS and hold at FF) are within their guards.
Hold at SS, whose worst is about 24 ps, and setup at FF, whose worst is
about 300 ps, are not: the block's largest hold difference is at the
sample port register ``port_data[88]`` (117.1 ps by the stage, 98.0 ps by
sign-off). The check fails on those rows, and the miss stays in
``signoff/pending``.

5 Not run
=========

No L = 27 layout was made. The ECO rehearsals were not run on the new
layouts; their descriptions belong to the layouts of release 1.5.
