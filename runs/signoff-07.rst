.. ============================================================================
.. signoff-07.rst  Release run of release 1.0 from a clean checkout
.. ============================================================================

=================================================
signoff-07: release run of 1.0, clean checkout
=================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the
release commit ``4d7606e`` with an empty build folder. It rebuilt the block
from synthesis to GDS and the views, ran the sign-off command whole with
the release bars, the frozen check of the leakage stage and every own
script, the final equivalence run among them. The final DEF is the same
byte for byte as signoff-06's. The GDS differs only in its header's date.

2 Report
========

The verdict lines of the run are given below.

::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  slack        36 of 36 items passed, 488 s
  PASS  clocks       16 of 16 items passed, 1310 s
  PASS  power        4 of 4 items passed, 1700 s
  PASS  ir           2 of 2 items passed, 2186 s
  PASS  drc          3 of 3 items passed, 2504 s
  PASS  mutants      2 of 2 items passed, 2875 s
  PASS  gatesim      24 of 24 items passed, 2885 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       25 of 25 items passed, 207 s
  SCAN PASS
  FOUR-STATE PASS
  PASS clock slew within the SDC's clock path limit at every corner and mode
  PASS threshold mix
  PASS utilization
  LIBERTY PORTS PASS
  EQCHECK exit 0: equivalent
  SIGNOFF SCRIPTS PASS

3 Against the README
====================

Every figure of the README's targets table was compared with this run's.
All are equal: setup +32.2 ps at SS, hold +7.9 ps at FF and +23.9 ps at
SS, 69,957 placed cells, 54.35% utilization at the floorplan, RVT 78.3%
and SLVT 5.1%, IR drop 2.25%, clock slew 47.4 ps, throughput 3000,
latency at most 46,224 cycles, leakage 0.967 mW, power 54.81 mW, coverage
99.72% and 99.46%. The mutant check caught 29 of 30 and 19 of 20, as
``make function`` had with this testbench, where signoff-06, with the
testbench before the reset-to-ready check, caught 28 of 30. Against
signoff-06 only those two figures and the simulation time differ.

4 Not run or not judged
=======================

The same notes as in signoff-06 stand: the SRAM figures are estimates,
705 compare points of the command's rtl check rest on random simulation,
the DRC deck sampled 66 of 330 windows, and the flow's own LVS target was
not run.
