.. ============================================================================
.. route-04.rst  Hold repair volume, clock slew and four-state closure
.. ============================================================================

============================================================
route-04: hold repair volume, clock slew and scan_out gating
============================================================

1 Runs
======

Five layouts were built with ``make route final`` on 8 cores, each from
the stage that its change touched, on the RTL with the guarded register
file reads (the synthesis log has no SV-276 warning since). Each took
under three minutes. route-04 is the last of them (run E below), built from
commit ``7a076df``. The figures are the flow's own, on extracted wires.

2 Hold buffers of route-03
==========================

route-03 carried 10,605 hold buffers for 14,127 flip-flops. Each buffer was
followed to the pins it finally drives. Most drove scan inputs.

=============================================  =========
Endpoint of the buffer                         Buffers
=============================================  =========
Scan input (SI), direct or through a chain     about 8,500
Functional D input or logic before it          about 1,900
SRAM address and write data                    62
=============================================  =========

The shift links were then split by whether both flip-flops hang on one leaf
net of the clock tree.

===========================  ===========  ===================================
Shift link                   Links        Links with hold buffers
===========================  ===========  ===================================
Within one leaf net          7,325        215 (3%)
Between two leaf nets        6,919        4,992 (72%), 1 to 4 buffers each
===========================  ===========  ===================================

The chains had been stitched by location before the tree existed, so half
of the links ran between leaves and saw their skew (49.5 ps at SS, 27.8 ps
at FF), on top of 10 ps of uncertainty and a 15 ps repair margin. That was
the main cause. The tree added a second one: the SRAM clock buffers stood
beside the SRAMs, up to 89 um from their branch, which slowed the branch's
net (95 ps of slew at SS) and clocked three SRAMs 65 ps after the flops'
mean. The useful skew that the tree builder spent within its 30 ps bound
grew to 49.5 ps after routing.

3 Fixes, step by step
=====================

Each step kept the ones before it.

====  ==================================================================  ========  =======  ==========  =======  =======  =======  =========
Run   Change                                                              Hold      Cells    Cell area   WNS SS   Hold SS  Hold FF  Skew SS
                                                                          buffers            (um2)       (ps)     (ps)     (ps)     (ps)
====  ==================================================================  ========  =======  ==========  =======  =======  =======  =========
03    route-03                                                            10,605    76,776   11,474.2    +16.2    +35.3    +12.0    49.5
A     chains restitched along the tree's leaves (stage 4_2_scan_order)    5,303     71,692   11,071.5    +23.2    +17.4    +10.3    53.0
B     SRAM buffer BUFx12 beside its sibling leaf buffer, slew aim 45 ps   4,658     70,947   11,038.9    +10.3    +30.2    +13.0    19.2
C     SRAM buffer halfway between sibling and pin                         4,239     70,528   11,005.8    +10.1    +30.5    +13.1    20.3
D     hold margin 8 ps in place of 15 ps                                  3,719     70,008   11,010.7    +18.6    +24.3    +8.0     19.9
E     no bound on the gated scan outputs (constraints only)               3,693     69,957   10,966.7    +25.0    +24.2    +8.1     19.3
====  ==================================================================  ========  =======  ==========  =======  =======  =======  =========

In run A the restitch reported 7,308 links across leaves before and 808
after, and in run E 7,126 and 651. Each chain takes a band of whole leaves,
so the only links across leaves are those from one leaf to the next.

The hold margin was derived in run C and checked in runs D and E. The
global-route stage now writes the hold slack of every endpoint within
50 ps, and the extracted layout writes the same list
(``flow/hold_ends.tcl``); ``flow/scripts/hold_correlation.py`` compares
them:

::

  run C: HOLD corner fast endpoints 14847 loss_ps median +0.0 p99 +2.7 p999 +4.6 worst +7.0
  run D: HOLD corner fast endpoints 15020 loss_ps median -0.0 p99 +2.5 p999 +4.4 worst +7.9
  run E: HOLD corner fast endpoints 15029 loss_ps median +0.0 p99 +3.3 p999 +5.1 worst +8.0
  run E: HOLD corner slow endpoints 40 loss_ps median -0.1 p99 +0.6 p999 +0.6 worst +1.2

No endpoint lost more than 8.0 ps from the estimate that repair worked on
to the extracted layout, so the margin is 8 ps. The specification's timing
section states it.

4 What remains
==============

