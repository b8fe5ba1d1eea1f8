.. ============================================================================
.. compact-02.rst  Compact derivative: spare grid fitted to its core
.. ============================================================================

=====================================================
compact-02: the compact derivative's spare grid
=====================================================

1 Cause
=======

The derivative kept the block's nominal spare pitch of 18 by 16 um, which
the grid fits to its core as 11 columns and 8 lines (17.97 by 16.47 um).
The large macros cover a quarter of the core and points inside a macro
take no cluster, so 65 clusters were left, 0.99% of the standard-cell area
(run signoff-13), under the 1% floor of the engineering changes section.
The reach was met (22.6 um to a spare flip-flop and 18.9 um to a spare
gate, bound 25 um).

2 Runs
======

Each grid below was taken through the floorplan and global placement of the
derivative (8 threads, the block's netlist), where the spare report gives
the clusters, their share and the reach from every register. The pitch
sets the number of points across the core, and the flow spreads the points
evenly over it. Only the spare pitch changed between the runs.

==========  ===============  ========  =================  =========================
Grid        Pitch (um)       Clusters  Share              Worst reach at global
                                                          placement (bound 25 um)
==========  ===============  ========  =================  =========================
11 x 8      17.97 x 16.47    65        0.99% (final)      22.8 um, gate 20.9 um
12 x 8      16.47 x 16.47    62        not recorded       not recorded
12 x 9      16.47 x 14.64    64        not recorded       not recorded
13 x 8      15.20 x 16.47    80        1.26%              27.1 um to a flip-flop
13 x 9      15.20 x 14.64    85        1.34%              25.7 um to a gate
13 x 10     15.20 x 13.18    94        not recorded       25.0 um to a flip-flop
14 x 8      14.12 x 16.47    87        not recorded       26.6 um to a flip-flop
14 x 9      14.12 x 14.64    92        not recorded       27.3 um to a flip-flop
11 x 9      17.97 x 14.64    69        1.09%              21.9 um, gate 18.5 um
==========  ===============  ========  =================  =========================

The shares are read at global placement unless marked. Grids of 12
columns were left once their cluster count fell below the nominal grid's.
A reach of 25.0 um is printed to one decimal and failed the bound.

Twelve columns take fewer clusters than eleven, since more of their points
fall inside the macros. Thirteen and fourteen columns take more, but leave
registers beyond the reach at global placement beside the line buffers:
at 13 by 9 the worst register, ``u_smp_if.port_data[4]`` at 32.7, 131.2 um,
stands over the west line buffer (``u_win_buf0``, 20.8 to 37.6 um east,
111.2 to 132.8 um north). The grid point of its column at about 39 um east
falls into the macro's 2 um halo, and the next cluster to the north stands
at 51.2 um east. The same grid taken to the final layout gave 1.29% and a
reach of 19.6 um to both kinds, because placement moves those registers
off the macro, but the reach must hold at global placement, where the
continuous integration checks it.

The grid of 11 columns and 9 lines keeps the nominal column pitch and adds
one line. Its points fall clear of the line buffers' halos and 69 of them
take a cluster. It is set in ``flow/grade.mk`` for the derivative alone
(``SPARE_PITCH_X = 18.0``, ``SPARE_PITCH_Y = 14.6``). The block and the
grade keep 84 clusters on their nominal grid, and their layouts stay those
of release 1.4.

3 Result
========

The derivative was laid out again with that grid (``make GRADE=compact
final views``, 8 threads). The figures below come from the spare report on
the final layout and at global placement, and from the flow's report of
the filled layout (SS setup, FF hold).

==================================  =================  =================
Figure                              Release 1.4        11 x 9 grid
                                    (signoff-13)
==================================  =================  =================
Spare clusters                      65                 69
Share of the standard-cell area     0.99%              1.04% (1.09% at
                                                       global placement)
Reach, flip-flop / gate (final)     22.6 / 18.9 um     21.8 / 17.8 um
Reach at global placement           22.8 / 20.9 um     21.9 / 18.5 um
Cells placed                        70,778             71,453
Standard-cell area                  11,049.9 um2       11,120.6 um2
Setup at SS, flow extraction        (not recorded)     +13.2 ps
Hold at FF, flow extraction         (not recorded)     +8.6 ps
Global route overflow, final        0                  0
==================================  =================  =================

::

  SPARES clusters 69 cells 966 area_um2 114.7 share_of_cells_pct 1.04
  SPARES reach flip-flop max_um 21.8 mean_um 8.6 registers 14375 bound_um 25.0
  SPARES reach gate max_um 17.8 mean_um 6.6 registers 14375 bound_um 25.0
  SPARES PASS

The sign-off command's whole run on this layout is recorded in
signoff-15.

4 Share check
=============

The spare report now fails a layout whose spares take less than 1% or more
than 2% of the standard-cell area (``SPARE_SHARE``). It was run on the
derivative laid out again with the nominal grid (``SPARE_PITCH_Y=16.0``,
the settings of release 1.4, 8 threads), which gave release 1.4's 65
clusters and reach, and failed as it must:

::

  SPARES clusters 65 cells 910 area_um2 108.0 share_of_cells_pct 0.99
  SPARES reach flip-flop max_um 22.6 mean_um 8.8 registers 14375 bound_um 25.0
  FAIL the spares take 0.99% of the standard-cell area, outside 1% to 2%
  SPARES FAIL 1 findings

The new grid's final layout passes it (1.04%).

5 Not checked
=============

The grids other than 11 by 9 and 13 by 9 were judged at global placement
alone; their share at the final layout was not measured, and the trial
script and its logs were not kept.
