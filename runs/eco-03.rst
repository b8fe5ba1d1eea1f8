.. ============================================================================
.. eco-03.rst  Core-clock rehearsal on an early input, three layouts
.. ============================================================================

===================================================================
eco-03: the core-clock rehearsal on an early input, three layouts
===================================================================

1 Runs
======

In run eco-02 the term of ``eco/esao_chroma_bands`` (Cb and Cr keep the
best J(N) at the 16-band step of the band choice) joined the late input of
the choice's hold select, and the block missed setup at SS by 49.4 ps in
the flow and 34.6 ps by the sign-off command. This run maps the same term
onto the select's early input, the state decode, and takes the change
through every step of the ECO stage on the release layouts of all three
configurations: ``build/flow/final`` (1.125 GHz block),
``build/1200/flow/final`` (1.2 GHz grade) and ``build/compact/flow/final``
(the compact derivative with its grid of 11 by 9 points). The RTL patch is
that of eco-02.

The runs used cores 8 to 11 with 4 threads, and the sign-off command ran
with 4 jobs under the machine's sign-off lock::

  make eco eco-timing eco-base-layers eco-equivalence eco-check-faults \
    ECO=eco/esao_chroma_bands [GRADE=1200|compact] THREADS=4 PIN_CPUS=8-11
  make eco-signoff ECO=eco/esao_chroma_bands [GRADE=1200|compact] SIGNOFF_JOBS=4 \
    ECO_SIGNOFF_GROUPS=timing,placement,macros,grid,routing,antenna,decks,frozen

The power and IR items of the layout group were left out of the command's
run. Their activity comes from the testbench's workload on the ECO
netlist, which fails by design on a changed function (eco-02: ``BENCH
FAIL mismatch at result word 71``), so they could only end in an error.
The slack of single pins and of groups of endpoints, before and after,
comes from timer queries on the same databases, with the flow's own
libraries, constraints and extraction.

2 Mapping
=========

The select of the 59 choice registers (``best_total`` and ``best_level``)
combines the compare of the step's J(N) with the best one, the step count
and the state decode. Only the compare is near-critical. The start
layouts give the arrival times below at SS, in functional mode, with the
worst slack through each input.

=============  ====================  ======================  =================  =================
Configuration  Select                Input                   Arrival (ps)       Slack (ps)
=============  ====================  ======================  =================  =================
1.125 GHz      ``remap4890``, AO21   A2, compare             991.2              +33.7
                                     B, state decode         621.5              +380.2
1.2 GHz        ``_12215_``, OA331    A2 and B2, compare      875.5 and 895.3    +37.9 and +36.4
                                     C1, state decode        636.7              +268.4
compact        ``remap6275``, AO21   A2, compare             988.4              +31.0
                                     B, state decode         621.5              +366.1
=============  ====================  ======================  =================  =================

The term therefore joins the state decode. In the block and the
derivative the select holds the registers, and B becomes
``decode | (step 4 & component != 0)`` on an AO22 (both A pins on the
decode, the B pins on the step 4 decode that feeds ``result_write`` and on
the chroma term). In the grade the select is a load enable, and C1 becomes
``decode & !(step 4 & component != 0)`` on an AOI22 behind a spare
inverter of the decode. Each description comes from its configuration's
own netlist, since the selects are repair cells with names of their own.
The table below lists the spares taken, with the distance from each to
the nearest cell that it joins, as the stage reports it.

=============  ====================  ========================================  =============
Configuration  Spare                 Function                                  Distance (um)
=============  ====================  ========================================  =============
1.125 GHz      ``spare_047_nand_0``  component != 0, from the component QN     1.4
               ``spare_047_ao22``    state decode input B                      6.3
1.2 GHz        ``spare_047_nand_0``  component != 0, from the component QN     1.2
               ``spare_047_inv_0``   inverted state decode                     7.8
               ``spare_047_aoi22``   state decode input C1                     14.9
compact        ``spare_032_inv_0``   component != 0, from the component == 0   12.2
                                     decode ``_10108_`` (AND2x4)
               ``spare_032_ao22``    state decode input B                      14.1
=============  ====================  ========================================  =============

The gate that drives the select lies near the decode in each
configuration, and its output runs the 35 to 50 um to the select that the
decode ran before. The stage's lines::

  1.125 GHz  ECO nets_created 2 sinks_moved 1 pins_connected 8 chain_links 0 nets_rerouted 8 router_markers 0 antenna_violations 0
  1.2 GHz    ECO nets_created 3 sinks_moved 1 pins_connected 10 chain_links 0 nets_rerouted 9 router_markers 0 antenna_violations 0
  compact    ECO nets_created 2 sinks_moved 1 pins_connected 7 chain_links 0 nets_rerouted 7 router_markers 0 antenna_violations 0

