.. ============================================================================
.. eco-04.rst  Sign-off command on ring_update_edge with its scan link
.. ============================================================================

=====================================================================
eco-04: the sign-off command on ring_update_edge with its scan link
=====================================================================

1 Runs
======

Run eco-02 linked the spare flip-flop of ``ring_update_edge`` into chain
15 by metal and shifted through every chain, but the link's hold rested on
the flow's timing alone, and the sign-off command was not run on the
linked change. The derivative has since been laid out again with a spare
grid of 11 by 9 points and 69 clusters (run compact-02, signed off whole in
signoff-15), so its description named spares and repair buffers that no
longer exist. This run writes the derivative's description again from its
new netlist and DEF, takes the whole ECO stage through it, runs the stage
again on the 1.125 GHz block's layout as rebuilt on this machine, and runs
the sign-off command's timing, layout and decks groups and its frozen
check on both changes.

The runs used cores 12 to 14 with 3 threads, and the sign-off command ran
with 3 jobs under the machine's sign-off lock::

  make eco eco-base-layers eco-equivalence eco-scan-shift eco-timing eco-check-faults \
    ECO=eco/ring_update_edge [GRADE=compact] THREADS=3 PIN_CPUS=12-14
  make eco-signoff ECO=eco/ring_update_edge [GRADE=compact] SIGNOFF_JOBS=3

The starts are the final layouts in ``build/compact/flow/final`` and
``build/flow/final``. On the block the description of eco-02 resolved
unchanged: cluster 079 is still the nearest to the port register, and
the chain still runs from the port register to ``port_si``.

2 The derivative's description
==============================

In the new layout the ring's port registers stand in the north-east
corner, on the leaf ``clknet_leaf_7_ring_clk``. The port register's QN
(``~port_update``) feeds ``_8350_`` and ``u_ring.u_config_gate._02_``
directly, and the NAND ``u_ring._248_`` through the repair buffer
``rebuffer5723``. That buffer also starts the scan path to the next
register of chain 15, the ring reset's first synchronizer stage at the
west edge, through two more repair inverters. The description keeps the
buffer on the port register for the scan path (``except``) and cuts the
NAND's pin alone in a second cut.

Cluster 068 is the nearest to the port register. The table below gives
the spares with the distance from each to the cells it joins (centre to
centre, Manhattan).

===================  ==================  ==========================================  ==============
Spare                Cell                Logic it joins                              Distance (um)
===================  ==================  ==========================================  ==============
``spare_068_ff``     SDFHx1_ASAP7_75t_R  ``u_ring.port_update$_DFF_P_`` (D, CLK),    13.1, 13.6
                                         ``u_ring.port_si$_DFF_P_`` (scan)
``spare_068_nor_0``  NOR2x1_ASAP7_75t_L  ``u_ring.port_update$_DFF_P_`` (QN)         11.2
``spare_068_inv_0``  INVx2_ASAP7_75t_L   ``_8350_``, ``u_ring._248_``,               12.3, 11.2,
                                         ``u_ring.u_config_gate._02_``               11.6
===================  ==================  ==========================================  ==============

The block's descriptions link the spare after the port register, ahead of
the register that follows it in the chain. In the derivative that register
is the synchronizer stage about 185 um away, so the spare's QN, an x1
output that also drives the NOR, would have carried the whole haul to the
west edge. The spare is linked ahead of the port register instead, after
``port_si``, so both scan wires stay beside the cluster on one clock
leaf. The chain keeps the same registers in the same order, with the spare
at position 3 between ``port_si`` and the port register::

  ECO chain spare_068_ff before u_ring.port_update$_DFF_P_, scan source u_ring._097_, scan enable net225
  ECO nets_created 3 sinks_moved 3 pins_connected 11 chain_links 1 nets_rerouted 9 router_markers 0 antenna_violations 0

3 Timing
========

The flow's timing (``make eco-timing``) left every worst figure of both
configurations where it was, since the change lies on ``ring_clk`` (5 ns).
The table below gives the worst figures and the change's own endpoints at
FF, where hold is tightest. The link's hold is the same in both modes,
because the shift mode changes only the periods.

================================================  ================  ================
Figure (ps), flow extraction, start / ECO         1.125 GHz         Derivative
================================================  ================  ================
Worst setup at SS, func                           +15.2 / +15.2     +13.2 / +13.2
Worst hold at FF                                  +8.5 / +8.5       +8.6 / +8.6
Worst setup at SS, shift                          +6,555.3 /        +6,528.3 /
                                                  +6,555.3          +6,527.5
Scan link into the next register, hold at FF      +43.1 / +35.8     +22.1 / +28.5
                                                  (``port_si``)     (port register)
Spare's D pin, hold at FF                         +36.8             +35.9
================================================  ================  ================

In the derivative the link into the port register now starts at the
spare's QN and not at ``port_si``'s, and its hold at FF rose by 6.4 ps. In
the block the link into ``port_si`` lost 7.3 ps and keeps 35.8 ps.

4 Sign-off command
==================

