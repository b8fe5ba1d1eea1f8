.. ============================================================================
.. sdc-01.rst  Early sign-off with every budget in both modes
.. ============================================================================

======================================================
sdc-01: early sign-off with every budget in both modes
======================================================

1 Run
=====

The early sign-off run (``signoff run --early``) read the placed DEF of
place-01 with a first form of the constraints, which set the sample bus,
result stream and ring budgets in both modes and bounded nothing else. The
run failed its ``sdc`` check in shift mode.

2 Report
========

The lines below are from the run's summary.

::

  FAIL  sdc          19 of 21 items passed, 145 s
    fail input_delay/shift: res_ready, smp_data[0], smp_data[10] and 95 more: no [[timing.port]]
      gives input_ns (the SDC has [0, 0.36] ns as written at SS); ring_shift, ring_si, ring_update: ...
    fail output_delay/shift: res_data[0], res_data[10], res_data[11] and 63 more: no [[timing.port]]
      gives output_ns (the SDC has [0, 0.4] ns as written at SS); ring_so: ...

3 Diagnosis
===========

The limits give the functional budgets in func mode and the scan budgets in
shift mode alone, and a port delay is judged against a budget of its own
mode. A second run, on the DEF of place-02, with the functional delays left out of
shift mode, failed the ``constrained`` check instead (101 inputs and 67
outputs without a delay), so the ports need a bound there.

4 Fix
=====

Each mode now sets the budgets of the ports that it uses. In shift mode the
functional ports take a delay of 0 ps on their clock and a ``set_max_delay``
of one shift period, with the written reason that the tester holds them
still. In functional mode the scan ports take the same treatment against
one core period (ring period for chain 15), once the chains are stitched.

5 Before and after
==================

The early checks on the same DEF are given below.

=============  ==================  ====================  =====================
Check          Budgets in both     Budgets in own mode,  Own mode, bounds in
               modes               no bounds             the other (now)
=============  ==================  ====================  =====================
sdc            19 of 21, fail      21 of 21, pass        21 of 21, pass
constrained    19 of 19, pass      17 of 19, fail        19 of 19, pass
exceptions     3 of 3, pass        3 of 3, pass          3 of 3, pass
Verdict        SIGNOFF FAIL        SIGNOFF FAIL          SIGNOFF PARTIAL
=============  ==================  ====================  =====================

The functional-mode bounds on the scan ports are not yet exercised, since
the chains are stitched after this stage.
