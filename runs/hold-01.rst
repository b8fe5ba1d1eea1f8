.. ============================================================================
.. hold-01.rst  Hold at FF of the 1.2 GHz grade below the repair margin
.. ============================================================================

=============================================================
hold-01: hold at FF of the 1.2 GHz grade below the margin
=============================================================

1 Runs
======

Release 1.2 of the 1.2 GHz grade signed off with a hold slack of +6.463 ps
at FF (signoff-10), below the 8 ps margin that hold repair works to. Its
stage databases were timed again at FF with ``flow/report_stage.tcl``, and
the global-route stage was run again from the release's
``4_3_cts_repair.odb`` with a report of the worst endpoint after each of
its steps. The sign-off command's timing of the same routed wires is that
of ``make leakage-before`` for the grade (the layout before the threshold
swaps, +6.463 ps at FF like the release). The 1.125 GHz block (+8.11 ps)
was looked at in the same way.

2 Cause
=======

The worst hold endpoint at FF is the scan input of
``u_esao.read_word[11]``, fed straight from the QN pin of
``u_esao.read_word[0]`` on the same leaf of the gated ``u_esao`` read
clock. The command reports the same path::

  Startpoint: u_esao.read_word[0]$_DFF_P_
  Endpoint: u_esao.read_word[11]$_DFF_P_
  ^ u_esao.read_word[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  v u_esao.read_word[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
  v u_esao.read_word[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.0065   slack (MET)

Its slack was lost in two steps of the global-route stage. Setup repair
there swapped the launching flip-flop from RVT to SLVT, which cut its
clock-to-QN delay from 37.0 to 24.9 ps at FF and left the link at 9.4 ps.
Hold repair then saw it above its margin and left it alone. After the
repair the stage routes the whole block again, and the new routes of the
leaf moved the two clock pins by 2.6 ps against each other, so the link
fell to 6.55 ps. Nothing after that stage repairs hold. The leakage stage
keeps registers and the cones near the worst hold path as they are, so the
slack reached sign-off almost unchanged. No repair gave up, and no endpoint
was left out of repair. In the command the SRAM inputs end at +10.5 ps or
more and the clock gate enables at +88.9 ps or more.

The slack of this endpoint after each step is given below (FF, scan_en free
in the flow, functional mode in the command).

=========================================  ===========  ===========
Step and timing                            Endpoint     Worst
=========================================  ===========  ===========
4_3 end, placement estimate                +19.40       +8.03
5_1 first global routes, before repair     +22.43       -6.34
5_1 after setup repair (launch to SLVT)    +9.42        -6.53
5_1 after hold repair                      +9.42        +8.05
5_1 after the second global route          +6.55        +6.55
5_2 flow's extraction                      +6.50        +6.50
5_3 after the threshold swaps              +6.50        +6.50
Sign-off command, before the swaps         +6.46        +6.46
=========================================  ===========  ===========

Over the 165 endpoints within 12 ps at the hold repair, the largest loss
from the repair's estimate to the command was this endpoint's 2.96 ps. Only
it ended below 8 ps in the command. The next ones are scan inputs of the
solver's ESAO engine at +8.03 and +8.04 ps.

The 1.125 GHz block shows the same mechanism on a milder scale. Its worst
endpoint is the scan input of ``u_solver.u_fit.p_count[2]``, fed from
``u_solver.u_fit.col[1]``, whose flip-flop setup repair changed from
SDFHx1 LVT to SDFHx4 SLVT at global routing (+27.65 to +8.32 ps). The second
route took 0.07 ps and the command read +8.1 ps.

The figure behind the margin was measured from the stage's list of hold
endpoints, which is written after the second route, so it never held the
loss of that route. Measured from the repair's own estimate on this grade,
the loss to the flow's extraction over the endpoints within 30 ps was 10.4
ps at worst (99.9th percentile 7.0 ps), against 9.4 ps (5.4 ps) from the
list. Every loss over 7 ps fell on an endpoint with 21 ps or more in the
repair's estimate, which kept +13 ps or more.

3 Fix
=====

After the second route, the stage repairs hold again on the new routes if
any endpoint is below the margin, inside an incremental session, so that
only the nets that the repair touched are routed once more. The 1.2 GHz
grade was rebuilt with this script from ``4_3_cts_repair.odb`` of release
1.2 to the final DEF and GDS, and timed by the command (``--only slack``).
The second repair started from the one endpoint at +6.55 ps and ended at
+8.16 ps, but it also padded other endpoints near the margin, with 763
buffers and 111 resized cells. The figures of the rebuilt grade are given
below against the release.

=========================================  ===============  ===============
Figure (1.2 GHz grade)                     Release 1.2      Fix
=========================================  ===============  ===============
Hold buffers at global routing             1,427            2,190
Cells                                      71,908           72,671
Cell area (um2)                            11,134.7         11,193.6
Hold at FF, flow, 5_2 / 5_4 (ps)           +6.5 / +6.5      +8.1 / +8.1
Hold at SS, flow, 5_4 (ps)                 +22.1            +22.3
Setup at SS, flow, 5_4 (ps)                +13.9            +14.6
Threshold swaps SL-L, SL-R, L-R            2,166, 1,115,    2,093, 1,054,
                                           4,792            4,628
Hold at FF, command (ps)                   +6.463           +8.021
Hold at SS, command (ps)                   +22.244          +22.117
Setup at SS, command (ps)                  +18.967          +18.458
=========================================  ===============  ===============

The command's worst hold path is now the scan input of
``u_solver.u_esao_engine.entry_error[1][13]`` (+8.02 ps), which was second
in the release, and the endpoint of ``u_esao.read_word[11]`` reads +18.8
ps. The command's setup slack at SS fell by 0.51 ps, on a lane path
(``u_lane[3].u_lane.right[9]`` to ``partial_high[15]``) that read +19.47 ps
in the release before the threshold swaps. The leakage stage chose other
cells than in the release, because it keeps whole cones under a hold floor
that follows the worst hold slack, and it bounds only the worst setup
slack of its own timing (+14.2 ps before, +14.6 ps after).

The 1.125 GHz block's global-route stage was run again with the new
script. It found no endpoint below the margin, and its database and guides
are byte for byte those of release 1.2, so the block's layout stays as it
is.

Three other fixes were tried on the same database. A second repair that
pads only the endpoints below the margin, which the layout tool offers as
an option of its own, added one buffer and gave +8.1 ps in the flow and
+8.030 ps in the command, but the command's setup slack at SS fell to
+17.694 ps on a lane path (``u_lane[3].u_lane.right[9]`` to
``partial_high[15]``) that the leakage stage slowed from +16.39 to +14.53
ps in the flow, where the release's stage had left it at +16.71 ps. The
flow's scripts keep to OpenROAD's commands, so that option is not used.
Raising the margin to 11 ps added 227 cells and gave +9.1 ps at FF in the
flow's extraction, and it would change the 1.125 GHz block's layout as
well. An incremental route in place of the second whole route kept the
repair's estimate at +8.05 ps, but the extracted layout read +6.46 ps at
the same endpoint, so the first routes' estimate of that leaf was off and
the second route's was right.

4 Not run or open
=================

The rebuilt grade was timed by the command with ``--only slack`` alone.
Power, leakage at TT and every other check were not run on it, so it is
not signed off, and the effect of the added buffers and the fewer
threshold swaps on power and leakage is not measured. The 1.125 GHz block
was not rebuilt past global routing. The figures of the release in the
README and the specification's derivation of the margin are not changed
here.