The derivative's first description took the chroma term from a NAND2 on
the component register's QN pins, as the block does. There the cluster
stands 13 um from that register, whose SDFHx1 QN pins also start ESAO
paths with 33 ps of setup slack at SS. The flow's timing of that layout
put ``total[3][16]`` at +12.0 ps against +34.2 ps before, and the block's
worst setup at SS went from +13.2 to +12.0 ps. The description now takes
the inverse of the component decode ``_10108_``, an AND2x4 that already
drives that term, and the worst setup stays at +13.2 ps. In the block and
the grade the component register is 1 to 6 um from its cluster (an
SDFHx4 in the block), and the NAND2 costs nothing measurable.

3 Flow timing
=============

The flow's timing (``make eco-timing``, extracted) gives the figures
below. The change leaves the worst slack of every configuration, mode and
corner as it was, or better by at most 3.0 ps (setup at FF in the
derivative). Hold in shift mode is that of the functional mode.

==================  =====================  =====================  =====================
Figure (ps)         1.125 GHz              1.2 GHz                compact
==================  =====================  =====================  =====================
Setup, func, SS     +15.2 / +15.2          +18.8 / +18.8          +13.2 / +13.2
Setup, func, FF     +308.6 / +308.6        +250.6 / +250.6        +308.8 / +309.4
Hold, func, FF      +8.5 / +8.5            +8.0 / +8.0            +8.6 / +8.6
Hold, func, SS      +25.4 / +25.4          +24.4 / +24.4          +27.1 / +27.1
Setup, shift, SS    +6,555.3 / +6,555.6    +6,630.4 / +6,630.8    +6,528.3 / +6,528.3
Setup, shift, FF    +6,776.3 / +6,776.3    +6,814.3 / +6,814.3    +6,764.6 / +6,767.6
==================  =====================  =====================  =====================

Each cell gives start and change. The change's endpoints are the 59
choice registers. The table below gives their worst slack on the start
and on the change, in functional mode (timer queries), and the worst slack
of the paths through the new nets (``make eco-timing``).

=============  ==========  ==================  ===========  ===========  ================
Configuration  Check       Worst register      Start (ps)   Change (ps)  New nets (ps)
=============  ==========  ==================  ===========  ===========  ================
1.125 GHz      setup, SS   ``best_total[9]``   +33.7        +33.6        +320.8
               hold, FF    ``best_total[13]``  +33.8        +33.8        +69.8
1.2 GHz        setup, SS   ``best_total[54]``  +36.4        +36.5        +197.3
               hold, FF    ``best_level[2]``   +31.4        +31.3        +63.5
compact        setup, SS   ``best_total[41]``  +31.0        +30.9        +284.2
               hold, FF    ``best_total[18]``  +35.5        +35.5        +93.0
=============  ==========  ==================  ===========  ===========  ================

The worst path through the new nets, at SS, goes from a state register
through the decode, the step 4 decode and the spare to the select, whose
output is the buffered select of the 59 multiplexers. Its stages in the
block, before (through B) and after:

=======================================  ===========  ===========
Stage at SS, 1.125 GHz                   Before (ps)  After (ps)
=======================================  ===========  ===========
``state[0]`` clock to QN and decode      478.3        478.3
to ``_10734_`` (OR3x2, state decode)     618.3        607.3
``_10802_`` (NOR2x1, step 4 decode)      (none)       638.1
``spare_047_ao22`` (AO22x1, LVT)         (none)       696.6
``remap4890`` (AO21x2), select           672.8        746.2
select buffer and multiplexer            780.3        852.4
Slack at ``best_total[9]``               +380.2       +320.8
=======================================  ===========  ===========

The grade's path runs through ``_10092_`` (the decode, 633.8 ps), the
step 4 decode ``_10523_`` (670.0 ps), the AOI22 (710.2 ps) and the select
(698.0 ps before, 769.1 ps after), so its C1 path goes from +268.4 to
+197.3 ps. The derivative's runs through ``_10734_`` (605.6 ps), the step 4
decode (649.8 ps), the AO22 (713.0 ps) and the select (667.1 ps before,
753.8 ps after), from +366.1 to +284.2 ps. The spare and its wire cost 59
to 87 ps on a path that had 268 to 380 ps, and nothing on the compare.

4 What limits it
================

