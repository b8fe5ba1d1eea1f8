.. ============================================================================
.. guard-01.rst  Extraction guard measured on the hold side
.. ============================================================================

=================================================
guard-01: the extraction guard on the hold side
=================================================

1 Problem
=========

The leakage stage judges each mode and corner by its worst setup and hold
slack under its own extraction, and keeps a guard for the difference from
the sign-off command's parasitics. ``make extraction-guard`` compared only
setup slack (maximum delays) at SS and at FF, while the records of
signoff-13 and signoff-15 labelled its FF row as hold, and the leakage
stage used the same 7 ps guard for hold. The hold side had not been
measured.

2 Run
=====

``flow/extraction_guard.tcl`` now compares the setup and the hold slack
endpoint by endpoint (sign-off less stage) at each corner, over the
endpoints within 100 ps of the worst under both extractions, and judges
both corners before it fails. It ran on the 1.125 GHz block's final layout
of release 1.5, rebuilt on this machine, against the parasitics of a
sign-off command run of the timing group on that layout (functional
mode)::

  make extraction-guard GUARD_SIGNOFF=build/signoff/scan_en_try

==========  ======  ==========  ============  =========  ==========  =======
Corner      Side    Stage       Sign-off      Endpoints  Optimism    Guard
                    worst (ps)  worst (ps)               (ps)        (ps)
==========  ======  ==========  ============  =========  ==========  =======
SS          setup   15.25       21.53         3,089      0.86        7.0
SS          hold    25.35       25.09         24,871     9.97        7.0
FF          setup   308.58      309.96        705        3.30        7.0
FF          hold    8.51        8.46          28,718     4.78        7.0
==========  ======  ==========  ============  =========  ==========  =======

The optimism is the largest amount by which the stage read more slack than
the command at one endpoint. The check failed on the SS hold row (9.97 ps
against 7.0 ps), so it was seen to fail on a real input. At FF, the corner
that binds hold, the stage's optimism was 4.78 ps.

3 Fix
=====

The leakage stage keeps every cell of the fan-in cones of the paths within
its guard of the worst hold slack of each scene. That guard is now 12 ps,
above the 9.97 ps measured, and ``make extraction-guard`` judges the hold
side against it (``GUARD_HOLD_PS``); the setup guard stays 7 ps. A swap
towards RVT only slows a cell, so it can lower the hold slack of a path
only through the slew it gives its driver, and the stage checks after its
swaps that no scene's worst hold slack fell in its own extraction. The
layouts of this release are the first built with the 12 ps hold guard; the
guard's measurement on them is in signoff-16.
