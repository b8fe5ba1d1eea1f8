.. ============================================================================
.. specification.rst  Tamega-ALF block specification
.. ============================================================================

==============================
Tamega-ALF block specification
==============================

.. sectnum::
   :depth: 2

Design
======

Tamega-ALF estimates the AVS3 adaptive loop filter (ALF) and enhanced sample
offset (ESAO) parameters of one 2160p25 4:2:0 10-bit program. The in-loop
filter partition streams each CTU as deblocked and original samples with a
three-sample margin. The block gathers the ALF correlation statistics and the
ESAO class statistics during the picture. At picture end a solver fits the
filters, chooses the filter and band counts, and sends the parameters on a
64-bit result stream.

The block is one flat ASAP7 hard macro, ``tamega_alf``, with a core clock of
1.125 GHz (889 ps) at the SS corner (0.63 V, 100 C) and seven SRAM macros.
The ports, beat and word formats, the ring register map and the reset
behaviour are given in the document Tamega-ALF port interface. The integer
rules behind every result are given in the document Tamega-ALF statistics and
solver rules.

The main figures are listed below.

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Core clock                             1.125 GHz (889 ps), SS, 0.63 V, 100 C
Ring clock                             200 MHz, asynchronous to the core
Lane count L                           18
Sample period                          3 cycles (54 / L)
Throughput                             375 Msamples/s
Needed for 2160p25 4:2:0               311 Msamples/s
Result latency                         under 100,000 cycles after a picture
Picture sizes                          8 to 3840 by 8 to 2160, multiples of 8
SRAM macros                            7 (6,701 um2)
=====================================  ======================================

Clocks, resets and modes
========================

Clocks
------

The block has two clocks that are asynchronous to each other. Their periods
in the two sign-off modes are listed below.

==========  ===========  ==========  ========================================
Clock       Functional   Scan shift  Domain
==========  ===========  ==========  ========================================
clk         0.889 ns     10 ns       datapath, memories, solver, port logic
ring_clk    5.0 ns       10 ns       register ring, shadow, transfer register
==========  ===========  ==========  ========================================

Every register group with an enable is clocked through an integrated clock
gate (ICGx1) whose test enable is ``scan_en``. A gate's enable is forced to 1
while its domain is in reset, so every gated register that has a reset sees
it. A few held words have no reset (the captured configuration, the
committed configuration and the status hold), and their gates open only for
a load. The SRAMs are clocked from the register tree of ``clk``.

Resets
------

Each clock has its own active-low reset. ``rst_n`` is synchronized to ``clk``
on both edges by two flip-flops, and ``ring_rst_n`` to ``ring_clk`` likewise.
The synchronized core reset first drives the port registers of ``smp_ready``
and ``res_valid`` to 0, and one cycle later resets the rest of the core.
Every flip-flop behind the synchronizers uses a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous one. The behaviour of each reset
alone and the minimum lengths are given in section Resets of the port
interface document.

Modes
-----

The two sign-off modes are ``func`` (``scan_en`` held at 0) and ``shift``
(both clocks at 100 MHz). Every port budget names its mode. In ``shift``
``scan_en`` is not held: it is timed against both clocks with the 3 ns input
delay of the scan ports, so its buffer tree to every scan flip-flop and to
the clock gates' test enables is timed, as are the shift paths and the
capture cycles between the shifts.

Data flow
=========

The data flow runs from the north edge to the south and back to the north.
The units are listed below.

==========  ============  ====================================================
Instance    Module        Function
==========  ============  ====================================================
u_smp_if    smp_if        port registers, skid buffer, tag check, picture
                          control
u_win       win           line buffer, 7x7 window, nine tap values, ESAO
                          class, band and error, tap FIFO
u_seq       lane_seq      sample period, operand registers per lane row,
                          lane and fold control
u_lane[n]   lane          operand select, 11x11 multiplier, three 34-bit
                          accumulators
u_fold      fold          fold buffer, fold engine, correlation memories,
                          written-class vector
u_esao      esao          read, add and write of ESAO entries, clear pass
u_solver    solver        ESAO decisions, LDL^T fits, region merging,
                          result message
u_res_if    res_if        long-haul register, output register, skid buffer
u_ring      ring          register ring, shadow, status
u_cfg_sync  cfg_sync      ring-to-core and core-to-ring transfers
==========  ============  ====================================================

Each centre gives 54 products. Lane n computes terms 3n to 3n+2, one product
a cycle, so a centre takes three cycles at L = 18. The lanes and the ESAO
unit take one tap FIFO entry each sample period. At a frame's last centre the
lanes' totals are captured for the fold engine, which adds them into the
frame's class while the next frame is accumulated.

.. include:: spec/window.rst

.. include:: spec/statistics.rst

