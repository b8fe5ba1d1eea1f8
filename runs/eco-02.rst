.. ============================================================================
.. eco-02.rst  ECO rehearsal on the core clock and scan links
.. ============================================================================

=========================================================
eco-02: ECO rehearsal on the core clock, and scan links
=========================================================

1 Runs
======

Run eco-01 rehearsed the ECO stage on ``ring_clk`` (5 ns), where the
change's paths had about 4,500 ps of setup slack, so it could not show what
a spare a pitch away costs on a path that closes the block. This run takes
a second rehearsal, ``eco/esao_chroma_bands``, onto near-critical ``clk``
paths of the 1.125 GHz release 1.3 layout (``build/flow/final``, the layout
of signoff-12). It also links the spare flip-flop of ``ring_update_edge``
into its scan chain by metal on both grades' release 1.3 layouts and shifts
through every chain of those ECO netlists.

The runs used cores 8 to 14 and 7 threads, beside other runs, with
``THREADS=7 PIN_CPUS=8-14``::

  make path-classes PATH_STAGE=5_4_fill PATH_SLACK_MAX=60
  make eco eco-equivalence eco-timing eco-base-layers eco-check-faults ECO=eco/esao_chroma_bands
  make eco-signoff ECO=eco/esao_chroma_bands SIGNOFF_JOBS=7
  make [GRADE=1200] eco-layout eco-base-layers eco-equivalence eco-scan-shift eco-timing ECO=eco/ring_update_edge
  make eco-check-faults ECO=eco/ring_update_edge

