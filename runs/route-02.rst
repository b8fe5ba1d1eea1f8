.. ============================================================================
.. route-02.rst  Routed block with a buffer at every input port
.. ============================================================================

===========================================================
route-02: routed block with a buffer at every input port
===========================================================

1 Run
=====

The repair stage behind the tree (``flow/cts_repair.tcl``) now puts a BUFx2
beside each input port that drives anything but a single buffer, before
setup and hold repair, after signoff-01 failed ``port_buffers`` on
``smp_valid`` and ``ring_rst_n``. ``make final gds`` rebuilt the layout from
that stage on the tree of route-01.

2 Results
=========

The stage printed 117 ``PORT buffer on`` lines (the clock ports and inputs
already behind one buffer aside). The routed figures on extracted wires are
compared below.

======================================  ============  ============
Figure                                  route-01      route-02
======================================  ============  ============
Port buffers placed by the flow         0             117
WNS at SS (ps)                          +14.1         +14.7
TNS at SS (ps)                          0.0           0.0
Hold at SS (ps)                         +37.7         +31.6
Hold at FF (ps)                         +11.7         +11.8
Flip-flop skew, clk, SS / FF (ps)       48.3 / 27.4   48.1 / 27.2
Insertion delay, clk, SS mean (ps)      288.2         287.7
Hold buffers behind the tree            8,036         7,921
Hold buffers on the global routes       2,416         2,496
Global route overflow                   0             0
Router violations                       0             0
Antenna violations                      0             0
Cells (taps and fillers aside)          76,643        76,688
Cell area (um2)                         11,447.0      11,448.4
Utilization                             58.14%        58.15%
======================================  ============  ============

3 Sign-off
==========

A whole sign-off run on this layout (signoff-02, started with ``--record``)
was stopped after its timing checks, since it failed the same item again:

::

  FAIL  electrical   12 of 13 items passed, 223 s
    fail port_buffers: 2 ports meet logic with no buffer or pad between:
      ring_rst_n, smp_valid

All other checks that had finished by then passed (placement, structure,
design, coverage, equiv, parasitics, slack, corners, grid, bench, crossings,
lvs, clocks, constrained, exceptions, sdc).

4 Diagnosis and fix
===================

In the final netlist ``smp_valid`` drove an AND2 and ``ring_rst_n`` drove its
synchronizer beside the new buffer: setup repair had taken the one buffer
out and moved a load back onto the other port's net. The port nets and their
buffers are now set dont-touch as soon as they are wired (route-03).
