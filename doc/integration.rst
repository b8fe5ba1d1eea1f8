.. ============================================================================
.. integration.rst  Notes for integrating the block into the SoC
.. ============================================================================

===============================
Tamega-ALF integration notes
===============================

.. sectnum::
   :depth: 2

Placement in the SoC
====================

The block is one flat hard macro, 219.24 by 146.88 um, with one instance
for each encoder core. Its sample bus faces the in-loop filter partition
and its result stream faces the partition that takes the parameters. Both
wide interfaces are on the north edge, on M5 and M7, in the pin order that
is frozen with the outline. The ring, clock, reset and scan pins are on the
west edge. Signals use M2 to M7 inside the block and M1 only within the
cells (see the floorplan section of the specification). M8 and M9 carry
its power grid, and its supply pins are on M9.

Views
=====

``make views`` builds the hand-off views from the final database into
``build/views``, after ``make final gds`` has built the layout from the
checkout. ``make signoff`` builds them too. The views are listed below.

======================================  =========================================
View                                    File in ``build/views``
======================================  =========================================
Layout                                  ``tamega_alf.gds``
Abstract                                ``tamega_alf.lef`` (also in ``views/``)
Timing models at SS, TT and FF          ``tamega_alf_SS.lib`` and so on (also in
                                        ``views/``)
Netlist                                 ``tamega_alf.v``
Parasitics at SS, TT and FF             ``tamega_alf_SS.spef`` and so on
Constraints for each mode and corner    ``tamega_alf_func_SS.sdc`` and so on
Pin order                               ``pin_order.txt``
======================================  =========================================

The abstract is of class BLOCK. It holds the signal pins on their layers and
edges, the VDD and VSS straps on M9 as supply pins, and obstructions over
the whole block on every layer from M1 to M9. Each timing model was written
with one corner loaded and no driving cell on the clock ports. The
constraint views stand alone and carry the port budgets as numbers at their
corner. The GDS, netlist and SPEF are not kept in the repository.

The pin order file gives, for each group of pins, the edge, the span along
it and the layers in turn. The sample bus takes the west and centre of the
north edge (``smp_valid``, ``smp_ready``, the tag bits and then the
deblocked and original samples interleaved in groups of ten), the result
stream the east of the north edge (``res_valid``, ``res_ready``, then
``res_data`` from bit 63 down), both on M5 and M7 in turn, and the scan,
ring, reset and clock ports the upper part of the west edge, on M4 and M6.

Clocks
======

``clk`` and ``ring_clk`` are asynchronous to each other and need no phase
relation. ``ring_clk`` may stop while the ring is idle, that is with no
access under way and ten ring cycles after the last ``ring_update``, but it
must run from ``rst_n`` until ``smp_ready`` rises, since the reload needs
it. ``clk`` must run during ``rst_n`` for at least the minimum reset
length.

The port budgets count from the mean clock arrival at the block's
registers. The SoC therefore budgets its paths to the sample bus and the
result stream from the block's clock pin plus that arrival, which the table
gives for the final layout (sign-off command, run signoff-17). The timing
models and the constraint views carry the same figures.

================  =========  =========  =========
Clock             SS         TT         FF
================  =========  =========  =========
``clk``           317 ps     233 ps     185 ps
``ring_clk``      235 ps     175 ps     141 ps
================  =========  =========  =========

The tree's skew at the flip-flops is 31.1 ps at SS, and its slew is under
60 ps at every pin at every corner. The SRAMs are clocked through their own
gates within 10 ps of their registers at SS, which matters only inside the
block.

Resets
======

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, each
alone or both together, and need no relation to each other or to either
clock. Each must be held low for its minimum length (section Resets of the
port interface document). After ``rst_n`` the block takes no sample beat
until it has reloaded the configuration from the ring's shadow and cleared
its ESAO statistics. A source that restarts without a reset may simply send a
start beat: the block ends the picture in progress with an invalid result
message and begins again.

Programming sequence
====================

The host programs a picture's configuration as follows:

1. Shift the 96 bits of the ring in from bit 0, with ``ring_shift`` high for
   96 cycles of ``ring_clk``.
2. Pulse ``ring_update`` for one cycle. The shadow takes bits [63:0] and the
   ring takes the current status in bits [95:64].
3. Shift 96 more bits to read the status back on ``ring_so``, if needed.

A configuration reaches the core within ten ``ring_clk`` cycles of
``ring_update`` and takes effect at the next picture start. A picture in
progress keeps the configuration it started with.

Power
=====

The supply pins are the VDD and VSS straps on M9, 1.6 um wide. The static
drop figure assumes that each rail is fed at 12 points, on its M9 strap
nearest each point of a 50 um grid (25, 75, 125 and 175 um east by 25, 75
and 125 um north), until the SoC's bump map is known. The drop is given
below with the power on the sustained workload at TT (run signoff-17).

