.. ============================================================================
.. liberty-02.rst  Cause of the Liberty offset at smp_valid and res_ready
.. ============================================================================

======================================================================
liberty-02: cause of the timing models' offset at the handshake inputs
======================================================================

1 Run
=====

The runs read the final databases of release 1.2 (the 1.125 GHz block and
the 1.2 GHz grade), their extracted parasitics and the functional
constraints, with the timing-model writer and flat timing in one session of
the layout tool, one core, one corner loaded. The model was written first,
with the constraints exactly as ``flow/views_liberty.tcl`` reads them, and
the flat figures were then taken as ``make liberty-ports`` takes them. On
the unchanged 1.125 GHz layout at SS this reproduces the check of
signoff-10 to the hundredth of a ps: ``smp_valid`` +6.97 ps (rise) and
+5.98 ps (fall), ``res_ready`` +4.56 and +4.76 ps. The scripts stayed
outside the repository, since they only serve this diagnosis. No layout was
changed and no sign-off run was made.

2 Driving cells
===============

The timing models are written with no driving cell on ``clk`` and
``ring_clk``, and the data inputs keep the BUFx2 of the constraints in the
model's session and in flat timing alike. With an ideal 0 ps ramp on every
data input in place of that cell, in both, the data inputs' arcs equal flat
timing to 0.00 ps and the two offsets stay (+6.64, +5.62, +4.53 and
+4.73 ps), so no driving cell causes them. The constraint views
(``tamega_alf_func_SS.sdc`` and so on) still drive every input with BUFx2,
``clk`` and ``ring_clk`` included, because ``flow/views_sdc.tcl`` reads the
constraints as sign-off does. They do not enter the timing models.

3 What sets the two inputs apart
================================

In the 1.125 GHz block the cone of 95 of the 96 data inputs is a chain of
buffers (the port buffer and two to four hold buffers) into one port
register. ``smp_data[81]`` passes six gates, and in the 1.2 GHz grade
eleven data inputs pass gates, one of them a reconvergent one. All of
these lie within 0.4 ps of flat timing at every corner. The cones of ``smp_valid`` and
``res_ready`` hold gates too, and two features of them were tried:

- Reconvergence. Two inputs of the same gate are reached from the same
  port, for example B1 and C2 of ``u_smp_if._2293_`` (AO332), and the
  counter logic of ``u_res_if`` has 17 such gates.
- An output read inside. The first gate of each of the two inputs also
  reads a net that drives an output port. ``u_smp_if._1682_`` (AND2, valid
  and ready) reads ``smp_ready``, and ``u_res_if._0765_`` (AO32) reads
  ``res_data[63]`` (in the 1.2 GHz grade ``_1694_`` and ``_0702_``, which
  read ``smp_ready`` and ``res_data[62]``). No other input of either
  grade has such a gate in its cone. Six outputs are read inside:
  ``smp_ready``, ``res_valid`` and ``res_data[63:60]``.

4 Experiment A: reconvergence
=============================

In each reconvergent gate only the input with the worst flat slack kept
its arc, and the arcs of the gate's other inputs from the same port were
disabled (``set_disable_timing -from PIN -to Y``, 2 gates for
``smp_valid`` and 17 for ``res_ready``). The loads stay connected, so every net keeps its
capacitance. The table gives each arc at SS from the extracted parasitics as model /
flat and their difference, in ps.

=====================  =========================  =========================
Arc                    Final layout               Reconvergence cut
=====================  =========================  =========================
smp_valid setup rise   31.20 / 24.23, +6.97       22.14 / 15.17, +6.98
smp_valid setup fall   72.27 / 66.29, +5.98       71.95 / 65.97, +5.98
res_ready setup rise   97.88 / 93.32, +4.56       97.82 / 93.26, +4.56
res_ready setup fall   99.35 / 94.60, +4.76       99.35 / 94.60, +4.76
smp_valid hold rise    149.92 / 150.19, -0.27     129.75 / 130.03, -0.28
smp_valid hold fall    146.79 / 147.08, -0.30     146.79 / 147.08, -0.30
res_ready hold rise    187.52 / 187.53, -0.02     187.52 / 187.53, -0.02
res_ready hold fall    171.65 / 171.60, +0.05     150.67 / 150.69, -0.02
=====================  =========================  =========================

The offset does not follow the change. Where the cut moved the path, as for
``smp_valid`` rise (now through the other input of ``u_smp_if._2328_``),
the model moved with flat timing by the same 9 ps, which also shows that
the writer honours the disabled arcs.