The stage's script was changed once after the rehearsal's layout was made
(a pin tied to the cluster's other tie net, section 7). The layout built
again with the changed script into another folder had the same DEF and
netlist line for line, so the runs on the first build stand.

2 Change and spares
===================

The release layout has no failing ``clk`` endpoint at SS and 1,859
endpoints within 60 ps (``make path-classes``). The result interface has
none of them, so it could not carry the rehearsal. The ESAO engine of the
solver has 281, among them the band-count choice, whose registers
``best_total`` and ``best_level`` end at 33.7 to 56.6 ps. The rehearsal
changes that choice: Cb and Cr choose among 1, 2, 4 and 8 bands, so at
the last step of the choice (16 bands) the best J(N) is kept for them. The
change is not released. In the netlist the term joins the hold select of
the 59 choice registers (net ``_04442_``, driven by ``remap4890``), which
becomes ``hold | (step 4 & component != 0)``.

The table below lists the spares taken, with the distance from each to the
nearest cell it joins (centre to centre, Manhattan).

====================  ====================  ==========================================  =============
Spare                 Cell                  Function and logic it joins                 Distance (um)
====================  ====================  ==========================================  =============
``spare_047_nand_0``  NAND2x1_ASAP7_75t_L   component != 0, from both component QN      1.4
                                            pins
``spare_060_ao22``    AO22x1_ASAP7_75t_L    hold select: A pins on ``_04442_``, B pins  11.2 (loads),
                                            on the step 4 decode and the NAND           15.3 (driver)
====================  ====================  ==========================================  =============

The step 4 decode is the net that feeds ``result_write``, 26.5 um from the
AO22, within one pitch along each axis (18.09 by 16.08 um). The stage
created 2 nets, moved the 4 buffers of the select to the AO22 and routed 8
nets again, with no router marker and no antenna violation::

  ECO nets_created 2 sinks_moved 4 pins_connected 8 chain_links 0 nets_rerouted 8 router_markers 0 antenna_violations 0

3 Timing
========

The flow's timing (``make eco-timing``, extracted) gives the slack at every
endpoint reached through a new net, on the change and on the start. The
table below lists the worst endpoints in functional mode. Setup at SS fails
at all 59 choice registers, with a total of -2,195.9 ps, and the block's
worst setup at SS goes from +15.2 to -49.4 ps. Hold and setup at FF and the
shift mode stay met.

==================================  =====  ======  ===========  ==========
Endpoint (D pin)                    Check  Corner  Before (ps)  After (ps)
==================================  =====  ======  ===========  ==========
``best_total[40]``                  setup  SS      +33.7        -49.4
``best_total[9]``                   setup  SS      +33.7        -48.6
``best_total[39]``                  setup  SS      +34.6        -48.5
``best_level[0]``                   setup  SS      +47.0        -35.4
``best_level[2]``                   setup  SS      +51.1        -31.1
``best_total[40]``                  setup  FF      +419.4       +377.0
``best_level[0]``                   setup  FF      +425.4       +383.7
``best_total[55]``                  hold   FF      +36.3        +72.6
``best_level[0]``                   hold   FF      +37.1        +85.7
``best_total[55]``                  hold   SS      +90.2        +141.7
==================================  =====  ======  ===========  ==========

The worst path before and after, from ``choose_step[2]`` through the
compare to ``best_total[40]``, differs only behind the select's driver:

=================================  =========  =========
Stage of the path at SS            Before     After
=================================  =========  =========
``remap4890`` (AO21x2, LVT)        42.0 ps    31.5 ps
wire to the spare                  (none)     0.8 ps
``spare_060_ao22`` (AO22x1, LVT)   (none)     71.4 ps
wire to the select buffers         0.2 ps     2.8 ps
``rebuffer2348`` (INVx3)           37.0 ps    50.4 ps
``_12223_`` (AO32x1) and wire      70.6 ps    75.6 ps
Arrival at the D pin               1141.0 ps  1223.9 ps
=================================  =========  =========

4 What limits it
================

The spare's drive limits the path most. The AO22x1 drives the four select
buffers and the wire back to them (7.7 fF, of which 2.0 fF is wire) with a
100 ps slew, against 43 ps from the AO21x2 before, so the buffers behind it
lose another 13 ps and the muxes 5 ps. The wire to and from the spare
(1.85 and 2.0 fF, about 11 um each way) adds 3.6 ps of its own and part of
the slew. The threshold is not the limit: a timer what-if on the same
routed change (cells swapped in memory, nothing written) gave these
slacks at ``best_total[40]``.

===========================  ==========
Spare cell in the what-if    Slack (ps)
===========================  ==========
AO22x1, RVT                  -74.2
AO22x1, LVT (as built)       -49.4
AO22x1, SLVT                 -34.6
AO22x2, LVT                  -17.3
===========================  ==========

An RVT gate would have cost another 25 ps, so the LVT choice holds, but no
threshold and neither drive of the family closes a path that had 33.7 ps:
one extra gate on the late input of a near-critical path does not fit a
pitch away. The term itself is early (the component and the step decode
settle cycles before the compare), so the change would be mapped onto the
select's early input instead (``remap4890/B``, the state decode) and leave
the compare's path as it was. That mapping was not built here.

5 Sign-off command
==================

The sign-off command's timing, layout and decks groups and its frozen
check ran on the change (``make eco-signoff``, 7 jobs, about 32 minutes
after a wait for the machine's sign-off lock). The verdict would be PARTIAL
by design, since the function and logic groups are left out, but three
groups failed, so it is FAIL::

  FAIL  slack        35 of 36 items passed, 417 s
  ERROR power        0 of 1 items passed, 1011 s
  ERROR ir           0 of 1 items passed, 1011 s
  PASS  frozen       10 of 10 items passed, 402 s
  PASS  electrical   13 of 13 items passed, 399 s
  PASS  routing      6 of 6 items passed, 1488 s
  PASS  lvs          7 of 7 items passed, 626 s
  PASS  drc          3 of 3 items passed, 1957 s
  figures: ... setup_slack_ns=-0.034619 hold_slack_ns=0.008466 ...
  SIGNOFF FAIL tamega_alf_eco (not signed off): 14 passed; failed: power, ir, slack; not applicable: antenna; not run: lock, design, ...

The slack item that fails is setup at SS in functional mode: the command's
own extraction puts ``best_total[40]`` at -34.6 ps, with ``best_total[39]``,
``[9]``, ``[5]`` and ``[54]`` behind it (-33.8 to -31.1 ps), against -49.4
ps in the flow's timing. Hold at FF (+8.5 ps), the FF setup and the shift
mode pass. The power and IR items end in an error because their activity
run, the testbench's workload on the ECO netlist, fails by design: the
reference model knows nothing of the change, and the testbench stops at the
first ESAO word where the change acts (``BENCH FAIL mismatch at result word
71``, Cr sent with 4 bands where the model chose 16). That run thus shows
the change live in simulation. Frozen, routing, DRC, LVS and the grid
pass, so the metal change itself is clean.

6 Scan links
============

The ECO stage now links every spare flip-flop that a change takes into its
scan chain by metal (``[[chain]]`` in the description). For
``ring_update_edge`` the spare ``spare_079_ff`` goes between the port
register and the next register of the ring's chain (chain 15), which is
``port_si`` in the block and ``chain_status[31]`` in the grade. The chain
file of each change is the start's with the spare inserted, and the block's
scan shift script ran on each ECO netlist against it.

========================================  ======================  ======================
Figure                                    1.125 GHz               1.2 GHz
========================================  ======================  ======================
Chain link                                after ``port_update``,  after ``port_update``,
                                          ahead of ``port_si``    ahead of
                                                                  ``chain_status[31]``
Position of the spare on chain 15         3                       6
Chain 15 length, parity (start, ECO)      248, 0 / 249, 1         248, 0 / 249, 1
Scan flops in chains                      14,376 of 14,376        14,376 of 14,376
Nets rerouted, router markers             7, 0                    7, 0
Base layers                               PASS, none changed      PASS, none changed
Metal and via layers changed              M2 to M6, V1 to V5      M2 to M7, V1 to V6
Equivalence to the patched RTL            exit 0                  exit 0
Scan shift (3,001 cycles, 33,656 bits)    SCAN PASS               SCAN PASS
========================================  ======================  ======================

The stage's own lines for the block::

  ECO chain spare_079_ff before u_ring.port_si$_DFF_P_, scan source _3519_, scan enable net5339
  ECO nets_created 3 sinks_moved 3 pins_connected 11 chain_links 1 nets_rerouted 7 router_markers 0 antenna_violations 0

The flow's timing of both changes (``make eco-timing``) gives the figures
below. The scan link's hold is that of the next register's scan input, now
fed by the spare's QN, against the same pin fed by the port register
before. Both modes give the same hold figures there.

========================================  ======================  ======================
Figure (ps)                               1.125 GHz               1.2 GHz
========================================  ======================  ======================
Scan link hold at FF, before / after      +43.1 / +35.8           +31.8 / +35.6
Spare's D pin, hold at FF                 +36.8                   +38.5
Worst setup at SS, start / ECO            +15.2 / +15.2           +18.8 / +18.8
Worst hold at FF, start / ECO             +8.5 / +8.5             +8.0 / +8.0
========================================  ======================  ======================

The scan chain check now tells idle spare flip-flops (clock tied, on no
chain) from those that a change clocked, which must be on their chain. Both
scan faults of ``make eco-check-faults`` failed it as they must, the first
on the change's netlist with the spare listed one place late, the second on
a layout of the change built without its chain link::

  FAIL chain 15: the file (249 flops) and the netlist (249) differ from position 3 on
  FAULT order: scan chain check failed as it must
  FAIL spare flip-flop spare_079_ff is clocked but on no chain
  FAULT unlinked: scan chain check failed as it must

``esao_chroma_bands`` adds no register, so it has no chain link and its
faults are the resize and function ones. Its function fault ties the
AO22's chroma input low, which leaves the released behaviour. The proof
of that fault ended without an answer (exit 2) when its search budget ran
out at 2,838 s. The two netlists differ only when a chroma component's
16-band J(N) is the least, deep in the solver's schedule. The
check therefore counts the fault as not found, and it stays a miss of this
run. The stage's function fault first failed to build for this change,
because the AO22's pins sat on the cluster's second tie net and the fault
ties to the first, which the stage kept do-not-touch; the stage now lifts
that flag on any tie net a pin is connected to.

7 Own checks
============

The own checks gave the results below.

==================================  ======  ==============================================
Check                               Result  Figure
==================================  ======  ==============================================
Base layers, ``esao_chroma_bands``  PASS    16 base layers equal, 521,263 cells, none
                                            added, removed, resized or moved; M2 to M6
                                            and V1 to V5 changed
Equivalence, ``esao_chroma_bands``  PASS    exit 0, equivalent (scan_en held at 0)
Resize fault, base layers           FAIL    ``spare_047_nand_0`` NAND2x1 to NAND2xp33,
                                            13 base layers changed (as it must)
Function fault, proof               MISS    exit 2, no answer: the search used up its
                                            share at 2,838 s with neither a proof nor a
                                            counterexample, so this fault was not seen
                                            to fail the check
Resize and function faults,         FAIL    as they must
``ring_update_edge``
==================================  ======  ==============================================

8 Failed and not run
====================

The rehearsal misses setup at SS on all 59 choice registers (worst
-49.4 ps), and that miss stands. The released layouts are not changed by
it. Its function fault was not decided by the equivalence checker, so the
proof was not seen to fail on this change (it was on ``ring_update_edge``).
The early-input mapping of section 4 was not built or timed. The
testbench, the simulator's four-state run and the sign-off command's
function and logic groups were not run on either patched RTL or ECO
netlist (function rests on the equivalence runs), and the reference model
knows nothing of the rehearsal's band limit. The scan shift ran without
timing (``-nospecify``); the scan link's timing rests on the flow's shift
mode runs. The sign-off command was not run on ``ring_update_edge`` with
its chain link, and ``esao_chroma_bands`` was not taken to the 1.2 GHz
grade.

9 The compact derivative
========================

The ECO stage took the compact derivative's final database too (the layout
of signoff-13 and of the release run of 1.4, byte for byte) with
``eco/ring_update_edge/eco_compact.toml``. In the derivative the port
register sits 9.7 um from ``spare_064_ff``, and its scan link runs through
two repair inverters (``rebuffer5457`` and ``rebuffer5458``) to the ring
reset's first synchronizer stage. The first description kept that stage's
scan input out of the cut, which the stage refused (the pin is not a sink
of the port register), and the description now keeps the first inverter's
input instead, with the spare flip-flop linked between the second inverter
and the stage.

==================================  ======  ==============================================
Check                               Result  Figure
==================================  ======  ==============================================
Base layers                         PASS    16 base layers equal, 338,509 cells, none
                                            added, removed, resized or moved; M2 to M7
                                            and V1 to V6 changed
Equivalence                         PASS    exit 0, equivalent (scan_en held at 0)
Scan chains and scan shift          PASS    chain 15 from 248 to 249 bits, parity 1;
                                            33,656 bits compared over 3,001 cycles
==================================  ======  ==============================================

The derivative's ECO layout was not timed by the flow or the sign-off
command (``signoff/tamega_alf_compact_eco.toml`` is in place and was not
run), and the fault targets were not rerun on it.
