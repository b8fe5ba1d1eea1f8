.. ============================================================================
.. place-02.rst  Placement after the solver edits, with equivalence
.. ============================================================================

============================================================
place-02: placement after the solver edits, with equivalence
============================================================

1 Run
=====

``make equivalence`` rebuilt the block from synthesis to setup repair after
edits of ``rtl/solver.sv`` and ``rtl/solver_esao.sv``, with the settings of
place-01, and then proved the placed netlist against the RTL. The picture of
the placed design is ``runs/place-02.png``.

2 Results
=========

The figures of both runs are compared below.

======================================  ============  ============
Figure                                  place-01      place-02
======================================  ============  ============
Cells after synthesis                   62,205        62,274
Cells placed (taps and macros aside)    64,981        65,295
Cell area placed (um2)                  10,477.1      10,492.4
Utilization placed                      55.06%        55.10%
Overflow of global placement            0.0988        0.1000
WNS at SS, ideal clocks (ps)            +23.9         +23.8
TNS at SS (ps)                          0.0           0.0
Hold, ideal clocks (ps)                 -7.5          -7.3
======================================  ============  ============

The equivalence run held ``scan_en`` at 0, took ``scan_out`` off both
designs and started from both resets held low. It ended equivalent (exit 0),
and the make call took 54 s with the rebuild. The RTL reads arrays past
their ends in ``solver_fit.sv``, ``solver_esao.sv`` and ``solver.sv``, which
the reference writes as x, so the proof takes those values as don't care.
With the ends guarded in the RTL, the proof would hold them exactly.
