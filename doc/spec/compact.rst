.. ============================================================================
.. compact.rst  The compact derivative of the 1.125 GHz block
.. ============================================================================

Compact derivative
==================

The derivative is the 1.125 GHz block in a smaller outline, for an SoC
floorplan that gives the block a smaller slot. It has the same RTL, ports,
function, clock, modes, constraints and pin order as the block, and lays out
the block's own synthesized netlist. The outline is sized at 65%
utilization at the floorplan, by the same measure as the block's 54%, and
the die is 17% smaller. The block and the 1.2 GHz grade stay as they are.
The derivative has its own sign-off configuration (``tamega_alf_compact``),
limits, layout and hand-off views, built by ``make GRADE=compact`` into
``build/compact/``.

Targets
-------

Every target of the 1.125 GHz block holds, in the derivative's outline:

- Setup at SS, 0.63 V, 100 C with OCV at 889 ps, and hold at SS and FF, with
  27 ps of setup and 10 ps of hold uncertainty, in the functional and scan
  shift modes, with the block's port budgets.
- Full scan in 16 chains and clock gating, as in the Test section.
- SLVT at most 35% and RVT at least 30% of the cells after leakage
  recovery, and the TT leakage before and after it.
- Static IR drop at most 3% of each rail, and at most 40.0 mW at TT on the
  workload.
- At most 3000 cycles for 1000 samples and 100,000 cycles of latency.
- Spare clusters whose reach from every register is within the bound of the
  Engineering changes section, and the planned clock tree of the Clock tree
  section, with each SRAM clocked within 10 ps of its own registers at SS.
- A die of at most 26,800 um2.

Outline
-------

The outline follows the block's rule with 65% in place of 54%: the scan
netlist's cell area and the macros over the core, 3:2 with the long side
north, rounded to whole rows and sites, inside the block's 1.08 um margin.
The floorplan stage of the derivative's first layout gives the figures
below (run compact-01), and the flow takes the core as fixed
(``CORE_SIZE`` in ``flow/grade.mk``).

============================  =========================================
Figure                        Value
============================  =========================================
Scan cell area                10,277 um2
Macro area                    6,701 um2
Core                          197.64 x 131.76 um (26,041 um2)
Die                           199.80 x 133.92 um (26,757 um2)
Utilization at floorplan      65.2%
============================  =========================================

The large macros are 84 um tall in a core 131.76 um tall, so the band above
them is 47.7 um, against 60.7 um in the block. The line buffers are 21.6 um
tall and stand in that band at the north edge, so 26.1 um remain between
them and the large macros for the lanes.

Floorplan
---------

The floorplan keeps the block's data flow: samples enter at the north edge,
the window and its line buffers sit under the pins, the lanes below the
window, and the statistics memories, the solver and the ESAO unit along the
south edge. The places are given below, in um from the die's lower left
corner, as ``flow/macro_place.tcl`` writes them.

==================  ======  ==================  ==================================
Macro               Orient  Lower left          Basis
==================  ======  ==================  ==================================
``u_corr_mem0``     MY      1.08, 1.10          west edge, flush south; pins east
                                                to the fold engine
``u_corr_mem1``     R0      42.80, 1.10         25 um east of ``u_corr_mem0``;
                                                pins west, the fold channel
                                                between them
``u_solve_mem``     R0      91.54, 1.10         centred on the south edge under
                                                the solver, pins west
``u_esao_mem0``     MY      140.28, 1.10        25 um west of ``u_esao_mem1``;
                                                pins east to the ESAO unit
``u_esao_mem1``     R0      182.00, 1.10        east edge, flush south; pins west
``u_win_buf0``      MY      20.84, 111.22       west end of the window at a
                                                tenth of the width, flush north;
                                                pins east to the window
``u_win_buf1``      R0      110.85, 111.22      east end of the window, flush
                                                north, between the two buses;
                                                pins west to the window
==================  ======  ==================  ==================================

The fold channel and the ESAO channel stay 25 um wide. The fold engine
(988 um2 of cells) fills about half of its channel, and the ESAO unit's
read, add and forward loop of three cycles needs both ESAO memories within
one channel's width of its adders. Soft blockages cover the macro halos of
2 um and nothing else: every macro is flush with the core edge it faces, so
there is no narrow channel along the die edge to close.

The east line buffer is the one place where the floorplan differs from the
block's beyond its scale. In the block the buffer stands under the last
pins of the sample bus, and both the block's global route (release 1.3,
113% at the north edge by the pins) and the derivative's first global
route with the block's rules (run compact-01 A, 114% at 111.7, 128.8 um)
have their tightest spot there, where the pins' wires must turn round the
macro. In the derivative the sample bus ends 3 um west of the buffer and
the result stream starts 3 um east of it, so no pin stands over it.