.. include:: spec/solver.rst

.. include:: spec/ring.rst

Memories
========

The seven macros are the requirements' sizes and the platform's views. They
are listed below.

=================  ===============  ===============  =========================
Instance           Macro            Words used       Contents
=================  ===============  ===============  =========================
u_win_buf0, 1      fakeram7_128x64  120 of 128 each  14 row slots and 6
                                                     original-sample slots
u_corr_mem0, 1     fakeram_256x128  252 and 234      18 classes of 54 terms,
                                                     two terms a word
u_esao_mem0, 1     fakeram_256x128  204 each         816 ESAO entries, two a
                                                     word
u_solve_mem        fakeram7_128x64  see Solver       statistics and factors of
                                                     the fit in progress
=================  ===============  ===============  =========================

Every macro is single-port, with 218 ps from clock to output and 50 ps of
setup and hold, and has only a typical Liberty view. Its timing therefore
takes a 10% derate, and every figure that rests on it is an estimate. The
pins are on the left edge on M4. fakeram7_128x64 ships no model, so the
project's own simulation models of both macros are used (a read returns the
word before a write to the same address).

Sizing and lane count
=====================

The lane count was decided at the first synthesis at L = 18 (run place-01
in the run records). The count by unit is given below.

==============  ======  =======  ======  =========
Unit            Copies  Cells    Flops   Area um2
==============  ======  =======  ======  =========
u_solver        1       25,632   3,903   3,449.8
u_lane          18      18,710   3,222   2,687.8
u_win           1       5,776    2,719   1,101.1
u_fold          1       5,057    2,385   989.2
top level       1       2,482    0       125.0
u_smp_if        1       1,583    676     283.4
u_esao          1       930      300     156.4
u_seq           1       752      558     175.0
u_res_if        1       539      211     84.7
u_cfg_sync      1       463      236     81.7
u_ring          1       270      156     57.3
reset stages    2       11       8       2.5
total                   62,205   14,374  9,194
==============  ======  =======  ======  =========

One lane is about 1,039 cells, so L = 27 would give about 71,600 cells. L = 18
lands nearer the estimate of 50,000 cells and is kept, with a sample period
of 3 cycles and a throughput goal of 3000 cycles per 1000 picture samples.
The block is 24% above the estimate, mainly because the solver holds 41% of
the cells. The planned size is therefore corrected to about 62,000 cells and
10,200 um2 of scan cells. No function was added or removed to move the count.

Timing
======

At 889 ps, less 27 ps of setup uncertainty and 5% OCV, the budgets between
flip-flops at SS are given below.

===================================  ===========  =========  ===============
Launch and capture                   Clock to Q   Setup      Logic left
===================================  ===========  =========  ===============
RVT scan flip-flop (SDFHx1)          97 ps        36 ps      about 680 ps
LVT scan flip-flop                   73 ps        24 ps      about 715 ps
SRAM output to flip-flop             240 ps       36 ps      about 550 ps
===================================  ===========  =========  ===============

Every port is registered at the port. The binding paths are the lane
multipliers and accumulator loops, the ESAO read-add-write, the SRAM
outputs, the tap-value registers of each lane row and the stages of the
solver's 32x32 multiplier. Synthesis starts in RVT and uses LVT and SLVT
where the paths need them. The Vt mix is held to at most 35% SLVT and at
least 30% RVT of the cells, and is measured at every placement.

The port budgets count from the mean clock arrival at the port registers:
360 ps of input delay on the sample bus and on ``res_ready``, 400 ps of
output delay on ``smp_ready`` and the result stream, and 2.5 ns on the ring
ports against ``ring_clk``. The two resets and the two crossings of the
configuration handshake are bounded by a maximum delay of one period of the
capturing clock, with no hold check, because their synchronizers take them.

Hold is repaired at the FF corner with 10 ps of uncertainty and a margin of
8 ps on top. Repair works on estimated wires, and sign-off times extracted
ones. Over the 15,029 endpoints that repair left within 30 ps at FF in run
route-04, the hold slack of the extracted layout was at most 8.0 ps below
the global-route estimate (median 0, 99th percentile 3.3 ps), so the margin
is that loss. The worst hold slack at FF of the flow's extraction and of
the sign-off command agreed within 1 ps (route-03 +12.0 ps against
signoff-03 +11.5 ps). That estimate was read on the global
routes written after repair, so it left out the loss from the repair's own
estimate to those routes. Rerouting the block after repair moves the clock
arrivals at the leaves, and in release 1.2 it took one scan link of the
1.2 GHz grade from +9.4 to +6.55 ps, where the grade ended at +6.5 ps
(run hold-01). The global-route stage therefore repairs hold once more on
its final routes when an endpoint lies under the margin, and routes only
the nets that this repair touched.

