.. ============================================================================
.. power.rst  Power of the block and the SRAM clock gates
.. ============================================================================

Power
=====

The block's power is the sign-off command's figure at TT: the final netlist
with the parasitics of the final layout, switched by the testbench's
workload run at the grade's period. It contains a fixed part of 16.5 mW that
the specification's limits add for the SRAMs (3.0 mW for each
fakeram_256x128 and 1.5 mW for each fakeram7_128x64, the requirements'
assumption for the IR drop analysis), on top of the power of the SRAMs' own
views. No change to the design moves that part. The SRAMs have typical-only
views, so every SRAM figure is an estimate. ``make power-breakdown`` gives
the split below from the command's power report and activity.

Targets
-------

The total power at TT on the workload must be at most 40.0 mW at 1.125 GHz
and at most 41.5 mW at 1.2 GHz. The standard cells' power may rise by no
more than the SRAM clock gates and their enable logic. Every other target of
both grades holds.

Power before the SRAM clock gates
---------------------------------

The figures of release 1.1 (runs signoff-06 and signoff-08, equal in the
release run signoff-09) are given below. Internal, switching and leakage
power add up to the total less the fixed SRAM part.

==================================  ============  ============
Figure (mW)                         1.125 GHz     1.2 GHz
==================================  ============  ============
Total                               54.81         57.79
Internal                            31.25         33.75
Switching                           6.09          6.56
Leakage                             0.97          0.98
SRAMs (views and fixed part)        38.64         40.07
of which the SRAMs' views           22.14         23.57
of which the fixed part             16.50         16.50
Standard cells                      16.17         17.73
==================================  ============  ============

Almost all of the SRAMs' view power is their clock pin. A macro's view
charges 1.345 pJ on each clock edge whether it is enabled or not, which is
3.03 mW at 1.125 GHz and 3.23 mW at 1.2 GHz for every macro, against 0.13
mW of leakage and under 0.02 mW of switching on its other pins. The macros
are enabled in a small share of the workload's cycles, as the table below
gives at 1.125 GHz.

===================  ===============  ===========  ============
Instance             Macro            Enabled      View power
===================  ===============  ===========  ============
u_esao_mem0          fakeram_256x128  25.9%        3.16 mW
u_esao_mem1          fakeram_256x128  24.9%        3.16 mW
u_corr_mem0          fakeram_256x128  2.9%         3.16 mW
u_corr_mem1          fakeram_256x128  2.9%         3.16 mW
u_solve_mem          fakeram7_128x64  13.2%        3.16 mW
u_win_buf0           fakeram7_128x64  24.7%        3.17 mW
u_win_buf1           fakeram7_128x64  24.7%        3.16 mW
===================  ===============  ===========  ============

With each clock running only in the macro's enabled cycles, the clock
energy falls to the sum of the duties, 1.20 macros' worth of edges in place
of 7, which saves about 17.6 mW at 1.125 GHz and 18.8 mW at 1.2 GHz.

The standard cells take 16.2 mW at 1.125 GHz: 7.5 mW in the 14,375 scan
flip-flops, 4.9 mW in the other logic, 3.6 mW in the 840 clock buffers,
0.12 mW in the 3,693 hold buffers and 0.07 mW in the 91 clock gates. By
unit, the 18 lanes take 7.3 mW, the clock tree and the flow's buffers 5.0
mW, the window 1.3 mW, the solver 1.4 mW (fit engine 0.73, ESAO engine
0.24) and every other unit under 0.4 mW.

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through one integrated clock gate with a
scan enable, like the block's other gates. The gate's enable is the macro's
chip enable of the same cycle, and the chip enable stays on the macro's own
pin, so the macro sees exactly the edges on which it was enabled before and
the block is cycle for cycle the same. In shift mode ``scan_en`` opens every
gate. No enable is registered a cycle early, because every enable meets its
setup at the gate at both grades (below).

The gate changes four kinds of path, whose budgets at SS with OCV and the
setup uncertainty are given below. The SRAMs need 50 ps of setup and hold on
every input. The gate needs about 45 ps of setup on its enable, against its
own clock pin, which stands a gate and a buffer (65 to 80 ps at SS) ahead of
the SRAM's clock pin. The SRAM's clock arrives later than its registers'
clocks, by that delay less that of the leaf buffer beside the gate.

=============================  ==========================================
Path                           Budget
=============================  ==========================================
Enable into the gate           about 60 to 75 ps less than the same
                               enable had to the SRAM's chip enable, as
                               it is checked a gate and buffer earlier