The lanes fill the band between the large macros and the line buffers and
reach down into the channels beside ``u_corr_mem1`` and ``u_esao_mem0``.
Each lane reads the tap sums from the registers of its row in the lane
sequencer, and ``flow/scripts/lane_reach.py`` gives the distance from the
centre of each lane's cells to the centre of its row's registers. In the
derivative's placed layout the lanes span 10.7 to 113.3 um east and 50.5 to
122.3 um north, with the rows' registers 48.9 um from their lanes on
average and 69.5 um at most, against 48.3 and 61.5 um in the block
(run compact-01).

Pins
----

The pins keep the block's order, edges and layers (``flow/pin_order.txt``),
and the derivative gives each group its own span of the edge
(``PIN_SPANS``). ``flow/scripts/pin_spans.py`` writes the derivative's pin
order file from the block's with those spans, and the flow, the checks and
the hand-off views read that file.

==============  ==================  =====  ==============  =================
Group           Span of the core    Pins   Step            Pitch on a layer
==============  ==================  =====  ==============  =================
Sample bus      0.02 to 0.54 of     98     1.06 um         2.12 um (44 M5,
(north)         the width, 5.03                            33 M7 tracks)
                to 107.81 um
Result stream   0.655 to 0.98,      66     0.99 um         1.98 um (41 M5,
(north)         130.53 to 194.77 um                        31 M7 tracks)
West group      0.70 to 0.98 of     41     0.92 um         1.84 um on M4
                the height, 93.31                          and M6
                to 130.20 um
==============  ==================  =====  ==============  =================

The block's sample bus has a step of 1.25 um and its result stream 1.14 um.
The pin positions are frozen with the outline and given in the integration
notes.

Power grid and feed
-------------------

The grid is the block's: M1 and M2 rails, M5 and M6 stripes at a 5.4 um
pitch, M7 straps and the M8 and M9 mesh at 10.8 um, from the same offsets,
so the M9 straps stand at the same places as the block's. The feed follows
the block's rule, each rail's M9 strap nearest each point of a 50 um grid
(25, 75, 125 and 175 um east by 25, 75 and 125 um north). All twelve points
lie inside the derivative's die, so the rule gives the same 12 points a
rail, each now feeding a smaller area.

Spare cells
-----------

The clusters keep the nominal column pitch of 18 um and take one line more
than the nominal 16 um pitch gives, so the grid fits the core as 11
columns and 9 lines, 17.97 by 14.64 um. Points inside a macro or its halo
take no cluster, which leaves 69 clusters, 1.04% of the standard-cell area
in the final layout. The nominal grid of 11 by 8 points left 65 clusters,
0.99%, under the floor of the Engineering changes section. Grids of 13 or
14 columns take more clusters but leave registers over the line buffers
beyond the reach at global placement (run compact-02). In the final layout
every register lies within 21.8 um of a spare flip-flop and 17.8 um of a
spare gate, and at global placement within 21.9 and 18.5 um (block 22.3
and 19.4 um), inside the 25 um bound.

Settings
--------

The settings that differ from the block's stand in ``flow/grade.mk``:

=========================  ========================  ===========================
Setting                    Block / derivative        Reason
=========================  ========================  ===========================
``CORE_UTILIZATION``,      54%, 217.08 x 144.72 /    the derivative's outline
``CORE_SIZE``              65%, 197.64 x 131.76 um
``PIN_SPANS``              the order file's /        no pin over the east line
                           north 0.02 to 0.54 and    buffer
                           0.655 to 0.98
``WINDOW_SPAN``            0.10 to 0.60 /            the east line buffer
                           0.10 to 0.64              between the two buses
Netlist                    own synthesis /           the same gates as the
                           the block's               block
``SPARE_PITCH_X``,         18.0 x 16.0 /             at least 1% of the
``SPARE_PITCH_Y``          18.0 x 14.6 um            standard-cell area in
                                                     spares
=========================  ========================  ===========================

The placement density, the tree, the margins, the routing layers and the
leakage recovery are the block's.

Result
------

The derivative's first layout with this floorplan (run compact-01 B)
signed off in runs signoff-13 and signoff-14. Its layout with the spare
grid above signs off with the sign-off command's whole run, the release
bars and every own script (run signoff-15). The figures are given below
against the block's release layout.

==================================  =================  =================
Figure                              Block              Derivative
==================================  =================  =================
Die                                 32,202 um2         26,757 um2
Setup at SS, func (ps)              +25.3              +20.8
Hold at FF (ps)                     +8.5               +8.3
Power at TT, workload               37.40 mW           37.59 mW
IR drop, worst rail                 1.39%              1.45%
SLVT, RVT                           4.8%, 77.9%        5.9%, 77.5%
Each SRAM from its registers, SS    -2.7 to +8.0 ps    -4.5 to +4.5 ps
Spares, share of cell area          1.27%              1.04%
Spares' reach, flip-flop / gate     22.5 / 19.4 um     21.8 / 17.8 um
==================================  =================  =================

As at the block, the clock tree section's aim for the mean insertion
(319 ps) is missed on the flow's extraction, at 327.0 ps, while its skew
of 19.7 ps meets the 30 ps aim. The sign-off command reads 331 ps and
20.9 ps.
