.. ============================================================================
.. cts-01.rst  First clock trees, SRAMs hung on leaf nets
.. ============================================================================

==================================================
cts-01: first clock trees, SRAMs hung on leaf nets
==================================================

1 Run
=====

The tree stage (``flow/cts.tcl``) built the ``clk`` and ``ring_clk`` trees on
the placement of place-04 at the slow corner, with LVT buffers (BUFx4, BUFx8
and BUFx12), ``-max_skew 30`` and ``-max_slew 60`` (ps), and clock wires
estimated on M5. The seven SRAM clock pins were taken off their nets before
the tree and then joined to the existing leaf net of their branch whose
registers lay nearest. The report session then timed the tree at each
corner (``flow/report_stage.tcl`` and ``flow/clock_report.tcl``).

2 Report
========

The tree report and the worst hold path at the slow corner, before any
repair, are given below.

::

  CTS u_fold.u_corr_mem0.u_macro clock on clknet_leaf_34_clk (clk)
  CTS u_fold.u_corr_mem1.u_macro clock on clknet_leaf_34_clk (clk)
  CTS u_win.u_win_buf0.u_macro clock on clknet_leaf_34_clk (clk)
  CLOCK clk corner slow flops 14134 insertion_min_ps 288.3 insertion_mean_ps 300.8
        insertion_max_ps 382.5 skew_ps 94.2

  Startpoint: scan_in[2] (input port clocked by clk)
  Endpoint: u_core_reset.u_rst_sync.stage1$_DFF_P_
   277.6  277.6   clock network delay (propagated)
   394.4  394.4   clock network delay (propagated)
                  -143.8   slack (VIOLATED)

3 Diagnosis
===========

The ungated branch of ``clk`` has few leaves, so three SRAMs at both ends of
the die went onto one leaf net (clknet_leaf_34_clk), 29 to 65 um away. Its
buffer then drove three long wires, and the reset synchronizer on the same
leaf arrived 94 ps after the earliest register. The first count also took
the SRAMs for flip-flops (14,134 sinks against 14,127 flip-flops).

The reference pin of the port budgets (277.6 ps) lay 23 ps before the mean
arrival, because the report read the constraints before the wires were
estimated, so ``at_mean_arrival`` chose its pin from arrivals without wires.

4 Fix
=====

Each SRAM now gets a clock buffer of its own beside its clock pin, of the
same cell as the nearest leaf buffer of its branch and driven from that
buffer's input net, so it is clocked as a sibling of that leaf and loads no
register's leaf net. Stages behind the tree estimate the wires first and
read the constraints then (``read_constraints`` in ``flow/load.tcl``), and
estimate again for the port loads. The clock report tells SRAMs from
flip-flops by their cell.

5 Before and after
==================

The figures of the tree stage at the slow corner, before repair, are
compared below. cts-02 is the fixed tree on the same placement.

======================================  ============  ============
Figure                                  cts-01        cts-02
======================================  ============  ============
Flip-flop skew, clk (ps)                94.2          42.6
Insertion delay, clk, mean (ps)         300.8         300.9
Insertion delay, clk, max (ps)          382.5         330.9
SRAM clock from flip-flop mean (ps)     not counted   -1.0 to +38.6
Skew, ring_clk (ps)                     4.0           4.0
WNS at SS (ps)                          -14.9         -14.9
Hold at SS (ps)                         -143.8        -71.4
======================================  ============  ============

After repair behind the tree (``flow/cts_repair.tcl``), cts-02 reached a WNS
of +13.6 ps at the slow corner with TNS 0, and hold slacks of +20.9 ps (slow)
and +15.0 ps (fast), on estimated wires.
