.. ============================================================================
.. route-01.rst  Clock trees, routing and GDS of the whole block
.. ============================================================================

=========================================================
route-01: clock trees, routing and GDS of the whole block
=========================================================

1 Run
=====

The flow ran from synthesis to GDS with the stages below, each a script of
its own with an ``.odb`` and ``.def`` checkpoint in ``build/flow/layout``.
Synthesis had run again before this build because an RTL file had changed
(comments only), so the cell counts differ slightly from cts-02. The routed
picture is ``runs/route-01.png``.

=========================  =============================  =========================================
Checkpoint                 Script                         Work
=========================  =============================  =========================================
``4_1_cts``                ``flow/cts.tcl``               trees at SS, SRAMs on sibling leaf buffers
``4_2_cts_repair``         ``flow/cts_repair.tcl``        setup at SS, hold at FF, both corners loaded
``5_1_global_route``       ``flow/global_route.tcl``      M2 to M7, repair on the routes, route again
``5_2_detail_route``       ``flow/detail_route.tcl``      detailed route, antenna check
``5_3_fill``               ``flow/fill.tcl``              fillers of each threshold in every row
``final/tamega_alf.*``     ``flow/final.tcl``             final ``.odb``, ``.def`` and ``.v``
``final/tamega_alf.gds``   ``flow/scripts/gds_merge.py``  KLayout merge with the platform's layer map
=========================  =============================  =========================================

Behind the tree each stage reads the constraints with ``clock_tree_built``
set, after the wires are estimated, so the port budgets count from the mean
register arrival. Repair leaves ``scan_en`` free, so the shift paths from
each ``QN`` to the next ``SI`` get hold repair too.

2 Results
=========

Timing by stage and corner is given below. Placed stages are timed on
estimated wires and the filled stage on extracted ones (``make route``
writes the same lines to ``build/flow/reports``).

==================  ======  ========  ========  =========  ==========  =============
Stage               Corner  WNS (ps)  TNS (ps)  Hold (ps)  Cells       Area (um2)
==================  ======  ========  ========  =========  ==========  =============
4_1_cts             SS      -14.1     -53.3     -63.9      66,037      10,610.7
4_1_cts             FF      +282.3    0.0       -59.3      66,037      10,610.7
4_2_cts_repair      SS      +11.6     0.0       +29.2      74,119      11,237.3
4_2_cts_repair      FF      +282.3    0.0       +14.7      74,119      11,237.3
5_3_fill            SS      +14.1     0.0       +37.7      76,643      11,447.0
5_3_fill            FF      +292.1    0.0       +11.7      76,643      11,447.0
==================  ======  ========  ========  =========  ==========  =============

The clock trees of the filled stage are given below, from the project's
clock report (latency is the mean of early and late arrival; skew is the
spread over every flip-flop of the clock).

==========  ======  =====  ============  ============  ============  =========
Clock       Corner  Flops  Insertion     Insertion     Insertion     Skew
                           min (ps)      mean (ps)     max (ps)      (ps)
==========  ======  =====  ============  ============  ============  =========
clk         SS      14127  275.8         288.2         324.0         48.3
clk         FF      14127  160.0         170.8         187.4         27.4
ring_clk    SS      248    251.9         257.1         259.3         7.4
ring_clk    FF      248    144.3         148.0         150.7         6.5
==========  ======  =====  ============  ============  ============  =========

The SRAM clocks arrive from +6 to +66 ps after the ``clk`` flip-flops' mean
at SS. Three SRAMs (``u_corr_mem0``, ``u_corr_mem1``, ``u_win_buf0``) took
siblings of the same leaf buffer, 42 to 89 um from their pins, since the
ungated part of ``clk`` has few leaves.

Repair behind the tree added 354 setup buffers and 8,036 hold buffers
(+3.6% area); repair on the global routes added 117 setup buffers and 2,416
hold buffers (+1.1%). Most hold buffers lie on the shift paths between
neighbouring flip-flops.

Global routing on M2 to M7 ended with no overflow: the first routes were
short of 888 tracks on 785 gcell edges, and the rip-up rounds cleared them.
Usage was 12.5% (M4 18.8%, M3 15.6%), so no layer adjustment was needed. M1
holds the rails and the cells' pins and has no routing tracks in the
platform.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4              886429        166715           18.81%             0 /  0 /  0
  Total          5448202        678140           12.45%             0 /  0 /  0

Detailed routing ended with no violation (4,725, 909, 262, 59 and 30 in the
first rounds, then 0) and no antenna violation, with 384,811 um of wire and
685,792 vias. The GDS holds 252 cells under ``tamega_alf`` with every
standard cell as an instance; the SRAMs stay abstract, as the platform has
no layout of them.

3 Failures on the way
=====================

The first fill stage stopped with ``DPL-0050 No fillers found for LVTN``,
because the rows hold cells of three threshold implants and only RVT
fillers were given. The stage now gives the fillers of all three.

4 Not checked here
==================

Port skew, clock-pin slew at the typical corner, IR drop and the decks are
judged by the sign-off run (signoff-01).
