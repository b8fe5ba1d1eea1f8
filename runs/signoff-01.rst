.. ============================================================================
.. signoff-01.rst  First whole sign-off run on the routed block
.. ============================================================================

========================================================
signoff-01: first whole sign-off run on the routed block
========================================================

1 Run
=====

``make signoff`` ran ``signoff run signoff/tamega_alf.toml -j 8`` on the
routed layout of route-01 (``build/flow/final/tamega_alf.def`` and ``.gds``),
in both modes and at the slow, typical and fast corners. It took 34 minutes
55 seconds on 8 cores.

An earlier start of the same run was stopped after its first checks, since
the layout files were rebuilt under it. Its crossings check had failed on
one entry only, a shift-mode entry for the resets:

::

  FAIL  crossings    10 of 11 items passed, 150 s
    fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier
      entry has not taken
    note: mode shift only shifts scan chains, and was not searched

Shift mode is not searched for crossings, so that entry can match nothing
and was removed; the reset entries keep ``modes = ["func"]``.

2 Report
========

The verdict and the failing items are given below.

::

  FAIL  electrical   12 of 13 items passed, 397 s
    fail port_buffers: 2 ports meet logic with no buffer or pad between:
      ring_rst_n, smp_valid
  ERROR record       0 of 1 items passed, 0 s
    error run: runs/signoff.csv has no row for tamega_alf: run once with
      --record, and commit it
  SIGNOFF FAIL tamega_alf (not signed off): 27 passed; failed: electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size, placement, structure, design,
coverage, grid, equiv, crossings, lvs, bench, parasitics, slack, corners,
constrained, clocks, exceptions, sdc, rtl, routing, macros, power, ir, drc,
gatesim, mutants and goals.

3 Figures
=========

The main figures of the run are given below.

======================================  =========================
Figure                                  Value
======================================  =========================
Setup slack, func, SS / TT / FF (ps)    +21.0 / +206.3 / +294.0
Hold slack, func, SS / TT / FF (ps)     +36.8 / +22.5 / +11.2
Setup slack, shift, SS (ns)             +6.45
Clock latency, clk, SS / TT / FF (ps)   291.5 / 216.3 / 173.7
Clock skew (ps)                         47.4
Port skew (ps)                          6.6
Clock-pin slew, typical (ps)            41.9
Power at TT, workload (mW)              54.67
Leakage at TT, before Vt recovery (mW)  0.988
Static IR drop                          2.28% (15.96 mV)
Utilization                             58.14%
Cell area (um2)                         11,447.0
Placed cells                            76,643
Wire length (um)                        384,812
Router violations                       0
DRC violations (stock rules aside)      0 (50,937 stock markers)
Crossings found                         88
======================================  =========================

The leakage of 0.988 mW at the typical corner is the figure before Vt
recovery. The IR drop rests on the feed assumption of the configuration (M9
strap points on a 50 um grid), and the SRAM powers are the limits' own, so
it is an estimate.

4 Diagnosis
===========

``smp_valid`` and ``ring_rst_n`` reached logic straight from the pin. Hold
repair had put buffers on every other input path, but ``ring_rst_n`` has no
hold check, and ``smp_valid`` fans out to several registers whose hold was
met without one. The ``record`` check needs a row of this block in
``runs/signoff.csv``, which a run with ``--record`` writes.

5 Fix
=====

The repair stage behind the tree now puts a BUFx2 beside every input port
that drives anything but a single buffer, before setup and hold repair
(route-02), and holds each one and its port net with dont-touch (route-03).
The whole run on route-03 (signoff-03) was started with
``SIGNOFF_ARGS=--record``.