Nothing that the change touches limits the block now. The choice
registers keep the slack of their compare path, which the change leaves
alone (within 0.1 ps, from the load that the new gate's input adds near
the decode). The paths through the spares keep at least 197 ps of setup
at SS and 63 ps of hold at FF. The remaining limit is the cost of a new
load on a near-critical net, which the derivative's first description
showed (section 2): the chroma term must come from a net with slack or
strong drive.

5 Sign-off command
==================

The command's timing, layout (without power and IR) and decks groups and
its frozen check gave the results below. The verdict is PARTIAL, since
``--only`` leaves the function, logic and project groups out.

============================  ==================  ==================  ==================
Group or figure               1.125 GHz           1.2 GHz             compact
============================  ==================  ==================  ==================
slack (36 items)              PASS                PASS                PASS
electrical, clocks, sdc,      PASS                PASS                PASS
constrained, exceptions,
corners, parasitics
placement, macros, grid,      PASS                PASS                PASS
routing
drc, lvs                      PASS                PASS                PASS
frozen (10 items)             PASS                PASS                PASS
antenna                       N/A (no rules)      N/A (no rules)      N/A (no rules)
Setup at SS, start / change   +25.3 / +25.3       +25.4 / +25.4       +20.8 / +20.8
Hold at FF, start / change    +8.5 / +8.5         +7.7 / +7.7         +8.3 / +8.3
Verdict                       PARTIAL, 15 passed  PARTIAL, 15 passed  PARTIAL, 15 passed
============================  ==================  ==================  ==================

The start figures are the recorded ones of each layout (``runs/signoff.csv``).
The block's last lines::

  PASS  slack        36 of 36 items passed, 1044 s
  PASS  frozen       10 of 10 items passed, 414 s
  PASS  drc          3 of 3 items passed, 2017 s
  figures: ... period_ns=0.889 setup_slack_ns=0.025311 hold_slack_ns=0.008466 ...
  SIGNOFF PARTIAL tamega_alf_eco (not signed off): 15 passed; not applicable: antenna; not run: lock, design, ...

The command's slack at the choice registers on the change:

========================  ==================  ==================  ==================
Check (ps)                1.125 GHz           1.2 GHz             compact
========================  ==================  ==================  ==================
Setup, SS                 +42.7               +49.6               +44.7
Hold, SS                  +71.7               +62.4               +79.5
Setup, FF                 +423.5              +404.1              +420.0
Hold, FF                  +34.0               +31.1               +35.4
========================  ==================  ==================  ==================

The command's extraction puts ``best_total[40]`` of the block at +42.7 ps,
where the late-input mapping of eco-02 had -34.6 ps.

6 Own checks
============

The own checks gave the results below in every configuration.

==================================  ======  ==============================================
Check                               Result  Figure
==================================  ======  ==============================================
Base layers                         PASS    16 base layers equal; 521,263 (block),
                                            520,378 (grade) and 337,084 (derivative)
                                            cells, none added, removed, resized or moved;
                                            M2 to M6 and V1 to V5 changed
Equivalence to the patched RTL      PASS    exit 0 in each configuration, register by
                                            register and from reset (scan_en held at 0),
                                            within 5 minutes each
Resize fault, base layers           FAIL    ``spare_047_nand_0`` NAND2x1 to NAND2xp33
                                            (block, grade), ``spare_032_inv_0`` INVx2 to
                                            INVx1 (derivative), as it must
Function fault, equivalence         FAIL    the chroma input of the AO22 or AOI22 tied
                                            low, which is the released function: exit 1,
                                            not equivalent, as it must
==================================  ======  ==============================================

The function fault, which ended with no answer in eco-02, is now found,
since the equivalence run first proves the ECO netlist register by
register against the patched RTL's synthesis (run equiv-01). The grade's
description lists the chroma term first among its new nets on gate
inputs, so that its function fault, like the block's, drops that term
rather than the decode.

7 Failed and not run
====================

No check failed, and the first mapping closed in every configuration, so
no further mapping was needed. The derivative's first description (the
chroma term on a NAND2 of the component register) met timing in the flow
but took 1.2 ps off the worst setup at SS. It was replaced before the
equivalence, fault and command runs, so the command did not time it.

The power and IR items of the command were not run (section 1). The
testbench, the four-state run and the command's function and logic groups
were not run on the patched RTL or the ECO netlists, and the reference
model knows nothing of the band limit. The change adds no register, so it
has no scan link and ``make eco-scan-shift`` was not run. The change is a
rehearsal and is not applied to ``rtl/`` or to a released layout.
