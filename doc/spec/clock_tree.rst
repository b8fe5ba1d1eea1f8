.. ============================================================================
.. clock_tree.rst  Clock tree plan of both grades
.. ============================================================================

Clock tree
==========

Structure
---------

``clk`` reaches 14,127 flip-flops and seven SRAMs from one port on the
west edge. Of the 91 clock gates of the RTL, 86 are on ``clk`` with 13,182
flip-flops behind them, and 945 flip-flops are ungated. Each SRAM wrapper
adds one gate with the SRAM alone behind it. ``ring_clk`` reaches 248
flip-flops, 232 of them through the other five gates. The gates stand in
the tree like buffers. Each tree is built once, at the SS corner, from LVT
buffers (BUFx4, BUFx8 and BUFx12, with a BUFx12 at the root), on clock
wires estimated on M5.

The settings of the tree builder are given below (``flow/flow.mk``, clock
tree settings).

=============================  ===========  ========================================
Setting                        Value        Basis
=============================  ===========  ========================================
Leaf size (CTS_CLUSTER_SIZE)   32 pins      a BUFx8 meets the slew aim with about
                                            35 clock pins of 0.46 fF and a leaf
                                            wire of 20 um span at SS
Leaf span                      50 um        sparse gated groups (a lane's 179
(CTS_CLUSTER_DIAMETER)                      registers spread over 100 x 40 um)
                                            keep leaves of about 20 pins
Slew aim (CTS_MAX_SLEW)        45 ps at SS  as before; the routed clock path
                                            slew stays under the 60 ps limit
Skew bound (CTS_MAX_SKEW)      0            a balanced tree with no skew on
                                            purpose; the builder's own bound
                                            holds a reserve of about 45 ps, so
                                            30 ps could not be met
SRAM window                    7 ps         10 ps at the routed layout, less the
(CTS_MACRO_WINDOW)                          3 ps that routing moved an SRAM
=============================  ===========  ========================================

The builder chooses the number of levels. A flip-flop stands behind 8 to
10 cells of the tree at 1.125 GHz and 7 to 9 at 1.2 GHz, its gate and leaf
buffer included. Most RTL gates stand behind five or six buffers of the
trunk and drive one or two levels of buffers, the leaf buffers included.

Aims
----

The aims of the tree at SS on the routed layout are given below.

======================================  ==========================================
Figure                                  Aim
======================================  ==========================================
Mean insertion delay of ``clk``         at most 319 ps (release 1.1), since the
                                        5% derates take about a tenth of it
                                        from every path that shares little of
                                        the tree
Skew at the flip-flops                  30 ps, the tree's former bound
SRAM clock against its own registers    within 10 ps of the mean of the
                                        registers that drive its inputs or
                                        take its outputs
Slew on clock paths                     60 ps at every corner and mode
======================================  ==========================================

The SRAMs need 50 ps of setup and hold on every input, and their reads
feed the tightest paths of the ESAO unit and the solver. An SRAM clocked
after its registers gives the address and data that time and takes it from
the reads and from hold, which hold repair then buys back with buffers.

SRAM clocks
-----------

Each SRAM gate keeps the cell and the place that synthesis and placement
gave it (ICGx1 in RVT, beside the SRAM's clock pin). The builder puts a BUFx12 between the gate and the SRAM's clock pin
(25 fF) and balances the branch against the rest of the tree. It balances
against the whole tree, not against the SRAM's own registers, so the stage
then measures each SRAM against those registers on estimated wires and
trims the gate and its buffer by threshold flavour (RVT, LVT, SLVT), one
step at a time, until the SRAM is within the window. The trim moves no
cell, and leakage recovery keeps the flavour of every clock cell.

Clock path slew
---------------

The slew on clock paths is limited to 60 ps at every corner and mode
(``set_max_transition -clock_path``). The sign-off command holds the clock
pins of an ASAP7 design to 60 ps at TT. The buffers' own transitions are
1.32 to 1.53 times longer at SS than at TT, but the wire's share of a slew
is the same at every corner, because the platform has one set of RC rules,
so no SS figure above 60 ps bounds the TT slew of a wire-dominated net. The
limit is therefore the TT figure itself, applied at every corner, and the
tree is built to meet it at SS. The project's clock slew script reads the
slew at every pin of both trees (buffers, clock gates, SRAM and flip-flop
clock pins) at each corner and mode of the final layout.

Result
------

The figures of the final layouts of release 1.3, with the spare clusters
and the second hold repair (section Engineering changes, and the
implementation's hold margin), are given below. Flow figures come from the
flow's reports on its own extraction, the others from the sign-off command
and the project's clock scripts (run signoff-12). Clock buffers include
the SRAM buffers and ``ring_clk``'s tree.

======================================  ===================  ===================
Figure                                  1.125 GHz            1.2 GHz
======================================  ===================  ===================
Clock buffers (release 1.2)             933 (1,065)          876 (903)
Hold buffers (release 1.2)              3,412 (4,073)        3,210
``clk`` insertion at SS, flow           314 / 328 / 340 ps   294 / 314 / 328 ps
(min / mean / max)
``clk`` skew at SS, flip-flops, flow    26.3 ps              33.7 ps
``clk`` skew at SS, every sink          27.5 ps (55 ps)      36.7 ps
(clock skew script)
SRAMs against their own registers, SS   -2.7 to +8.0 ps      +0.5 to +6.2 ps
Worst clock path slew at SS             46.8 ps              47.1 ps
(clock slew script)
Standard cells' power at TT             16.34 mW             17.05 mW
(release 1.2)                           (16.49 mW)           (17.48 mW)
======================================  ===================  ===================

Both grades meet the SRAM window, and every SRAM is clocked within 10 ps of
the registers that talk to it, against 22 to 50 ps after the flip-flops'
mean in release 1.2. Two aims are missed: the 1.125 GHz block's mean
insertion is 328 ps against 319 ps, and the 1.2 GHz grade's skew at the
flip-flops is 33.7 ps against 30 ps. The tree of run tree-01, built on the
same settings without the spares, had 316 ps and 31.4 ps, so the tree still
moves with the placement by some 10 ps; neither figure bounds a check, and
the sign-off command's clock and slack checks pass at both grades. The
standard cells at 1.125 GHz stay 0.16 mW over release 1.1's 16.17 mW with
the SRAM gates and the spares, mostly in the 13 more clock buffers and the
240 more hold buffers than in run tree-01 (16.16 mW), which is listed open.