==================================  =========================================
Figure                              Value
==================================  =========================================
Power at TT, workload               37.28 mW
of which the SRAMs' views           4.56 mW
of which the assumed SRAM power     16.50 mW
of which the standard cells         16.22 mW
Leakage at TT                       0.966 mW (0.986 mW before recovery)
Static IR drop, worst rail          1.39% (9.7 mV)
==================================  =========================================

The assumed SRAM power is the requirements' 3 mW for each 256x128 macro
and 1.5 mW for each 128x64 macro, which the sign-off command adds for the
IR analysis on top of the views; it does not depend on the design. Each
SRAM's clock runs only in the cycles that access it, so the SRAMs' share
follows the workload: the figures above come from a sustained workload in
which the SRAMs are enabled in 3% to 26% of the cycles.

Test
====

The design has full scan in 16 chains. Chains 0 to 14 hold the ``clk``
registers and chain 15 the ``ring_clk`` registers. In shift mode ``scan_en``
is 1 and both clocks run at 100 MHz. Every clock gate passes the clock while
``scan_en`` is 1. The ``scan_out`` pins are 0 while ``scan_en`` is 0.

Engineering changes
===================

A change to the function of the released block is made in metal alone.
Both grades' layouts hold 84 clusters of spare cells, ``spare_000`` to
``spare_083``, on a grid of 12 columns by 9 lines (a pitch of 18.09 by
16.08 um) over the rows; grid points inside a macro take none. The compact
derivative holds 69 clusters, ``spare_000`` to ``spare_068``, on a grid of
11 columns by 9 lines (17.97 by 14.64 um). Every register has a spare
flip-flop and a spare gate within 25 um.
Each cluster holds the cells below, with every input tied low and every
output free.

==========================  =====  ==================
Cell                        Count  Instance suffix
==========================  =====  ==================
SDFHx1_ASAP7_75t_R          1      ``_ff``
INVx2_ASAP7_75t_L           2      ``_inv_0``, ``_1``
NAND2x1_ASAP7_75t_L         2      ``_nand_0``, ``_1``
NOR2x1_ASAP7_75t_L          2      ``_nor_0``, ``_1``
AO22x1_ASAP7_75t_L          1      ``_ao22``
AOI22x1_ASAP7_75t_L         1      ``_aoi22``
OAI22x1_ASAP7_75t_L         1      ``_oai22``
XOR2x1_ASAP7_75t_L          1      ``_xor``
BUFx6f_ASAP7_75t_L          1      ``_buf``
TIELOx1_ASAP7_75t_R         2      ``_tie_0``, ``_1``
==========================  =====  ==================

``make spares`` lists them with their reach from the registers. A change
is described in ``eco/NAME/eco.toml`` (the nets it creates, the sinks it
moves off their nets, the spares it takes and their connections), with the
RTL change beside it as ``eco/NAME/rtl.patch``; ``eco/README.rst`` gives the
format. ``make eco ECO=eco/NAME`` (with ``GRADE=1200`` for the grade)
applies it to the grade's final database, routes the touched nets again,
and writes the database, DEF, GDS, netlist and hand-off views into
``build/flow/eco/NAME`` (``build/1200/flow/eco/NAME``). No cell is added,
moved, resized or swapped, so only metal and via masks change, and the
abstract stays ``views/tamega_alf.lef``. A change is accepted when ``make
eco-base-layers``, ``make eco-equivalence``, ``make eco-scan-shift`` and
``make eco-signoff`` pass; ``make eco-timing`` gives the change's own paths
for the record. The rehearsals ``eco/ring_update_edge`` (runs eco-01 and
eco-02) and ``eco/esao_chroma_bands`` (runs eco-02 and eco-03) take a
change through every step. A spare flip-flop that a change takes is
clocked from the leaf of a register beside it and joins that register's
scan chain by metal, so its chain is one bit longer and inverts once
more. The change's chain file (``scan_chains.txt`` in its build folder)
then replaces the block's for test.

Speed grade 1.2 GHz
===================

The 1.2 GHz grade is the same block: the same outline, pins, pin order,
layers, macros, abstract, test and programming sequence, and the same
function, cycle for cycle at the ports. Its core clock is 833 ps; the port
budgets (360 ps in, 400 ps out, 2.5 ns on the ring ports) are the same in
absolute time, so the SoC's paths to the sample bus and the result stream
have 56 ps less of each cycle. What differs for integration is below.

``make GRADE=1200 views`` builds the grade's views into
``build/1200/views``. Its abstract is byte for byte the block's
``views/tamega_alf.lef``, and its timing models are kept as
``views/tamega_alf_1200_SS.lib`` and so on (library
``tamega_alf_1200_SS`` and so on, cell ``tamega_alf``); the other views
carry the prefix ``tamega_alf_1200``. The constraint views carry the
grade's period and its own clock arrivals.