5 Experiment B: the outputs read inside
=======================================

First, the output loads were changed in the session. The model's arcs stay
the same to 0.01 ps with ``set_load`` of 0, 3 or 46.08 fF on every output,
and with ``set_max_capacitance`` of 10 fF, so the writer takes neither from
the constraints. Flat timing moves towards the model as the load grows. The
table gives the difference, model less flat, at SS from the extracted
parasitics, in ps.

==========================  =======  =======  =======  =======  =======
Load on every output (fF)   3        23.04    40       46.08    50
==========================  =======  =======  =======  =======  =======
smp_valid setup rise        +6.97    +3.83    +1.01    -0.01    -0.67
smp_valid setup fall        +5.98    +3.39    +0.96    +0.07    -0.50
res_ready setup rise        +4.56    +2.40    +0.37    -0.29    -0.72
res_ready setup fall        +4.76    +2.36    +0.35    -0.27    -0.66
==========================  =======  =======  =======  =======  =======

46.08 fF is the ``max_capacitance`` that the model gives each of these
outputs. With ideal ramps of 0, 40, 80 and 160 ps on the inputs and the
outputs at that load, the model lies within 0.25 ps of flat timing at every
index point, where at 3 fF it lies a constant 6.4 to 6.6 ps (``smp_valid``
rise) above. The earlier finding that the offset grows with the port's slew
does not hold on ideal ramps.

Second, a copy of the 1.125 GHz layout got a BUFx4 between each of the six
outputs read inside and its port, placed halfway between driver and pin, so
that the port load no longer reaches the net that the block reads. The new
nets have no extraction, so both sides took placement parasitics
(``estimate_parasitics -placement``), and the unchanged layout was timed
the same way for the comparison. The table gives each arc at SS as model / flat and
their difference, in ps.

=====================  =========================  =========================
Arc                    Final layout, placement    Outputs buffered
                       parasitics
=====================  =========================  =========================
smp_valid setup rise   34.99 / 28.46, +6.52       28.28 / 27.90, +0.37
smp_valid setup fall   74.84 / 69.08, +5.77       68.85 / 68.40, +0.45
res_ready setup rise   82.52 / 78.32, +4.20       78.34 / 78.32, +0.02
res_ready setup fall   82.24 / 77.72, +4.52       77.74 / 77.72, +0.02
smp_valid hold rise    150.89 / 151.21, -0.32     150.89 / 151.21, -0.32
smp_valid hold fall    152.28 / 152.67, -0.38     152.28 / 152.67, -0.38
res_ready hold rise    206.12 / 206.13, -0.02     206.12 / 206.13, -0.02
res_ready hold fall    190.25 / 190.02, +0.23     190.00 / 190.02, -0.02
=====================  =========================  =========================

The offset follows the change: with the outputs buffered, both inputs lie
as close to flat timing as ``smp_data[5]`` does (+0.33 and +0.39 ps with
these parasitics). The same copy at TT and FF took ``smp_valid`` from
+3.13 and +3.21 ps to +0.30 and +0.44 ps, and from +1.81 and +2.16 ps to
+0.20 and +0.33 ps. In the 1.2 GHz grade at SS it took ``smp_valid`` from
+3.22 and +4.28 ps to +0.25 and +0.31 ps. ``res_ready`` keeps its three
hold buffers and its fan-out of 22 in this copy and still lies within
0.02 ps, so neither the hold buffers nor the fan-out was taken as an
experiment of its own.

6 Cause
=======

The timer gives each pin one slew per edge, the worst over every arc into
it, so the slew at the output of ``u_smp_if._1682_`` is set by its slower
input, ``smp_ready``, and not by ``smp_valid``. The writer times the
inputs as if each output carried the ``max_capacitance`` of its model pin
(flat timing at that load meets the model to 0.3 ps), while flat timing
takes the 3 fF of the constraints. The path of ``smp_valid``
rise at SS shows it (loads in fF, slews and delays in ps):

::

  load on smp_ready 3 fF:     slew at _1682_/A 93.6
     5.52   41.36   35.47  788.00 ^ u_smp_if._1682_/Y (AND2x2_ASAP7_75t_L)
     5.47   64.18   48.67  836.67 v rebuffer3968/Y (INVx1_ASAP7_75t_R)
                            142.12   slack (MET)
  load on smp_ready 46.08 fF: slew at _1682_/A 734.8
     5.52   55.83   35.47  788.00 ^ u_smp_if._1682_/Y (AND2x2_ASAP7_75t_L)
     5.47   67.20   54.38  842.38 v rebuffer3968/Y (INVx1_ASAP7_75t_R)
                            135.14   slack (MET)