Leakage recovery
----------------

After detailed routing, cells are swapped to a higher-threshold flavour of
the same footprint, SLVT to LVT and then LVT to RVT, so no cell moves and no
wire changes. Cells with a pin on a clock net or a sequential master (tree
buffers, clock gates, registers and SRAMs) and the port buffers keep their
flavour. The choice is made on extracted parasitics in both modes at SS and
FF. At SS, with 20 ps of input slew and a 2.88 fF load, a median stage
takes 27.3 ps in SLVT, 33.3 ps in LVT and 43.2 ps in RVT, so with the 5%
late derate one swap adds about 6.3 ps (SLVT to LVT) or 10.4 ps (LVT to
RVT). Its setup bounds carry a guard of 7 ps and its hold bounds one of
12 ps (run guard-01). Against the sign-off command's parasitics, within
100 ps of the worst, the stage's extraction reads at most 1.1 ps more setup
slack at SS and 4.1 ps at FF on the final layouts of the three
configurations, and at most 9.6 ps more hold slack at FF in the block and
the grade (``make extraction-guard``, run signoff-17). At sample port
registers 48 to 74 ps above the worst hold slack it reads more, up to
19.1 ps at SS in the block and 16.6 ps at SS and 22.8 ps at FF in the
derivative, which the hold guard does not cover. Every path through a
swapped cell must keep the worst setup slack before the stage plus one LVT
to RVT step and the setup guard, and a cell is tried only where its slack
also covers its own swap. The fan-in
cone of every endpoint within two LVT to RVT steps and the setup guard of
its mode and corner's worst setup slack, or within the hold guard of its
worst hold slack, keeps every cell and every load on its nets, so that the
delays and slews of those paths cannot change.
The worst setup and hold slack of each mode and corner must not fall below
its value before the stage, and a swap that lowers one, or adds a slew,
load or fanout fault, is taken back. The sign-off command's frozen check,
in a configuration of its own with the same limits, shows that the stage
changed cell masters alone.

.. include:: spec/clock_tree.rst

Floorplan
=========

The outline is sized from the scan netlist's cell area and the macros at
54% utilization, with a 3:2 aspect and the long side north. The figures of
the current floorplan (run place-02) are given below.

============================  =========================================
Figure                        Value
============================  =========================================
Scan cell area                10,242 um2
Macro area                    6,701 um2
Core                          217.08 x 144.72 um
Die                           219.24 x 146.88 um
Utilization at floorplan      54.3%
============================  =========================================

The layout follows the data flow. The sample bus pins, the window logic and
the two line buffers sit at the north edge, with the result stream pins and
the result interface to the east. The lanes form the middle band under the
window. The correlation memories with the fold engine between them lie in
the south-west, the solver and its working store in the south centre, and
the ESAO memories with the ESAO unit between them in the south-east, all
flush with the south edge. The ring, clock, reset and scan pins are on the
west edge. Soft placement blockages cover the macro halos and the narrow
channels along the die edge, never the channels of the fold and ESAO units.
The pins of the two wide interfaces are on M5 and M7 in the order of the
pin-order file, which is frozen with the outline. Signals route on M2 to
M7, inside the M1 to M7 range that the requirements give, because the
platform defines no routing tracks on M1, which holds only the cells' pins
and the rails. Clocks route on M4 to M7. The power grid has M1 and M2 rails, M5 and M6 stripes, M7 straps that
join M6 to M8, and an M8 and M9 mesh, with the supply pins on M9. For the
drop analysis the block is fed at points on its M9 straps on a 50 um grid,
an assumption until integration gives the SoC's bump map.

RTL freeze
----------

The RTL is frozen from this point on. The outline and the pin order are
frozen with it:

- The core is 217.08 by 144.72 um (die 219.24 by 146.88 um), 3:2 with the
  long side north. It was sized from the scan netlist's cell area
  (10,242 um2) and the macros (6,701 um2) at 54% utilization, and the flow
  now takes it as fixed (``CORE_SIZE``) rather than from each synthesis.
- The pin order of both wide interfaces, their sides and layers, and the
  west-edge pins are those of the file ``flow/pin_order.txt``.

A later change of the RTL needs a reason from a report, a review or a
failing test, named in its commit. Coverage of lines and branches joins the
continuous integration from the freeze.

Test
====

