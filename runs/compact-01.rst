.. ============================================================================
.. compact-01.rst  Compact derivative: floorplan at placement and global route
.. ============================================================================

=====================================================================
compact-01: the compact derivative's floorplan, placement and routes
=====================================================================

1 Runs
======

Two layouts of the 1.125 GHz block's netlist in the derivative's outline
(core 197.64 x 131.76 um, 65.2% at the floorplan), judged at placement and
global route before either was routed in detail, against the 1.125 GHz
block's release layout (signoff-12):

- Run A: the block's floorplan rules at the derivative's scale. The line
  buffers stand at a tenth and at three fifths of the width and the pins
  take the order file's spans, so the sample bus's last pins stand over the
  east line buffer.
- Run B: the derivative's floorplan (specification, section Compact
  derivative). The sample bus ends 3 um west of the east line buffer and
  the result stream starts 3 um east of it (``PIN_SPANS``,
  ``WINDOW_SPAN = 0.10 0.64``). This is the layout of commit ``c0a18dc``.

Both ran ``make GRADE=compact`` on 8 cores, each in about 6 minutes to the
global route; every other setting is the block's. The tables by path class
come from ``make path-classes PATH_STAGE=5_1_global_route`` (the flow's
estimate of the global routes, setup at SS and hold at FF). Run B went on
to the final layout, its views and the own scripts; the sign-off command's
first whole run on it is signoff-13. The pictures are the placed layouts
after timing repair (``compact-01-a.png``, ``compact-01-b.png``).

2 Floorplan
===========

The floorplan stage gives 10,276.5 um2 of scan cells and 6,701.4 um2 of
macros over 26,041 um2 of core, 65.20% (die 199.80 x 133.92 um,
26,757 um2). With the taps the utilization script reads 65.61%. The spare
grid fits 11 by 8 points at 17.97 by 16.47 um, which leaves 65 clusters
beside the macros. In both runs the macros stand as below, apart from the
east line buffer.

==================  ======  ===============  ===============
Macro               Orient  Run A            Run B
==================  ======  ===============  ===============
``u_win_buf0``      MY      20.84, 111.22    the same
``u_win_buf1``      R0      102.94, 111.22   110.85, 111.22
others              as in the specification's table
==================  ======  ===============  ===============

3 Global route
==============

Both runs route globally with no overflow left. Both placements leave more
wires for the router's first pass than the block's, which it resolves.

==================================  ================  ================  ================
Figure                              Block             Run A             Run B
                                    (signoff-12)
==================================  ================  ================  ================
Overflow of the first routes        1,032 tracks      2,141 tracks      2,537 tracks
Final overflow                      0                 0                 0
Tightest spot                       113% at 127.7,    114% at 111.7,    121% at 57.0,
                                    142.5 um          128.8 um          79.8 um
Die above 100%                      0.1%              0.2%              0.5%
Usage M2 / M3 / M4                  9.4 / 15.7 /      13.2 / 19.6 /     13.3 / 19.7 /
                                    19.3%             24.8%             24.5%
Usage M5 / M6 / M7                  8.3 / 15.2 /      9.8 / 19.9 /      10.2 / 19.8 /
                                    7.9%              10.1%             10.4%
Usage, all layers                   12.7%             16.2%             16.3%
==================================  ================  ================  ================

The tightest spot of run A lies at the north edge over the east line
buffer, where the block's is too: the sample bus's last pins stand over the
macro and their wires turn round it. Run B moves it off the north edge to
the north-east corner of ``u_corr_mem1``, the mouth of the channel between
the correlation memories and the solver, where the lanes that reach down
beside the memory meet the solver's wires. That spot is denser (121%) but
lies over logic with free tracks around it, away from the pins.

4 Timing at global route
========================

Setup at SS and hold at FF on the global-route estimate, worst slack by
path class in ps:

============================  ==========  ==========  ==========
Path class                    Block       Run A       Run B
============================  ==========  ==========  ==========
SRAM address and write data   +8.9        -10.3 (2)   +47.2
Solver ESAO engine            +26.6       -5.4 (1)    +25.6
Fold                          +24.1       +1.7        +33.9
Lane multiplier               +24.7       +8.2        +26.9
Lane accumulator loop         +31.9       +11.8       +29.3
Solver multiplier             +11.9       +12.7       +17.7
Solver reciprocal             +33.9       +13.0       +31.5
Solver fit and control        +26.4       +14.3       +28.4
ESAO read, add and forward    +40.9       +42.0       +37.3
Worst setup, all classes      +8.9        -10.3       +17.7
Worst hold at FF              +8.6        +8.0        +8.3
============================  ==========  ==========  ==========

In run A three endpoints fail (TNS -21.5 ps): two writes into
``u_solve_mem`` and one register of the solver's ESAO engine. Run B has no
failing endpoint and the best worst slack of the three. The lanes' places
against their rows' tap-sum registers (``flow/scripts/lane_reach.py`` on
the placed layouts) are about the block's:

==============================  ==================  ==================  ==================
Figure                          Block               Run A               Run B
==============================  ==================  ==================  ==================
Lanes' band, east               20.6 to 122.4 um    10.7 to 118.5 um    10.7 to 113.3 um
Lanes' band, north              55.6 to 124.7 um    51.8 to 121.0 um    50.5 to 122.3 um
Lane to its row, mean / most    48.3 / 61.5 um      49.1 / 67.5 um      48.9 / 69.5 um
==============================  ==================  ==================  ==================

Run B was taken on. Its first routes left more overflow than run A's
(2,537 against 2,141 tracks) and its tightest spot is denser, but it has
the better timing in every class that binds, and nothing stands over a
macro at the pins.

5 Run B routed
==============

Run B routed in detail with no violation in about 4 minutes and no
antenna violation. The leakage stage then timed the routed layout on the
flow's extraction, before and after its threshold swaps (927 SLVT to LVT,
631 SLVT to RVT, 4,393 LVT to RVT):

======================  ==============  ==============
Figure                  Block           Run B
                        (signoff-12)
======================  ==============  ==============
Setup at SS (func)      +15.2 ps        +22.6 ps
Hold at FF (func)       +8.5 ps         +4.8 ps
Hold at SS (func)       +25.4 ps        +21.2 ps
======================  ==============  ==============

Hold at FF ends 3.7 ps under the block's, and under the flow's 8 ps hold
margin: the margin holds at the global route (+8.3 ps) and is lost on the
way to the extracted layout. It stays positive. The own scripts and the
sign-off command's figures for this layout are in signoff-13.

6 What was not run
==================

No congestion map by gcell was drawn. The tightest spots and the usage by
layer are the router's own report. Run A was not routed in detail.