The 3,693 hold buffers of run E were followed to their endpoints again.

=============================================  =========
Endpoint of the buffer                         Buffers
=============================================  =========
Logic in front of a functional D input         1,874
Functional D input                             1,349
Scan input                                     316
SRAM write data and address                    136
Output ports and mixed loads                   18
=============================================  =========

The functional ones sit on short paths between flip-flops of different
leaves (window, fold, solver, lane to fold, sample interface, in that
order at the tree stage), which need 10 ps of uncertainty and 8 ps of
margin over at most 15 ps of skew at FF. The SRAM inputs need the macros'
own 50 ps of hold. These are the requirements' and the macros' figures, so
the design stays as it is. Delay cells in place of buffers were not tried:
they would cut the cell count, not the cause.

5 Clock slew and scan_out
=========================

The constraints now limit clock path slew to 60 ps at every corner and
mode. Measured on run D's final layout by ``make clock-slew``:

::

  CHECKED func SS clk pins 15915 worst 48.2 at clkbuf_macro_u_fold_u_corr_mem0_u_macro/A limit 60.0
  CHECKED func SS ring_clk pins 331 worst 39.4 at clkbuf_leaf_4_u_cfg_sync__153_/A limit 60.0
  CHECKED func TT clk pins 15915 worst 35.3 at clkbuf_macro_u_fold_u_corr_mem0_u_macro/A limit 60.0
  CHECKED func FF clk pins 15915 worst 29.2 at clkbuf_macro_u_fold_u_corr_mem0_u_macro/A limit 60.0

On route-03 the same script, given a copy of the constraints with the
60 ps limit, found 36 pins over it at SS (worst 95.4 ps, at the input of
the SRAM buffer of ``u_win_buf0``) and 11 at TT. Run B still had one pin
over at SS (63.0 ps at ``u_corr_mem0``'s clock pin, 67 um from its
sibling), which run C mended. Run B's failure is the script seen to fail
on a layout that breaks the limit.

The chains end on flip-flops that no reset clears: lane accumulators and
products for chains 1 to 7, which load only with samples, the window's
write data register for chain 0, which loads in the first cycle after the
release, and the crossing's transfer register for chain 15, which loads
with the reload that follows ``rst_n``. That is why chains 0 and 15 were
unknown only at the first check after release. Each ``scan_out`` now
leaves an AND gate with ``scan_en``, and the four-state run of run D's
netlist passes:

::

  clk cycles checked 592, ring_clk cycles checked 103
  smp_ready first high in clk cycle 220 (-1: never)
  FOUR-STATE PASS

The scan shift run flushed all 16 chains of the same netlist
(``SCAN PASS``, 33,657 scan_out bits compared).

6 Before and after
==================

route-03 and route-04 (run E, without the leakage stage) were both timed
and powered by the sign-off command on their final layouts: route-03 in
signoff-03, route-04 with ``--only power,slack`` (the before side of
leak-01).

==================================  ===============  ===============
Figure                              route-03         route-04
==================================  ===============  ===============
Hold buffers                        10,605           3,693
Placed cells                        76,776           69,957
Cell area (um2)                     11,474.2         10,966.7
Leakage at TT (mW)                  0.988            0.984
Setup, func, SS / FF (ps)           +20.7 / +300.8   +32.2 / +311.4
Hold, func, SS / FF (ps)            +33.8 / +11.5    +23.9 / +7.9
Clock skew at SS (ps, flow)         49.5             19.3
==================================  ===============  ===============

Leakage hardly moved, although 6,800 cells went: the SRAMs give 0.90 mW of
it, and the standard cells' share moved from 0.086 to 0.082 mW.

7 Sign-off checks
=================

The sign-off command's timing groups ran on run D's layout
(``--only slack,electrical,clocks,sdc,constrained,exceptions,structure``):
setup +26.0 ps at SS, hold +7.8 ps at FF (flow +8.0), clock skew 20.3 ps,
clock-pin slew at TT 32.2 ps. Its exceptions check failed on the two
bounds of the scan outputs, which the gates had left with no path; run E
removed them. The power check on run D gave 1.034 mW of leakage at TT,
against 0.988 mW on route-03, with SLVT at 14.1% of cells against 8.3%:
with the skew at 20 ps, setup repair used more SLVT cells. Leakage
recovery comes after. signoff-05 is the whole run of route-04 with the
first leakage stage, and signoff-06 that of the final layout.
