.. ============================================================================
.. signoff-11.rst  Release run of 1.2 from a clean checkout
.. ============================================================================

===========================================================
signoff-11: release run of 1.2 from a clean checkout
===========================================================

1 Run
=====

A clean checkout of the release commit ``d3859cb``, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release``: both grades' layouts
and views side by side, then the sign-off command on one grade after the
other with the release bars, each followed by the frozen check of its
leakage stage, while the own scripts of both grades ran beside. Both final
DEFs are byte for byte those of signoff-10 and power-01 run C, so every
figure of signoff-10 stands. The design files of ``d3859cb`` are those of
``b0ed032``; the commits between them added documents, run records,
``runs/signoff.csv`` and the pending row.

2 Report
========

The command's verdicts and the own scripts:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 182 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 189 s
  == own scripts, grade 1125
  SIGNOFF SCRIPTS FAIL: liberty-ports
  == own scripts, grade 1200
  SIGNOFF SCRIPTS PASS

The 1.125 GHz block's figures equal signoff-10's: power at TT 37.554 mW,
setup +19.554 ps at SS and hold +8.11 ps at FF. The only own script that
fails is the timing model check of the 1.125 GHz block at SS, with the
same two arcs as in signoff-10 (``smp_valid`` +6.97 and +5.98 ps), which
stands in ``signoff/pending``.

The run took 109 minutes on 15 cores. Its last line reads ``SIGNOFF
FAILED: scripts (grades 1125 1200)``: the target names every grade when the
scripts fail, although only the 1.125 GHz block's Liberty check failed, as
the scripts log shows. The command's LVS and DRC notes are those of
signoff-10; the flow's LVS target was not run.
