.. ============================================================================
.. eco-01.rst  Rehearsal of a metal-only ECO on spare cells
.. ============================================================================

=====================================================
eco-01: rehearsal of a metal-only ECO on spare cells
=====================================================

1 Change
========

The rehearsal takes a change that is not released: the ring acts on
``ring_update`` at its first edge only, so that an update held high for
several ``ring_clk`` cycles writes the shadow and loads the status once
(``eco/ring_update_edge``). The RTL change adds one register,
``update_held``, which is the registered ``port_update`` delayed by a
cycle, and an added term in the update decode, ``update = port_update &
~update_held``. Every former use of ``port_update`` (status load and its
clock gate, the chain's hold on update, the shadow's clock gate and
``shadow_written``) takes ``update``. The patch is applied to a copy of
``rtl/`` in the build folder, never to ``rtl/``.

The start is the routed 1.125 GHz block with 84 spare clusters, built from
the flow with ``flow/spares.tcl`` at global placement (setup +18.7 ps at SS,
hold +5.4 ps at FF in the flow's timing). It was run as::

  make eco eco-equivalence eco-base-layers eco-timing eco-check-faults \
    ECO=eco/ring_update_edge THREADS=4 PIN_CPUS=4-7 \
    ECO_START_ODB=.../spares1/flow/final/tamega_alf.odb (and _DEF, _GDS)

with the outputs in ``build/flow/eco/ring_update_edge``.

2 Spares
========

The port register ``u_ring.port_update$_DFF_P_`` has only QN, so the spare
flip-flop samples ``~port_update`` and its QN is ``update_held``. One NOR
gives ``update`` and an inverter gives ``~update`` to the three sinks that
read ``~port_update`` in the start netlist. The scan input of
``u_ring.port_shift$_DFF_P_``, the next register in the chain, stays on the
old net. The three spares come from cluster 079, the nearest to the port
register; distances are centre to centre, Manhattan.

===================  =====================  ===========================================  ==============
Spare                Cell                   Logic it joins                               Distance (um)
===================  =====================  ===========================================  ==============
``spare_079_ff``     SDFHx1_ASAP7_75t_R     ``u_ring.port_update$_DFF_P_`` (D, CLK)      10.0
``spare_079_nor_0``  NOR2x1_ASAP7_75t_L     ``u_ring.port_update$_DFF_P_`` (QN)          8.1
``spare_079_inv_0``  INVx2_ASAP7_75t_L      ``u_ring.u_config_gate._02_``,               22.2, 33.8,
                                            ``u_ring._248_``, ``_8350_``                 32.3
===================  =====================  ===========================================  ==============

The flip-flop's clock pin joins ``clknet_leaf_5_ring_clk``, the leaf of
the port register, 9.8 um from its leaf buffer. Its scan input and scan
enable stay tied low, so the new register is not on a scan chain.

3 Layout
========

The stage created 3 nets, moved 3 sinks, connected 8 pins and routed 6 nets
again (the 3 new nets, ``~port_update``, the leaf net and the cluster's tie
net). Global routing took 1.0 s and detailed routing 5.5 s, which left one
marker after its first pass and none after the third::

  ECO nets_created 3 sinks_moved 3 pins_connected 8 nets_rerouted 6 router_markers 0 antenna_violations 0

The base-layer check XORs every layer of both GDS files. The layers that
changed are listed below, with the polygons of the XOR.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Layer  M2   V1   V2   M3   V3   M4   V4   M5   V5   M6
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
XOR    45   21   8    30   14   37   12   23   2    3
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

M1, V6, M7 and the grid layers M8, M9, V7 to V9 are equal. The
abstract that ``make eco`` wrote equals ``views/tamega_alf.lef``.

4 Timing
========

The flow's timing (``make eco-timing``, extracted, one corner a session)
gives the same worst figures before and after the change in both modes,
because the change lies on ``ring_clk`` (5 ns).

=========================  ==============  ==============
Figure (ps)                Start           ECO
=========================  ==============  ==============
Setup, func, SS / FF       +18.7 / +293.7  +18.7 / +293.7
Hold, func, SS / FF        +20.1 / +5.4    +20.1 / +5.4
Setup, shift, SS / FF      +6570.8 /       +6570.8 /
                           +6779.9         +6779.9
Hold, shift, SS / FF       +20.1 / +5.4    +20.1 / +5.4
=========================  ==============  ==============

The worst paths of the change itself, in functional mode, are these:

::

  ECO_PATH spare_079_ff/D mode func corner fast hold_slack_ps 35.9 from u_ring.port_update$_DFF_P_/QN
  ECO_PATH spare_079_ff/D mode func corner slow hold_slack_ps 88.8 from u_ring.port_update$_DFF_P_/QN
  ECO_PATH eco_update mode func corner slow setup_slack_ps 4495.7 from u_ring.port_update$_DFF_P_/QN to u_ring.u_shadow_gate.u_icg/ENA
  ECO_PATH eco_update_held mode func corner fast hold_slack_ps 65.3 from spare_079_ff/QN to u_ring.chain_status[1]$_DFF_P_/D

The sign-off command's timing, layout and decks groups and its frozen
check then ran on the change (``make eco-signoff`` with the same start,
6 jobs, about 31 minutes), with a PARTIAL verdict since the function and
logic groups were left out::

  PASS  frozen       10 of 10 items passed, 397 s
  PASS  slack        36 of 36 items passed, 674 s
  PASS  routing      6 of 6 items passed, 1332 s
  PASS  drc          3 of 3 items passed, 1842 s
  SIGNOFF PARTIAL tamega_alf_eco (not signed off): 17 passed; not applicable: antenna; not run: lock, design, ...

Every check it ran passed: setup +25.2 ps at SS and hold +6.1 ps at FF in
functional mode, +6,609 ps of setup in shift mode, no router or DRC
violation, LVS, the grid, 1.38% of IR drop and 37.24 mW at TT on the
workload (the command's timer reads the start's own worst paths, which the
change does not touch).

5 Checks
========

The own checks gave the results below.

==========================  ======  ==========================================================
Check                       Result  Figure
==========================  ======  ==========================================================
Base layers                 PASS    16 base layers equal; 520,043 cells, none added, removed,
                                    resized or moved
Equivalence (patched RTL)   PASS    exit 0, equivalent, 124 s (scan_en held at 0, scan
                                    outputs left out)
Resize fault, base layers   FAIL    ``spare_079_nor_0`` NOR2x1 to NOR2xp33; 13 base layers
                                    changed (as it must)
Function fault, proof       FAIL    exit 1, not equivalent at ``ring_so`` (as it must)
==========================  ======  ==========================================================

The sign-off command's frozen check alone (``--only frozen``, out
``build/signoff/eco_ring_update_edge_frozen``) passed against the start DEF,
with a PARTIAL verdict as the other groups were left out::

  PASS  frozen       10 of 10 items passed, 219 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

