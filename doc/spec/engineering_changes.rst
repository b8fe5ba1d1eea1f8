.. ============================================================================
.. engineering_changes.rst  Spare cells and the metal-only ECO stage
.. ============================================================================

Engineering changes
===================

A logic fix found after the base layers are made must go in by metal and
vias alone. Both grades' layouts therefore hold clusters of spare cells on a
grid over the standard-cell rows, and the flow has an ECO stage that puts a
netlist change onto a routed database by connecting spare cells. The spares
drive nothing until an ECO takes them, so the function, ports, outline, pin
order and macro placement of the block are the same with and without them.

Spare clusters
--------------

A cluster carries the kinds of change that a late fix needs: an inverted or
added term in a decode, a changed multiplexer select, an added or changed
register bit, and a net driven across a cluster pitch. Each cluster holds the
cells of the table below, 14 cells 6.156 um wide in one row.

==========  ====================  =====  ==========================================
Role        Cell                  Count  Change it carries
==========  ====================  =====  ==========================================
ff          SDFHx1_ASAP7_75t_R    1      an added or changed register bit
inv         INVx2_ASAP7_75t_L     2      an inverted term; the flip-flop's QN to Q
nand, nor   NAND2x1, NOR2x1 (L)   2 + 2  an added term in a decode
ao22        AO22x1_ASAP7_75t_L    1      a 2:1 multiplexer, with an inverter on its select
aoi22       AOI22x1_ASAP7_75t_L   1      an and-or term, or an inverting multiplexer
oai22       OAI22x1_ASAP7_75t_L   1      an or-and term
xor         XOR2x1_ASAP7_75t_L    1      a changed polarity under control, a parity bit
buf         BUFx6f_ASAP7_75t_L    1      a net driven across a cluster pitch
tie         TIELOx1_ASAP7_75t_R   2      the low level on every spare input
==========  ====================  =====  ==========================================

A spare's threshold cannot change after the base layers, so it is chosen
here. The gates and the buffer are LVT: an ECO adds a gate and up to one
cluster pitch of wire to a path that closed without them, and LVT takes
20 to 25% off an RVT gate's delay at SS (NAND2x1, AO22x1 and BUFx6f at the
middle of their Liberty tables). Their leakage is small beside
the block's, since they hold static inputs. The flip-flop is the block's own
kind (SDFHx1, RVT, which is 88% of its registers), so an added bit has the
clock-to-output, setup and hold of the registers it joins, and it has a scan
twin's pins. The tie cells' threshold does not matter.

Every input of a cluster is tied low by one of its two tie cells, which
drive 14 and 15 pins. Every output is unconnected. The spare flip-flop's
clock pin is tied as well, so it loads no leaf of the clock tree and costs
no clock power. An ECO that takes it connects its clock pin to the leaf net
of a register beside it, and the ECO's own timing run then covers the added
sink.

Grid and reach
--------------

The grid has 12 columns and 9 lines over the core, a pitch of 18.09 by 16.08
um. A grid point inside a macro or its 2 um halo takes no cluster, and every
other point takes one on the free row span nearest to it, clear of the taps.
That gives 84 clusters. The pitch follows from the reach: every register of
the block must have a spare flip-flop and a spare gate within 25 um,
measured between cell centres along x and y. Half a pitch along each axis gives 17 um in open
rows; the rows beside the macros, where grid points fall inside them, set
the largest reach.

The spares are placed by the global placement stage before the placer runs,
fixed like the taps, so that the placer spreads the logic round them. Later
stages keep them where they are:

- Repair: the gates and the tie nets are marked do-not-touch. The
  flip-flop is left free, since a do-not-touch register stops the tree
  builder, but it lies on no timing path.
- Threshold swaps: the leakage stage keeps every register and every
  do-not-touch cell.
- Clock tree: the builder follows only the clock nets, and no spare is on
  one.
- Scan: the stitch and the restitch behind the tree skip the spares, so no
  chain runs through them until an ECO links one in.
- Fill: the filler cells go round the placed spares.

``make spares`` checks a layout against the stage that placed them: every
spare in place with its master and orientation, none added or removed, every
input on its own cluster's tie net, every output free, at most 16 loads on a
tie net, the spares' share of the standard-cell area between 1% and 2%, and
the reach from every register. It runs in CI on the global placement and
among the project's scripts on the final layout. The compact derivative
fits its own grid to its core (section Compact derivative).

ECO stage
---------

An ECO is described in a folder under ``eco/``: the nets it creates, the
sinks it moves off their nets, the spares it takes and their connections,
and the RTL change it implements as a patch (the folder's README gives the
format). The block's RTL and flow scripts are never edited for it, so
``make final`` still rebuilds the released database. ``make eco
ECO=eco/NAME`` applies the description to the grade's final database,
routes the touched nets again in an incremental global route and a
detailed route, and writes the changed database, DEF, GDS, netlist and
hand-off views beside the grade's build. It connects and disconnects pins
only, and refuses a spare that an earlier change already took. It adds,
moves, resizes or swaps no cell.

