.. ============================================================================
.. power-01.rst  SRAM clock gates: layouts of both grades
.. ============================================================================

=============================================================
power-01: SRAM clock gates, layouts of both grades
=============================================================

1 Runs
======

Three layouts of each grade, side by side (``make layouts``, cores 0-7 and
8-14, 8 threads each, about 4 minutes a grade), on the RTL of commit
``3eac1e5``, in which each SRAM wrapper clocks its macro through a clock
gate enabled by the macro's chip enable:

- Run A: the clock tree step as for release 1.1, with the gate (swapped to
  ICGx5, LVT) in the place of the SRAM's clock buffer, halfway between its
  sibling leaf buffer and the SRAM's clock pin.
- Run B: the gate against the SRAM's pin edge, level with its clock pin
  (commit ``3764f3f``), rebuilt from the clock tree step.
- Run C: the gate halfway again, driving a BUFx12 at the SRAM's pin edge
  (commit ``e678fdd``), rebuilt from the clock tree step. Run C is the
  layout of commit ``b0ed032``; its pictures are ``power-01.png`` (1.125
  GHz) and ``power-01-1200.png``.

The slacks are the flow's own, on extracted wires, from
``flow/path_classes.tcl``, the flow's stage and clock reports and a timing
of each SRAM's pins at SS and FF. "Before" is the final layout of release
1.1 (commit ``2e167c5``) timed the same way.

2 Runs A and B: slew at the SRAM clock pins
===========================================

Run A closed both grades in the flow (+12.1 ps at SS and +8.1 ps at FF at
1.125 GHz, +17.2 ps and +7.6 ps at 1.2 GHz), but the SRAM clock pins of the
1.125 GHz layout had 52.6 to 62.7 ps of slew at SS in the layout tool's
timing, three of them over the 60 ps clock path limit:

::

  MACRO u_fold.u_corr_mem0.u_macro clk arrival 400.3 slew 62.7
  MACRO u_fold.u_corr_mem1.u_macro clk arrival 402.0 slew 61.8
  MACRO u_win.u_win_buf0.u_macro clk arrival 399.1 slew 59.9

The gates stood halfway to leaf buffers up to 44 um away, so each drove up
to 22 um of wire besides the SRAM's 25 fF pin. Run B moved the gate to the
pin edge, which gave 51 to 52 ps in the layout tool's timing, but the
project's clock slew script, on its own extraction of the final layout,
still failed at SS:

::

  OVER func SS clk u_fold.u_corr_mem0.u_clock_gate.u_icg/CLK slew 61.1 limit 60.0
  OVER func SS clk u_solver.u_solve_mem.u_clock_gate.u_icg/GCLK slew 68.3 limit 60.0
  OVER func SS 9 pins over their limit

The strongest gate's output transition into 23 fF is 60.4 ps at SS in its
Liberty, so no placement lets it drive the SRAM pin within the limit, and
the wire from the leaf buffer's input net to the pin edge added 61 ps at
two gates' own clock pins. The gate also takes about 70 ps into 46 fF at SS
against 45 ps for the BUFx12 that it replaced.

3 Run C: a buffer behind the gate
=================================

Run C puts the gate halfway to its sibling leaf buffer again and lets it
drive a BUFx12 at the SRAM's pin edge. The slew at every SRAM clock pin is
27 ps at SS at both grades, and the clock slew script passes at every
corner and mode of both grades (worst 54.5 ps at SS, at a gate's clock pin
at 1.2 GHz). From the gate's clock pin to the SRAM's, gate and buffer take
65 to 80 ps at SS, so
the SRAMs are clocked later after their registers than before. The SRAMs'
clock arrivals against the mean of the flip-flops at SS (flow's clock
report) are given below.

=================  ======================  ======================
SRAM               1.125 GHz before/after  1.2 GHz before/after
=================  ======================  ======================
u_esao_mem0        +8.8 / +27.7 ps         +7.4 / +31.4 ps
u_esao_mem1        +11.3 / +29.7 ps        +11.0 / +34.4 ps
u_corr_mem0        +23.2 / +40.3 ps        +17.6 / +49.8 ps
u_corr_mem1        +20.1 / +42.4 ps        +14.0 / +43.9 ps
u_solve_mem        +10.1 / +23.5 ps        +5.0 / +31.1 ps
u_win_buf0         +22.4 / +37.9 ps        +13.3 / +46.8 ps
u_win_buf1         +8.2 / +22.3 ps         +6.2 / +39.2 ps
=================  ======================  ======================

The paths that the gate changes, worst over the seven SRAMs, are given
below. Before the change the enable was checked at the SRAM's chip enable,
after it at the gate.

=============================  ======================  ======================
Path                           1.125 GHz before/after  1.2 GHz before/after
=============================  ======================  ======================
Enable, setup at SS            +114.9 / +90.8 ps       +39.2 / +33.2 ps
Address and data, setup at SS  +35.5 / +31.5 ps        +32.2 / +26.9 ps
Read, setup at SS              +78.6 / +31.4 ps        +32.2 / +25.4 ps
SRAM inputs, hold at FF        +14.5 / +10.7 ps        +13.2 / +13.1 ps
Enable, hold at FF             (none) / +104.1 ps      (none) / +110.8 ps
=============================  ======================  ======================

Every enable meets the gate's setup with over 30 ps at both grades, so no
enable is registered a cycle early. The solver's store binds all three
setup rows at both grades: its enable and address come from the fit engine
and the merge through one multiplexer, and its read feeds the solver's ALU.
Hold repair covered the later SRAM clocks at the SRAM inputs, with more
buffers.

The layouts' figures after the change are given below.

=============================  ===============  ===============
Figure (flow)                  1.125 GHz        1.2 GHz
=============================  ===============  ===============
Setup at SS                    +13.8 ps         +13.9 ps
Hold at FF / SS                +8.3 / +24.2 ps  +6.5 / +22.1 ps
Cells after synthesis          62,646           63,091
Cells placed, area             70,868, 11,040   71,908, 11,135
                               um2              um2
Hold buffers                   4,073 (3,693)    4,831 (4,153)
Clock buffers                  1,065 (840)      903 (1,066)
=============================  ===============  ===============

The figures in parentheses are release 1.1's. The 1.125 GHz worst setup
fell from +25.0 ps on the same extraction to +13.8 ps, in the solver and
lane multipliers, which the change does not touch. Its clock tree came out
with about 1,060 buffers where release 1.1 had 840, and a mean insertion of
345 ps at SS against 319 ps, so the derates on the unshared branches take
more of each cycle. The tree builder's grouping of the sinks changed with
the placement; the cause of the longer tree was not traced further, since
the layout closes. The 1.2 GHz tree went the other way (903 buffers, 305
ps), and its worst setup fell from +14.4 ps to +13.9 ps. The grade's hold
at FF, +6.5 ps in the flow, is under the flow's 8 ps margin.

4 Not tried, not checked
========================

Hanging each gate one level higher in the tree would clock the SRAMs with
their registers again, which would give the reads back about 25 ps and need
fewer hold buffers at the SRAM inputs; it was not tried, since both grades
close. The figures above are the flow's; the sign-off command's figures of
run C are in the run record of the release run. The layouts before the
change were timed once for this record, and their databases were not kept.