The faults are made by ``make eco-check-faults`` from the rehearsal's
description: the resize fault swaps the first spare gate for the smallest
drive of its family, and the function fault ties the NOR's input from
``update_held`` to the cluster's tie net, which leaves the unpatched
behaviour.

6 Grade and trial start
=======================

Before the block with spares existed, the stage was written against a
trial start: release 1.2's routed database with 92 clusters dropped into
its free sites by a script outside the flow, routed and filled again. On
that start the same change (cluster 084, 2.3 to 4.5 um from the logic)
passed both own checks and the frozen check of the sign-off command
(``--only frozen``, 10 of 10 items, ``nets_rerouted`` 6), and both faults
failed their checks.

The 1.2 GHz grade was rehearsed only on such a trial start, release 1.2's
grade database with spares added by the same script, with
``eco/ring_update_edge/eco_1200.toml`` (cluster 079, 10.8 to 29.2 um; the
grade's chain runs from the port register to ``port_si``). Base layers and
equivalence passed (exit 0, 416 s), M2 to M7 and V1 to V6 changed, the
worst figures stayed at setup +13.9 ps at SS and hold +6.5 ps at FF, and the
new flip-flop's hold was +38.6 ps at FF. A grade layout built by the flow
with spares was not available, so the grade's description still has to be
run on one.

7 Not run
=========

The sign-off command's function and logic groups were not run on the
change (its function is proved by the equivalence run instead). The simulator's scan shift and four-state runs, and the testbench,
were not run on the patched RTL or the ECO netlist; the new register is not
scanned. The change was not taken to ``make signoff``.

8 Release 1.3 layouts
=====================

The same change was then taken through the stage on both grades' final
layouts of release 1.3 (the layouts of signoff-12, built with 8 threads).
The restitch along the planned tree leads the scan chain from the port
register on to ``port_si`` in the 1.125 GHz block and to
``chain_status[31]`` in the grade, so each description keeps that link on
the old net (commit after ``ef48f33``); the stage refused the first
attempt, whose kept pin was not among the cut's sinks. Both used cluster
079.

===============================  ======================  ======================
Figure                           1.125 GHz               1.2 GHz
===============================  ======================  ======================
Spare flip-flop to the port      11.7 um                 17.3 um
register
NOR2 to the port register        9.8 um                  15.4 um
Inverter to its nearest sink     22.2 um                 34.8 um
Nets rerouted, router markers    6, 0                    6, 0
Base layers                      PASS, none changed      PASS, none changed
Metal and via layers changed     M2 to M6, V1 to V5      M2 to M7, V1 to V6
Equivalence to the patched RTL   exit 0                  exit 0
Worst setup SS, start and ECO    +15.2 / +15.2 ps        +18.8 / +18.8 ps
Worst hold FF, start and ECO     +8.5 / +8.5 ps          +8.0 / +8.0 ps
New flip-flop's D, hold at FF    +39.6 ps                +46.5 ps
===============================  ======================  ======================

The sign-off command's groups were not run again on these two changes.
