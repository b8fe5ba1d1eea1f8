.. ============================================================================
.. pdn-01.rst  Power grid without M7 straps
.. ============================================================================

======================================
pdn-01: power grid without M7 straps
======================================

1 Run
=====

The grid stage ran on the floorplan of the first synthesis of the RTL at
L = 18 (62,205 cells, core 217.08 x 144.72 um), with M1 and M2 rails, M5 and
M6 straps and an M8 and M9 mesh, M6 joined to M8 by one connection with a
cut pitch of 0.078 um. The stage failed.

2 Report
========

The lines below are from the stage's log.

::

  [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (218.1600, 145.8090) on M6 for nets: VDD, VSS
  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 4037 cell and 7 block pins.
  [ERROR PDN-0179] Unable to repair all channels.

3 Diagnosis
===========

M6 and M8 both run east to west in this technology, so their straps never
cross and no via stack can join them. The whole lower grid, with every cell
and all seven macros, was cut off from the M9 supply pins.

4 Fix
=====

M7 straps (0.544 um wide, 10.8 um pitch) now cross the M6 straps and the M8
mesh. M6 to M7 keeps the 0.078 um cut pitch, M7 to M8 takes the default vias
and M8 to M9 takes a 0.114 um cut pitch. The M7 straps take about a tenth of
the M7 tracks.

5 Before and after
==================

The grid check of both runs is given below.

=================  =======================  =============================
Figure             Without M7 straps        With M7 straps
=================  =======================  =============================
Stage result       PDN-0179, stopped        passed
VDD, VSS           cut off from M9 pins     all shapes connected
=================  =======================  =============================

The drop analysis and the DRC of the via arrays above M6 were not run, since
both need the routed layout.
