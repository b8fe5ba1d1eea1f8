.. ============================================================================
.. spares-01.rst  Spare clusters: first layouts of both grades
.. ============================================================================

=======================================================
spares-01: spare clusters, first layouts of both grades
=======================================================

1 Runs
======

The spare clusters of the specification's engineering changes section were
placed by the global placement stage (commit ``80588f2``) and both grades
were laid out to GDS with 4 threads on cores 8 to 11 (about 5 minutes for
the 1.125 GHz block and 10 for the grade, beside other runs). The sign-off
command then ran its structure, equiv, rtl, gatesim and power checks on the
1.125 GHz layout (``--only``, verdict PARTIAL). "Release 1.2" is the final
layout of that release, timed by the same flow reports.

2 What the sign-off command sees of the spares
===============================================

No check needed an entry in the configuration for the spares:

::

  PASS  structure    6 of 6 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 110 s
  PASS  rtl          ...  not a full proof: 703 of 43977 compare points rest on 20000 random cycles
  PASS  power        4 of 4 items passed, 1559 s
  PASS  gatesim      24 of 24 items passed, 3156 s
  figures: power_mw=37.236

The structure check accepts cells whose outputs drive nothing and whose
inputs are tied, the equivalence and rtl checks find no counterpart to
miss, and the testbench passes on the final netlist with the spares in it
from every start state. The power check counts their leakage; their inputs
never switch. The rtl check rests 703 compare points on random cycles,
against 699 in release 1.2, all in the lanes' partial products as before.

The project's design check failed at first on the global placement,
because the spare flip-flops' tied clocks are unclocked register pins:

::

  CHECK FAIL check_setup: There are 84 unclocked register/latch pins. spare_000_ff/CLK ...

It now accepts unclocked clock pins on spare flip-flops alone and counts
them (``CHECK 84 spare flip-flops with a tied clock``).

3 Spares and their reach
========================

``make spares`` on the first 1.125 GHz layout failed on every cluster's
second tie net, which drove 17 pins against the bound of 16, so one NOR2
moved to the first tie net (14 and 15 loads); the grade was built after
that change and passes. A copy of the grade's final DEF with one spare
moved by one site and one with a spare input taken off its tie net both
fail:

::

  FAIL spare_010_nand_0 x changed from 117.342 to 117.45
  FAIL spare_010_nor_1/B is not tied

==============================================  ==========  ==========
Figure                                          1.125 GHz   1.2 GHz
==============================================  ==========  ==========
Clusters, cells                                 84, 1,176   84, 1,176
Spare area                                      139.6 um2   139.6 um2
Share of the standard-cell area, final          1.27%       1.25%
Utilization at the floorplan without spares     54.42%      54.54%
Largest reach to a spare flip-flop              22.2 um     22.1 um
Largest reach to a spare gate                   19.8 um     19.3 um
Mean reach to a spare flip-flop                 8.9 um      8.9 um
==============================================  ==========  ==========

The largest reach lies in the fold unit and the solver, beside the macros
whose grid points take no cluster.

4 Layout figures
================

The flow's own timing of the final layouts, on its extraction, against
the final layouts of release 1.2 timed again the same way:

==============================  ============  ==========  ============  ==========
Figure                          1.125 GHz     spares-01   1.2 GHz       spares-01
                                release 1.2               release 1.2
==============================  ============  ==========  ============  ==========
Setup at SS                     +13.8 ps      +18.7 ps    +13.9 ps      +12.1 ps
Hold at FF                      +8.3 ps       +5.4 ps     +6.5 ps       +8.1 ps
Cells in the final layout       70,868        72,079      71,908        73,280
Clock insertion, mean at SS     345.4 ps      314.7 ps    305.0 ps      303.0 ps
Skew at the flip-flops, SS      24.7 ps       39.0 ps     26.1 ps       21.6 ps
Routed wire length              402,043 um    399,494 um  394,171 um    399,044 um
==============================  ============  ==========  ============  ==========

The 1.125 GHz layout's power at TT on the workload is 37.24 mW by the
command, against 37.55 mW in release 1.2 (signoff-10); its standard cells
take 16.18 mW with 904 clock buffers (16.49 mW with 1,065 in release 1.2),
from ``make power-breakdown``. The tree builder's grouping moved again with
the new placement, so that saving is not yet one that the flow holds (see
the clock tree plan). The layout's hold of +5.4 ps at FF in the flow
motivated the second hold repair of run hold-01.

5 Not run
=========

The runs were made with 4 threads, so they do not repeat the release
builds, which use 8. The command's timing, layout and decks groups were not
run on these layouts, nor was the grade's power.
