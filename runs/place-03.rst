.. ============================================================================
.. place-03.rst  Placement repeated from a clean checkout
.. ============================================================================

==================================================
place-03: placement repeated from a clean checkout
==================================================

1 Run
=====

A clean clone of commit ``7b6d30c`` was built by ``make ci`` through global
placement and then by ``make place`` to setup repair, at 8 threads, to tie
the placed figures to a commit.

2 Results
=========

Every figure equals that of place-02, as the table shows, so place-02 was
made from the same RTL and settings.

======================================  ============  ============
Figure                                  place-02      place-03
======================================  ============  ============
Cells placed (taps and macros aside)    65,295        65,295
Cell area placed (um2)                  10,492.4      10,492.4
Utilization placed                      55.10%        55.10%
WNS at SS, ideal clocks (ps)            +23.8         +23.8
TNS at SS (ps)                          0.0           0.0
Hold, ideal clocks (ps)                 -7.3          -7.3
======================================  ============  ============

The same clean clone passed ``.ci/run`` in 7 minutes 5 seconds with an
empty home folder.
