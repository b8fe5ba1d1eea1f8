.. ============================================================================
.. signoff-05.rst  Whole sign-off run after closure, first leakage stage
.. ============================================================================

==================================================================
signoff-05: whole sign-off run after closure, first leakage stage
==================================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran on the layout of commit
``c387969``: route-04 with the first version of the leakage stage. It took
57 minutes on 8 cores, scripts included, and wrote the block's figures to
``runs/signoff.csv``. The views and their check had not yet joined the run.

2 Report
========

::

  PASS  slack        36 of 36 items passed, 259 s
  PASS  clocks       16 of 16 items passed, 648 s
  PASS  exceptions   3 of 3 items passed, 648 s
  PASS  ir           2 of 2 items passed, 1643 s
  PASS  drc          3 of 3 items passed, 1898 s
  PASS  gatesim      24 of 24 items passed, 2297 s
  PASS  mutants      2 of 2 items passed, 2314 s
  SIGNOFF PASS tamega_alf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       25 of 25 items passed, 143 s
  SIGNOFF SCRIPTS PASS

The own scripts of that commit all passed: scan shift, four-state, pin
order, clock slew, clock skew, Vt mix and utilization. The timing model
check came later, with the views.

3 Figures and what followed
===========================

Setup +30.6 ps at SS and +305.8 ps at FF, hold +25.6 ps at SS and +7.8 ps
at FF, leakage at TT 0.950 mW, IR drop 2.25%, 69,957 placed cells, cell
area 10,966.7 um2. Against the same layout without the leakage stage,
timed by the same command, setup had lost 1.5 ps at SS and 5.6 ps at FF
and hold 0.09 ps at FF, so the leakage bounds were missed in the command's
timing though the stage had kept them in its own. The causes and the fix
are in leak-01; the final layout's whole run is signoff-06.