A register bit that an ECO adds joins its scan chain by metal, because full
scan must hold after the change as before it. The description names the
register of the chain that the spare flip-flop is to precede. The stage cuts
that one link of the chain: the register's scan input moves from its old
scan source to the spare's QN, and the spare's scan input takes the old
source and its scan enable the register's scan enable net. The chain grows
by one bit and one inversion (SDFHx1 has only QN). No stage restitches
after the change, so the change's chain file is the start's with the spare
inserted, and the scan chain check and the scan shift simulation run on
the change's netlist against it.

A change is accepted when the checks of the table below pass. Each own
check was seen to fail on a change made wrong on purpose (``make
eco-check-faults``): one that resizes a spare, one that implements the
unchanged function, and for a linked spare flip-flop a chain file with the
spare one place late and a layout without the link. A function fault that
acts only late in the solver's schedule is decided by the proof register by
register, since no run from the reset reaches it within a proof's budget
(run equiv-01).

==========================  ========================================================
Check                       Pass condition
==========================  ========================================================
Base layers                 every layer below M1 of the kit's layer map equal to the
                            start's by XOR, and every cell's master, place and
                            orientation equal; the changed metal and via layers listed
Equivalence                 the ECO netlist proved equal to the synthesis of the
                            patched RTL register by register, and to the patched
                            RTL from reset, with scan held off as in the block's
                            own proofs
Sign-off command            its timing, layout and decks groups, and the frozen check
                            against the start database (placement, ports, pin order,
                            pins, outline and the grid layers above M7), under the
                            block's limits
Scan chains                 the chains traced in the ECO netlist equal to the
                            change's chain file, every clocked spare flip-flop on a
                            chain and every idle one off, and the scan shift
                            simulation through every chain (``make eco-scan-shift``)
Flow timing                 setup and hold at SS and FF in both modes, with the
                            paths through every new net and into every spare
                            flip-flop and each endpoint's slack before the change,
                            for the record
==========================  ========================================================

Two rehearsals take changes that are not released. In the first (runs
eco-01 and eco-02) the ring acts on ``ring_update`` at its first edge
only. It adds one register bit, linked into the ring's scan chain, and a
term in the update decode, on a spare flip-flop, a NOR2 and an inverter of
one cluster 8 to 34 um from the logic they join, on ``ring_clk``. The
second (runs eco-02 and eco-03) holds Cb and Cr to at most 8 ESAO bands.
Its term joins the select that holds the band choice's registers, whose
compare input ends a ``clk`` path with 31.0 to 36.4 ps of setup slack at
SS in the three configurations. On that late input, through an AO22 11 um
from the select, the block missed setup at SS by 49.4 ps (eco-02). On the
select's early input, the state decode, which arrives 268 to 380 ps before
it is needed, the same term left the worst slack of the choice registers
within 0.1 ps of the start in every configuration (eco-03).

A term that must join a path with less slack than one spare gate costs
(60 to 90 ps at SS with its wire) is therefore mapped onto an early input
of the logic it joins. The mapping is chosen from the arrival times of the
start layout, and each configuration gets a description from its own
netlist, since repair buffers and their names differ. A new load on a
near-critical net counts as well. In the derivative, a NAND2 on the
component register's output pins took 1.2 ps off the worst setup slack
at SS, so the chroma term was taken from the existing component decode
instead.

Drive of the spare gates
------------------------

The gates of a cluster are x1. A term that cannot move to an early input
of a near-critical path would need a stronger gate, which only a change of
the cluster, and so of every layout's base layers, can give. The table
below gives the figures of the rehearsal at the choice register with the
least slack in the block (``best_total[40]``, +33.7 ps at SS before the
change).

==============================================  ==========  ======
Mapping and gate                                Slack (ps)  Run
==============================================  ==========  ======
late input, AO22x1, LVT (as built)              -49.4       eco-02
late input, AO22x1, SLVT (timer what-if)        -34.6       eco-02
late input, AO22x2, LVT (timer what-if)         -17.3       eco-02
early input, AO22x1, LVT (as built)             +33.7       eco-03
==============================================  ==========  ======

On the late input the x1 gate cost 83.1 ps and the x2 gate 51.0 ps, so a
stronger gate would save only a term on a path with 51 to 83 ps of slack
and no early input. The early mapping closed setup and hold at SS and FF in
every configuration with the x1 gates, so the clusters stay as they are. A
change of the cluster would need every layout to be made again from its
base layers, which is outside this release.
