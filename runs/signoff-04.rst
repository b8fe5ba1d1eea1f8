.. ============================================================================
.. signoff-04.rst  make signoff from a clean checkout
.. ============================================================================

==============================================
signoff-04: make signoff from a clean checkout
==============================================

1 Run
=====

A clean clone of commit ``4626721`` was built by ``make final gds`` at 4
threads (2 minutes 20 seconds from the RTL to the GDS), and ``make signoff``
then ran the sign-off command whole and the project's own scripts, with an
empty home folder. The whole call took 38 minutes 18 seconds.

The final DEF and netlist of the clean build are bit for bit those of
route-03 (equal MD5 sums), so the layout of signoff-03 is rebuilt exactly
from the committed files.

2 Report
========

The verdict lines are given below.

::

  PASS  mutants      2 of 2 items passed, 1906 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tamega_alf: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

  == scan-shift          SCAN PASS
  == four-state          FOUR-STATE FAIL: 9 outputs unknown after reset
  == final-pins          PASS pin order, sides and layers
  == clock-slew          PASS (the constraints set no clock-path slew limit)
  == clock-skew          report written
  == final-vt-mix        PASS threshold mix
  == final-utilization   PASS utilization
  SIGNOFF SCRIPTS FAIL: four-state

The record check compared the run's figures with ``runs/signoff.csv`` of
signoff-03 and found all 17 within their bounds.

3 Figures and open item
=======================

Setup slack is +20.7 ps at SS and hold slack +11.5 ps at FF, the IR drop
2.28%, utilization 58.23% and leakage at TT 0.988 mW, as in signoff-03.

The four-state run fails because scan_out[1] to [7] stay unknown after
reset in functional mode (scan_out[0] and [15] only at the first check).
Chains 1 to 7 end on registers without reset, such as lane accumulators and
the fold buffer. The fix is either a chain end that reset clears or
scan_out gated by scan_en at its port. It stands in ``signoff/pending``, so
the block is not signed off.
