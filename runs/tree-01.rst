.. ============================================================================
.. tree-01.rst  Clock tree planned at both grades
.. ============================================================================

===============================================
tree-01: clock tree planned at both grades
===============================================

1 Runs
======

Layouts of both grades to the routed database (``make GRADE=g route``, 4
threads on cores 0 to 3), on the RTL and netlists of release 1.2, with the
clock tree stage of commit ``1ba161a``. The 1.125 GHz layout was also taken
to the final views (``make final``), and the clock slew and clock skew
scripts were run on it. The release 1.2 layout of the 1.125 GHz block was
rebuilt from commit ``7a5e632`` on the same cores and equalled the release
build's reports (+13.8 ps at SS, 1,065 clock buffers). Release 1.1 was
rebuilt to the clock tree from commit ``2e167c5`` for the cause. Tree trials
ran the clock tree step alone on the release databases before the tree
(stage 3_5) and were judged by the builder's report, the leaves by clock
gate and the clock power at SS on estimated wires.

2 Cause
=======

The flow gave the tree builder a skew bound of 30 ps. The builder's bound
counts its own skew and a reserve for legalizing and routing, and it
reported that the reserve alone took up the bound:

::

  [INFO CTS-0911] The tree is balanced: 47 ps are kept back for what cells,
  legalizing and routing may add to a tree with skew on purpose (they mostly
  add less), which takes up the limit of 30 ps. A limit of about 58 ps
  leaves room.
  [WARNING CTS-0912] The tree of clk has a skew of 20.3 ps, and routing may
  add 24.8 ps. That passes -max_skew.

With no room left, the builder's balancing decided the grouping of the
leaves, and it came out differently on each placement. On release 1.1's
placement it built 797 buffers for ``clk``, with 638 leaves of 22.3 clock
pins on average. On release 1.2's it built 990, with 800 leaves of 17.8
pins, and the tree's own skew was no lower for it (20.3 ps, against 19.9
ps for the tree of 795 buffers that a bound of 0 gives on that placement). The leaves behind every clock gate were split
further, about two more per gate, and the 945 ungated registers took 70
leaves instead of 42. The SRAM gates had no part in it, since the seven
gates and their SRAMs were off the tree while it was built. ``ring_clk``,
whose registers no change touched, grew the same way, from 36 to 68
buffers.

The trials below, on both releases' placements before the tree, show
that the count followed the bound and not the design. Insertion is on
estimated wires, and the clock power is the timer's clock group at SS with
default activity, so only its differences count.

======================================  =======  ======  ===========  ========
Clock tree step                         Buffers  Leaves  Insertion    Clock
                                        (clk)            (ps, mean)   power
======================================  =======  ======  ===========  ========
Release 1.2 (bound 30 ps)               990      800     374          8.91 mW
Bound 60 ps                             795      608     342          8.21 mW
Bound 0 (no skew on purpose)            795      608     342          8.21 mW
Bound 30 ps, release 1.1's placement    797      638     337          7.73 mW
Bound 60 ps, release 1.1's placement    797      638     337          7.73 mW
======================================  =======  ======  ===========  ========

Other trials on release 1.2's placement with the bound of 30 ps moved the
count both ways with no rule (816 to 1,306 buffers): without timing, with
BUFx8 or BUFx12 leaf drivers, and with the SRAM gates on the tree and
leaves held to 24 pins within 20 um. More leaves always cost clock power.
BUFx12 leaves took 909 buffers but 1.4 mW more clock power at SS than
release 1.2's tree.

3 Fix
=====

The tree is now built with a bound of 0, which the builder takes as a
balanced tree with no skew on purpose, and with leaves of up to 32 clock
pins within 50 um where the 45 ps slew aim allows. The seven SRAM gates
stay on the tree like the 91 others, so the builder balances each SRAM
behind its gate and a buffer against the rest of the tree. That left three
SRAMs of the 1.2 GHz grade 13 to 14 ps after their registers on estimated
wires, so the stage then trims each SRAM's gate and buffer by threshold
flavour, one step at a time, until the SRAM is within 7 ps of its own
registers' mean (the registers that drive its inputs or take its outputs).
Routing moved that offset by up to 3 ps against the estimate, so the
routed SRAMs stay within 10 ps. The trim swapped the gates of four SRAMs
to LVT at 1.2 GHz and of two at 1.125 GHz:

::

  CTS u_fold.u_corr_mem0.u_macro clock +6.7 ps from its 294 registers,
      +14.4 before; ICGx1_ASAP7_75t_L > BUFx12_ASAP7_75t_L

The flow's clock report now gives each SRAM against its own registers and
writes the insertion by clock gate into the stage's clock report file.

4 Before and after
==================