The delay through the AND2 stays 35.47 ps, and the slower edge after it
costs the stages that follow 7.0 ps. The model is therefore right for the largest
load that it allows on ``smp_ready``, and pessimistic by up to 7 ps for a
light one. A Liberty setup arc cannot depend on the load of another pin. In
the 1.2 GHz grade ``smp_ready`` is driven by an INVx2, and its model pin
allows 92.16 fF, so flat timing at 46.08 fF there left +1.51 and +2.08 ps
at ``smp_valid``.

7 Fix
=====

No detail of the constraints reaches the writer, so the views cannot be
made to match flat timing at 3 fF as they are written. Two fixes keep the
bound:

- The check times the inputs with each output at the ``max_capacitance``
  of its model pin, which is the load that the model's input arcs hold for,
  and times the outputs at the constraints' loads as before. The views stay
  exactly as the writer writes them. This is a change of
  ``flow/checks/liberty_ports.tcl`` (about 25 lines) and of the
  ``liberty-ports`` rule, which passes the model to it, and it was run
  outside make with the same scripts and arguments as the rule. It still
  fails on a bad input: flat timing at SS against the FF model put all 328
  arcs outside the bounds, and a model without ``max_capacitance`` stopped
  it with an error.
- The layout buffers each output that the block reads inside, as the flow
  already does for its inputs. The arcs then no longer depend on the
  integrator's load (section 5), but the layout and every view change, so
  this belongs to a later layout.

The table gives the first fix on the release 1.2 views, difference model
less flat in ps, before and after.

=========================  ==============  ==============  ==============
1.125 GHz block            SS              TT              FF
=========================  ==============  ==============  ==============
smp_valid setup rise       +6.97, +0.33    +3.25, +0.26    +1.87, +0.21
smp_valid setup fall       +5.98, +0.36    +3.35, +0.36    +2.29, +0.28
res_ready setup rise       +4.56, +0.03    +1.75, +0.02    +0.96, +0.02
res_ready setup fall       +4.76, +0.03    +2.39, +0.03    +1.55, +0.03
Worst setup arc            +6.97, +0.38    +3.35, +0.37    +2.29, +0.29
Check                      FAIL, PASS      PASS, PASS      PASS, PASS
=========================  ==============  ==============  ==============

The 1.2 GHz grade gives the following.

=========================  ==============  ==============  ==============
1.2 GHz grade              SS              TT              FF
=========================  ==============  ==============  ==============
smp_valid setup rise       +2.97, +0.16    +1.47, +0.13    +1.05, +0.11
smp_valid setup fall       +3.99, +0.20    +2.69, +0.19    +1.89, +0.15
res_ready setup rise       +0.14, +0.14    +0.12, +0.12    +0.10, +0.10
res_ready setup fall       +0.15, +0.15    +0.16, +0.16    +0.13, +0.13
Worst setup arc            +3.99, +0.52    +2.69, +0.52    +1.89, +0.35
Check                      PASS, PASS      PASS, PASS      PASS, PASS
=========================  ==============  ==============  ==============

The data inputs and every clock-to-output arc are the same before and
after. After the fix the lowest setup difference is +0.02 ps in the block
and -0.24 ps in the grade (FF). The worst arc of the grade is a data input
(``smp_data[83]`` fall, +0.52 ps), slightly above the 0.4 ps that the
specification reports for the data inputs of the block.

8 What limits the bound
=======================

With the fix, the models lie within 0.52 ps above and 0.24 ps below flat
timing at every setup arc of both grades, so the 5 ps bound for pessimism
has over 4 ps to spare. The bound that is close is the 0.5 ps for optimism.
On ideal ramps ``smp_valid`` lies 0.25 ps below flat timing at the heavy
load, and the hold arcs, which the check does not judge, lie up to 0.38 ps
below it (``smp_valid`` fall with placement parasitics, -0.30 ps with the
extracted ones). The hold arcs hardly depend on the output loads (under
0.4 ps from 0 to 46.08 fF).

9 Not run, not checked
======================

The check's change is proposed, not made, and ran outside make. The buffered
outputs of section 5 were placed but not legalised, routed or extracted.
The reports of the 1.2 GHz grade in the release's views logs predate its
final database by half an hour and differ from it. The figures above come
from the final database and agree with signoff-10's worst +3.99 ps. No
sign-off run was made, and the pending row stays as it is.