The design has full scan in 16 chains. Chains 0 to 14 hold the ``clk``
registers, balanced to within 10%, and chain 15 holds the ``ring_clk``
registers, so no chain crosses clocks. No chain ends on a synchronizer's
first stage. Flip-flops are swapped for SDFH cells after the floorplan and
stitched by location after the first global placement. Once the clock tree
stands, the chains are stitched again along its leaves: each chain takes a
band of whole leaf nets from north to south, walks them in four strips, and
visits every flip-flop of a leaf before the next. A shift between two leaves
sees their skew and most such links need hold buffers, while a shift within
a leaf needs almost none. Every clock gate has its test enable on
``scan_en``. Each ``scan_out`` pin is driven through an AND gate with
``scan_en``, so that it stays at 0 in functional mode, where the last
flip-flop of a chain may hold data that no reset clears.

Hand-off views
==============

``make views`` writes the views below from the final database into
``build/views``. The abstract and the three timing models are also kept in
``views/``, and each whole sign-off run compares them with the ones just
built.

======================================  =====================================
View                                    File
======================================  =====================================
Layout                                  ``tamega_alf.gds``
Abstract (size, pins, obstructions)     ``tamega_alf.lef``
Timing models at SS, TT and FF          ``tamega_alf_SS.lib`` and so on
Netlist                                 ``tamega_alf.v``
Parasitics at SS, TT and FF             ``tamega_alf_SS.spef`` and so on
Constraints by mode and corner          ``tamega_alf_func_SS.sdc`` and so on
Pin order                               ``pin_order.txt``
======================================  =====================================

Each timing model is written in a session with one corner loaded, from the
functional constraints with no driving cell on the clock ports, because a
model counts that cell into every arc. The constraint views stand alone:
the port budgets' reference to the mean clock arrival is resolved to the
arrival at that corner, late for the maximum delays and early for the
minimum ones, so there is one file for each mode and corner. The platform
has one set of RC rules, so the three parasitic views are equal.

The timing models are compared with flat timing of the routed layout at
each corner. Both are timed from the same extracted parasitics and the same
functional constraints, apart from the output loads of the inputs' timing
(below), with ``clk`` an ideal edge. For an input whose data
reaches the port at time A and leaves a flat slack S, the block needs
T - A - S before the clock edge (T is the 889 ps period), which is the
delay from the port to its register, less the clock arrival there, plus
its setup time, and that is what the model's setup arc gives at the port's
slew. The model leaves clock uncertainty to the integrating design, so the
flat slack is taken without it. For an output, the clock-to-output arc
equals the flat delay from the clock port to the output pin at the same
load, read without derates, since the model carries none on these arcs.
Both sides rest on the same delay calculation and differ only where the
model's tables are interpolated, which a quadratic through neighbouring
index points puts below 0.15 ps. An arc may therefore lie at most 0.5 ps
below flat timing, where it would promise the integrator time that the
block does not give. It may lie up to 5 ps above it, which costs the
integrator under 1% of the period and is still far below the error of a
wrong corner or a missing derate (tens of ps).

The tolerance holds only where a port drives a short wire. The model's
setup and hold tables are indexed by the slew at the pin, while in flat
timing a long wire from the pin to its first cell slows the slew that the
first cell sees, which the tables do not follow. Every input but the two
clocks therefore drives one buffer that stands within 20 um of its pin
(Manhattan distance from the pin to the buffer's centre): the flow keeps a
single buffer load within that reach and puts a buffer at the pin in front
of any other load.

Two inputs depend on the load of an output. The first gate of
``smp_valid``, the AND of valid and ready, also reads ``smp_ready``, and the
first gate of ``res_ready`` reads ``res_data[63]`` (``res_data[62]`` in the
1.2 GHz grade). The timer gives a gate's output the worst slew over its
inputs, so the load on that output sets the slew, and hence the delay, of
the stages after the gate. The model writer takes no load from the
constraints and times the inputs with every output at the maximum
capacitance of its model pin (46.08 fF, and 92.16 fF for ``smp_ready`` in
the 1.2 GHz grade). A setup arc cannot depend on the load of another pin, so
the model holds for any load up to that limit, and at a light load it asks
for more setup time than the block needs, up to 7 ps at ``smp_valid`` at SS
with the constraints' 3 fF on ``smp_ready``. The check therefore times the
inputs with every output at the maximum capacitance of its model pin, and
the outputs at the constraints' load. On the release 1.2 views every setup
arc of both grades then lies between 0.24 ps below and 0.52 ps above flat
timing at every corner (run liberty-02). Cutting the reconvergent arcs in
these cones changed nothing, and a copy of the layout with a buffer between
each output that the block reads inside and its port made the arcs
independent of the load (within 0.45 ps at the constraints' load). The
earlier attempts (an ideal input ramp in place of the driving cell, the scan
flip-flop's conditional arcs, the clock gates' enables, the writer run
inside the flat session) had excluded the rest.

.. include:: spec/speed_grade.rst

.. include:: spec/compact.rst

.. include:: spec/power.rst

.. include:: spec/engineering_changes.rst

.. include:: spec/verification.rst