The grade's clock arrivals at its registers, which its port budgets count
from, are given below (sign-off command, run signoff-17). The tree's skew
at the flip-flops is 34.7 ps at SS, and its slew is under 60 ps at every pin
at every corner (worst 49.5 ps at SS in the clock slew script).

================  =========  =========  =========
Clock             SS         TT         FF
================  =========  =========  =========
``clk``           316 ps     232 ps     184 ps
``ring_clk``      243 ps     180 ps     144 ps
================  =========  =========  =========

Power and drop on the same sustained workload at TT, which the grade runs
in less time (run signoff-17), with the same feed points:

==================================  =========================================
Figure                              Value
==================================  =========================================
Power at TT, workload               38.52 mW
of which the SRAMs' views           4.81 mW
of which the assumed SRAM power     16.50 mW
of which the standard cells         17.21 mW
Leakage at TT                       0.983 mW (1.010 mW before recovery)
Static IR drop, worst rail          1.43% (10.0 mV)
==================================  =========================================

An SoC that uses both grades integrates the one whose views it reads; the
two layouts differ in their cells and wires, not in their outline or pins.

Compact derivative
==================

The compact derivative is the 1.125 GHz block in a smaller outline: the
same RTL, function, ports, clock, modes, constraints, pin order (order,
edges and layers), macros, test and programming sequence, cycle for cycle
at the ports. Its die is 199.80 by 133.92 um (26,757 um2, against
32,202 um2), 3:2 with the long side north. What differs for integration
is below.

``make GRADE=compact views`` builds the derivative's views into
``build/compact/views``, with the prefix ``tamega_alf_compact``. Its
abstract and timing models are kept as ``views/tamega_alf_compact.lef``,
``views/tamega_alf_compact_SS.lib`` and so on (cell ``tamega_alf``,
library ``tamega_alf_compact_SS`` and so on). The constraint views carry the
derivative's own clock arrivals.

The pins keep the block's order, edges and layers, and take their own
positions, frozen with the outline. Each group spreads its pins evenly over
its span and alternates their layers, starting with the first layer named.
The derivative's pin order file (``pin_order.txt`` in its views) gives the
spans, and the abstract gives every pin's place.

==============  =====  =====================  =====================  =======
Group           Pins   First pin              Last pin               Step
==============  =====  =====================  =====================  =======
Sample bus      98     ``smp_valid``, x 5.05  ``smp_data[79]``,      1.06 um
(north, M5                                    x 107.79
and M7)
Result stream   66     ``res_valid``,         ``res_data[0]``,       0.99 um
(north, M5             x 130.52               x 194.77
and M7)
West group      41     ``scan_out[15]``,      ``clk``, y 130.19      0.92 um
(M4 and M6)            y 93.32
==============  =====  =====================  =====================  =======

Positions are in um from the die's lower left corner, at the pin's centre.
The east line buffer stands in the 22.7 um gap between the two north
buses, so the sample bus covers the west and centre of the edge and the
result stream its east, as in the block.

The derivative's clock arrivals at its registers, which its port budgets
count from, are given below (sign-off command, run signoff-17). The tree's
skew at the flip-flops is 22.3 ps at SS, and its slew is under 60 ps at
every pin at every corner (worst 46.2 ps at SS in the clock slew script).

================  =========  =========  =========
Clock             SS         TT         FF
================  =========  =========  =========
``clk``           316 ps     232 ps     184 ps
``ring_clk``      290 ps     214 ps     170 ps
================  =========  =========  =========

Power and drop on the same sustained workload at TT (run signoff-17),
with the block's 12 feed points a rail, which all lie inside the smaller
die:

==================================  =========================================
Figure                              Value
==================================  =========================================
Power at TT, workload               37.76 mW (block 37.28 mW)
of which the SRAMs' views           4.56 mW
of which the assumed SRAM power     16.50 mW
of which the standard cells         16.70 mW
Leakage at TT                       0.972 mW (0.993 mW before recovery)
Static IR drop, worst rail          1.46% (10.2 mV)
==================================  =========================================

Estimates and what was not run
==============================

The SRAMs have typical-only views, so every timing figure of a path through
an SRAM, their power and the static drop are estimates. The drop also rests
on the assumed feed points above. The flow's own LVS target fails as
installed and was not run. The kit has no LVS deck, so the sign-off
command's LVS check traces the GDS's metal and vias to the cells' pins and
extracts no device. At the sample and result ports the timing models agree
with the flat layout's timing within the specification's tolerance at every
corner of all three configurations (``make liberty-ports``, run
signoff-17): every arc lies between 0.27 ps below and 0.61 ps above flat
timing. Each input's setup arc holds with every output loaded up to the
maximum capacitance of its model pin; at a lighter load ``smp_valid`` and
``res_ready`` need up to 7 ps less setup time than the model asks
(specification, section Hand-off views).