The figures of the routed layouts at SS and FF in the flow's reports are
given below. Release 1.2's 1.125 GHz figures are those of power-01, equal to
the rebuild. The 1.2 GHz grade's stage reports in the release build were
older than its final database, so its insertion, skew, cells, setup and
hold are those of the final database timed again the same way, and its
SRAM figures are power-01's.
Clock buffers include the SRAM clock buffers and ``ring_clk``.

===============================  ==============  ==============  ==============  ==============
Figure (flow)                    1.125 GHz       1.125 GHz       1.2 GHz         1.2 GHz
                                 release 1.2     tree-01         release 1.2     tree-01
===============================  ==============  ==============  ==============  ==============
Clock buffers                    1,065           920             903             917
clk insertion at SS, min         332.3 ps        300.4 ps        294.3 ps        293.2 ps
clk insertion at SS, mean        345.4 ps        315.8 ps        305.0 ps        309.7 ps
clk insertion at SS, max         357.0 ps        325.8 ps        320.4 ps        324.6 ps
clk skew at SS, flip-flops       24.7 ps         25.5 ps         26.1 ps         31.4 ps
SRAMs after the flip-flop mean   +22.3 to +42.4  -4.4 to +2.6    +31 to +50      -1.5 to +4.8
SRAMs after own registers        not measured    -5.8 to +4.4    not measured    -2.9 to +7.5
Hold buffers                     4,073           3,171           4,831           3,345
Cells placed                     70,868          69,847          71,908          70,427
Setup at SS                      +13.8 ps        +15.6 ps        +13.9 ps        +8.8 ps
Hold at FF / SS                  +8.3 / +24.2    +4.1 / +24.5    +6.5 / +22.1    +8.0 / +25.6
Routing violations               0               0               0               0
===============================  ==============  ==============  ==============  ==============

The worst hold at FF of the 1.125 GHz layout, +4.1 ps, is a scan input
(``scan_in[2]`` through its port buffer and one hold buffer to the first
flip-flop of its chain in ``u_lane[17]``, clocked 22 ps after the port's
reference), under the 8 ps that repair aimed at on estimated wires. The
path classes were not rerun on the kept layout; on the layout of the same
tree without the trim every register to register class kept at least +7.6
ps at FF, and the SRAM inputs +17.2 ps against +10.7 ps in release 1.2.

Release 1.2's layouts were not timed against each SRAM's own registers
after routing. On the rebuilt 1.125 GHz layout at stage 4_3 those
registers' means lay within 2 ps of the flip-flops' mean, so the SRAMs
were about as late against them.

The project's clock skew script on the final 1.125 GHz layout gives 28.6
ps over all sinks at SS (55 ps in release 1.2, where the SRAMs were the
latest sinks), and the clock slew script passes at every corner and mode,
worst 46.8 ps at SS (51.6 ps in release 1.2).

5 Power
=======

The sign-off command's power on the final 1.125 GHz layout (``signoff run
signoff/tamega_alf.toml --only power``, folder ``build/signoff/tree_01``)
and ``make power-breakdown`` give the figures below at TT on the workload,
against release 1.2 (power-01, signoff-10) and release 1.1.

==========================  ===========  ===========  ===========
Figure (mW)                 Release 1.1  Release 1.2  tree-01
==========================  ===========  ===========  ===========
Total                       54.81        37.55        37.23
Standard cells              16.17        16.49        16.16
Clock buffers               3.61         3.82         3.58
Hold buffers                0.12         0.17         0.12
==========================  ===========  ===========  ===========

The standard cells are back at release 1.1's figure with the seven SRAM
gates included, so the target of the power section holds at 1.125 GHz.

6 Setup from run to run
=======================

The tree fix took 30 ps of insertion and 1,000 cells off the 1.125 GHz
layout, but the worst setup slack after routing moved from run to run
with the smallest change to the tree. Three layouts of each grade differed
only in which SRAM gates the trim swapped (window 4 ps, none, 7 ps):

=================  ==============  ==============
Trim window        1.125 GHz       1.2 GHz
=================  ==============  ==============
none               +21.3 ps        +21.0 ps
4 ps               +12.5 ps        +21.9 ps
7 ps (kept)        +15.6 ps        +8.8 ps
=================  ==============  ==============

Each worst path lay in the solver or the lanes, far from the SRAMs
(``u_solver.u_fit.q_file[2][0]`` to ``q_centre[10]`` at 1.2 GHz), so the
spread is that of setup repair behind the tree, not of the trim. Both
grades close in every run. The window was not chosen by these figures.

7 Not checked
=============

The 1.2 GHz layout was taken to its final views as well: the clock slew
script passes at every corner and mode (worst 45.5 ps at SS), and the
clock skew script gives 33.4 ps over all sinks at SS; its other corners
and modes were still running when this record was written. No sign-off
timing was run, and no sign-off power at 1.2 GHz. The flow was timed in
the functional mode only, and the spare-cell clusters that
another change adds were not in these layouts.
