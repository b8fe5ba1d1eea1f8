.. ============================================================================
.. place-04.rst  Placement with scan chains stitched by location
.. ============================================================================

=========================================================
place-04: placement with scan chains stitched by location
=========================================================

1 Run
=====

The stitch stage (``flow/scan_stitch.tcl``, checkpoint ``3_2_scan_stitch``)
was added between global placement and design repair, and the placement was
built again from the floorplan through setup repair (``3_5_repair_timing``)
with the settings of place-02. The picture of the placed design is
``runs/place-04.png``.

2 Chains
========

The stitch follows each scan flip-flop's clock net up through clock gates and
buffers to its clock port. The 14,127 ``clk`` flip-flops are cut into 15
horizontal bands of equal count, north to south in the order of the scan
inputs on the west edge, and each band is walked in four strips, east and
west in turn, so that a chain starts and ends on the west side. The 248
``ring_clk`` flip-flops form chain 15 alone. Each synchronizer's first stage
is placed straight before its second stage, so it feeds no other flip-flop
and never ends a chain. The port buffer of each ``scan_out`` takes the last
``QN`` in place of its tie cell.

The stitch printed the line below.

::

  SCAN chains 16 core_lengths 941 to 942 spread_pct 0.11 ring_length 248
       file build/flow/reports/scan_chains.txt

The chain file has one line per cell (chain, position, instance, clock, and
1 where the cell inverts). Every SDFH cell has only ``QN``, so every cell
inverts. The eight synchronizers sit in chains 0, 2, 3 and 15, each first
stage directly before its second.

3 Results
=========

The figures before and after the stitch are compared below (slow corner,
ideal clocks). Functional timing holds ``scan_en`` at 0, so the new ``SI``
connections load the ``QN`` nets without entering a timed path.

======================================  ============  ============
Figure                                  place-02      place-04
======================================  ============  ============
Cells placed (taps and macros aside)    65,295        65,295
Cell area placed (um2)                  10,492.4      10,492.3
Utilization placed                      55.10%        55.10%
WNS at SS, ideal clocks (ps)            +23.8         +27.7
TNS at SS (ps)                          0.0           0.0
Hold, ideal clocks (ps)                 -7.3          -7.3
Design checks, both modes               pass          pass
======================================  ============  ============

The design checks of both modes passed, with the scan ports now on timed
paths (40 exception ends with paths in functional mode, 176 in shift mode).
The ``scan_en`` net is buffered as a tree by design repair; in the final
layout it reaches 14,466 enables (14,375 flip-flops and 91 clock gates)
through 867 buffers and inverters.

4 Not checked
=============

The chains were not shifted in simulation here. The chain file is written
for the project's own scan-shift simulation.
