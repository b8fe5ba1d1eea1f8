.. ============================================================================
.. scanen-01.rst  Scan enable timed in shift mode
.. ============================================================================

==========================================
scanen-01: the scan enable timed in shift
==========================================

1 Problem
=========

The constraints held ``scan_en`` under case analysis in both modes (0 in
``func``, 1 in ``shift``) and then gave it the 30% input delay of the shift
mode that the specification's limits require for the scan ports. A
constant port starts no timed path, so that budget bounded nothing: the
buffer tree from ``scan_en`` to the 14,375 scan flip-flops and to the test
enables of the clock gates was timed in no mode, and the port-budget check
passed without timing it.

2 Change
========

In ``shift`` the port is no longer held. It keeps its input delay of 3 ns
(30% of the 10 ns shift period) against ``clk`` and, added, against
``ring_clk``, whose chain it also enables. Both values of ``scan_en`` are
then timed in ``shift``: the shift paths, the tree to the SE pins and the
test enables, and the capture cycles between the shifts, which run the
functional paths at the shift period. ``func`` still holds it at 0.

Two follow-on changes came from the sign-off command's crossings check,
which now searches the shift mode as well:

- The functional and ring inputs keep their bound of one shift period in
  ``shift`` (a maximum delay with no clock latency), so the check takes
  them as asynchronous there (127 crossings with no entry). They are
  listed as static inputs in ``shift``, since the tester holds them during
  shift and capture. Timing them against their clocks without that bound
  was tried first: the crossings check then passed, but the sdc check
  failed them in ``shift``, where the specification's limits give them no
  budget.
- The two reset crossings named ``func`` alone. They name ``shift`` too,
  since a capture cycle in ``shift`` takes the reset synchronizers as in
  ``func``.

3 Runs
======

The sign-off command's timing group and crossings check ran on the
1.125 GHz block's final layout of release 1.5, rebuilt on this machine,
with the new constraints::

  signoff run signoff/tamega_alf.toml --only timing,crossings -j 4 --out build/signoff/scan_en_try
  signoff run signoff/tamega_alf.toml --only crossings -j 2 --out build/signoff/crossings_check

In the first run slack, corners, parasitics and electrical passed, and
crossings failed with the 127 unlisted shift-mode crossings above. With
the two follow-on changes the crossings check passed. The
paths from ``scan_en`` were then read in OpenROAD on the command's
layout and parasitics under the shift constraints:

=========  ========  ==========================  ==========================
Corner     Check     Worst path from scan_en     Slack
=========  ========  ==========================  ==========================
SS         setup     to ``scan_out[15]``         +2,893 ps
SS         hold      to a lane accumulator SE    +58.7 ps
FF         setup     to ``scan_out[15]``         +3,423 ps
FF         hold      to a lane accumulator SE    +23.1 ps
=========  ========  ==========================  ==========================

Paths from ``scan_en`` end at 14,489 endpoints (the SE pins, the test
enables and the gated ``scan_out`` pins). The layouts of this release are timed the same way by the
sign-off command; their figures are in signoff-16.