Address and write data into    gains the SRAM's later clock
the SRAM
SRAM read to flip-flop         loses the SRAM's later clock from the
                               550 ps (490 ps at 1.2 GHz) of logic left
                               after 240 ps of clock to output
Hold at the SRAM inputs        50 ps of hold, 10 ps of uncertainty and
                               the SRAM's later clock, repaired at FF
=============================  ==========================================

The worst slacks of these paths before and after the change, on the flow's
extraction of the routed layouts (release 1.1 against run power-01), are
given below. The enables were checked at the SRAM's chip enable before and
at the gate after.

=============================  ======================  ======================
Path (worst of 7 SRAMs)        1.125 GHz before/after  1.2 GHz before/after
=============================  ======================  ======================
Enable, setup at SS            +114.9 / +90.8 ps       +39.2 / +33.2 ps
Address and data, setup at SS  +35.5 / +31.5 ps        +32.2 / +26.9 ps
Read, setup at SS              +78.6 / +31.4 ps        +32.2 / +25.4 ps
SRAM inputs, hold at FF        +14.5 / +10.7 ps        +13.2 / +13.1 ps
Enable, hold at FF             (none) / +104.1 ps      (none) / +110.8 ps
=============================  ======================  ======================

The solver's store binds every setup row at both grades, because its
enable and address come from the fit engine and the merge through one
multiplexer.

Clock tree of the gated branches
--------------------------------

In release 1.2 the gates were taken off the tree while it was built and
hung on it afterwards, each swapped to ICGx5 and driving a BUFx12 at its
SRAM's pin edge. Gate and buffer took 65 to 80 ps at SS, so the SRAMs were
clocked 22 to 42 ps after the mean of the flip-flops at 1.125 GHz and 31
to 50 ps at 1.2 GHz (run power-01). From release 1.3 the gates stay on the
tree and the builder balances each SRAM's branch, gate and BUFx12, with the
rest; the stage then trims the gate and buffer by threshold flavour until
the SRAM is within 7 ps of its own registers on estimated wires (section
Clock tree). The routed SRAMs are clocked -2.7 to +8.0 ps from their
registers at 1.125 GHz and +0.5 to +6.2 ps at 1.2 GHz, and the slew at the
SRAM clock pins stays under the 60 ps limit.

Result
------

The gated layouts pass the sign-off command's whole run at both grades
(run signoff-10), and every own script but the timing model check of the
1.125 GHz block at SS, which is listed open (section Hand-off views). The figures at TT on the
workload before (release 1.1) and after are given below.

==================================  ========================  ========================
Figure (mW)                         1.125 GHz before/after    1.2 GHz before/after
==================================  ========================  ========================
Total                               54.81 / 37.55             57.79 / 38.78
Internal                            31.25 / 13.98             33.75 / 14.89
Switching                           6.09 / 6.10               6.56 / 6.40
Leakage                             0.967 / 0.969             0.981 / 0.988
Clock                               3.69 / 3.90               4.48 / 4.15
Sequential                          7.48 / 7.52               8.03 / 8.00
Combinational                       5.00 / 5.07               5.22 / 5.33
SRAMs (views and fixed part)        38.64 / 21.06             40.07 / 21.30
of which the SRAMs' views           22.14 / 4.56              23.57 / 4.80
Standard cells                      16.17 / 16.49             17.73 / 17.48
==================================  ========================  ========================

Both totals are under their targets of 40.0 and 41.5 mW. Each SRAM's clock
now toggles at its enable duty (0.58 edges a nanosecond for ``u_esao_mem0``
at 1.125 GHz against 2.25), and the views' power fell by 17.57 mW at
1.125 GHz and 18.76 mW at 1.2 GHz. The leakage before recovery was 0.990
mW at 1.125 GHz and 1.019 mW at 1.2 GHz.

The standard cells at 1.125 GHz rose by 0.32 mW, more than the gates
themselves (seven gates, 0.009 mW). The clock tree of the new layout has
1,065 buffers against 840 (3.82 mW against 3.61 mW), the hold buffers rose
from 3,693 to 4,073 (0.17 mW against 0.12 mW) for the later SRAM clocks,
and the flip-flops and other logic moved by 0.06 mW. At 1.2 GHz the standard cells fell by 0.25 mW (17.48 against 17.73 mW), as that tree came out with 903 buffers against 1,066. The tree's
growth follows the tree builder's grouping of the new placement rather than
the gates, and it is listed as open, since the target allows the gates and
their enable logic alone.