The command's timing, layout and decks groups and its frozen check ran on
both changes, power and IR included. Those two need the testbench's
workload on the ECO netlist, and unlike ``esao_chroma_bands`` this change
leaves the workload's behaviour as it was: the workload programs the ring
with one-cycle updates, and ``update`` equals ``port_update`` for those.
The workload passed on the change (``BENCH PASS``, 3000 cycles per 1000
samples), so its power and drop are real figures of the change and not
left out. The verdict is PARTIAL by design, because the function and logic
groups are not run (equivalence proves the change's function instead).

The derivative, out ``build/signoff/eco_ring_update_edge_compact``, 57
minutes::

  PASS  frozen       10 of 10 items passed, 378 s
  PASS  lvs          7 of 7 items passed, 454 s
  PASS  electrical   13 of 13 items passed, 917 s
  PASS  slack        36 of 36 items passed, 923 s
  PASS  routing      6 of 6 items passed, 1944 s
  PASS  power        4 of 4 items passed, 2093 s
  PASS  ir           2 of 2 items passed, 2498 s
  PASS  clocks       16 of 16 items passed, 2565 s
  PASS  drc          3 of 3 items passed, 3401 s
  SIGNOFF PARTIAL tamega_alf_compact_eco (not signed off): 17 passed; not applicable: antenna; not run: lock, design, ...

The block, out ``build/signoff/eco_ring_update_edge``, 42 minutes (``drc``
last)::

  PASS  frozen       10 of 10 items passed, 311 s
  PASS  lvs          7 of 7 items passed, 452 s
  PASS  electrical   13 of 13 items passed, 1262 s
  PASS  slack        36 of 36 items passed, 1265 s
  PASS  power        4 of 4 items passed, 1445 s
  PASS  ir           2 of 2 items passed, 1805 s
  PASS  routing      6 of 6 items passed, 1816 s
  PASS  clocks       16 of 16 items passed, 2162 s
  PASS  drc          3 of 3 items passed, 2510 s
  SIGNOFF PARTIAL tamega_alf_eco (not signed off): 17 passed; not applicable: antenna; not run: lock, design, ...

The command's timer reads every endpoint of the scan link. Its figures at
FF, from the paths it writes for the shift mode (``timing/shift/FF``),
are below against the start. The start's figures come from the
command's timing of the same start DEFs (byte for byte) in whole runs of
signoff-15: the derivative's recording run, and the block's sign-off in
the first release run of 1.5, whose worst figures equal signoff-14's.
Each hold is the same in the functional mode.

==============================================  ================  ================
Hold at FF by the command (ps), start / ECO     1.125 GHz         Derivative
==============================================  ================  ================
Into the register after the spare (SI)          +42.4 / +35.8     +21.7 / +27.7
                                                (``port_si``)     (port register)
Into the spare's SI                             +31.2             +29.8
Into the spare's D                              +36.1             +35.5
Worst hold of the layout                        +8.5 / +8.5       +8.3 / +8.3
==============================================  ================  ================

At SS the same links hold +86.3 to +93.6 ps (block) and +77.1 to +88.9 ps
(derivative).

The figures of the whole change against the start, by the command, are
below.

======================================  ==================  ==================
Figure by the command, start / ECO      1.125 GHz           Derivative
======================================  ==================  ==================
Setup at SS, func (ps)                  +25.3 / +25.3       +20.8 / +20.8
Hold at FF (ps)                         +8.5 / +8.5         +8.3 / +8.3
Setup at SS, shift (ps)                 +6,604.4 /          +6,569.0 /
                                        +6,603.4            +6,570.0
Timed endpoints                         59,302 / 59,306     59,302 / 59,306
Power at TT, workload (mW)              37.398 / 37.399     37.587 / 37.588
IR drop, worst rail                     1.39% / 1.39%       1.45% / 1.45%
Wire length (um)                        395,517 / 395,566   406,407 / 406,474
Vias                                    659,989 / 660,032   666,318 / 666,364
Nets rerouted (frozen check)            7                   10
Router and DRC violations               0 / 0               0 / 0
======================================  ==================  ==================

The command times four endpoints more on each change, and its frozen
check counts 10 rerouted nets in the derivative where the stage's own
line gives 9.

5 Own checks
============

Every own check of the ECO stage passed on both changes, and each fault of
``make eco-check-faults`` failed its check as it must.

==================================  =====================  =====================
Check                               1.125 GHz              Derivative
==================================  =====================  =====================
Base layers                         PASS, 521,263 cells    PASS, 337,084 cells
                                    none added, removed,   none added, removed,
                                    resized or moved       resized or moved
Metal and via layers changed        M2 to M6, V1 to V5     M2 to M7, V1 to V6
Equivalence (register by register   exit 0 / exit 0        exit 0 / exit 0
against the patched RTL's
synthesis / against the RTL)
Scan chains and scan shift          chain 15 249 bits,     chain 15 249 bits,
                                    parity 1; SCAN PASS,   parity 1; SCAN PASS,
                                    33,656 bits            33,656 bits
Resize fault                        base layers FAIL       base layers FAIL
                                    (``spare_079_nor_0``   (``spare_068_nor_0``
                                    to NOR2xp33)           to NOR2xp33)
Function fault (NOR input B low)    exit 1 at ``ring_so``  exit 1 at ``ring_so``
Order and unlinked faults           scan check FAIL, both  scan check FAIL, both
==================================  =====================  =====================

The derivative's first equivalence run was the proof from reset alone
(exit 0), before the register-by-register proof joined ``make
eco-equivalence``. It was run again with both, and both passed. In both
function faults the register-by-register proof ended the run with exit 1,
with ``ring_so`` as the differing output.

6 Failed and not run
====================

Nothing failed. The 1.2 GHz grade was not taken through the stage or the
command in this run, so its description (``eco_1200.toml``) was not
checked against a layout built on this machine. The testbench, the
four-state run and the command's function and logic groups were not run
on the patched RTL or the ECO netlists. The scan shift ran without timing
(``-nospecify``), so the link's hold rests on the two timers above.
