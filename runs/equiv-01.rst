.. ============================================================================
.. equiv-01.rst  Equivalence faults decided register by register
.. ============================================================================

=========================================================
equiv-01: equivalence faults decided register by register
=========================================================

1 Problem
=========

The equivalence run proves a layout netlist against the RTL from the reset,
with the registers free (mode replace, ``tools/eqcheck_job.py``). On the
good netlists of this run it passed in 41 to 616 s. On a netlist with one
gate changed it can only answer if a run from the reset reaches a state in
which the two designs part and carries the difference to a port or an SRAM
pin. Two
faults ended with no answer (exit 2), so neither was seen to fail the
check:

- one gate changed in a lane's partial product, in the final netlist, at
  the run's one-hour budget;
- the function fault of ``esao_chroma_bands`` (run eco-02), which ties the
  chroma input of the band choice's hold select low, at 2,838 s.

A lane's products reach the statistics SRAMs only at the end of a CTU, and
the chroma term acts only at the last step of the band choice for Cb and
Cr, after a whole picture's statistics. No run from the reset reaches
either within a budget, so the checker looks for a relation between the
registers, finds none that holds, and stops when its share of time is
spent.

2 Runs
======

The runs took the final layouts of this checkout (``build/flow/final``,
``build/1200/flow/final`` and ``build/compact/flow/final``) and the ECO
descriptions of ``esao_chroma_bands`` and ``ring_update_edge`` as
committed before this run (the rehearsals of eco-02). The descriptions of
``esao_chroma_bands`` remapped onto the select's early input (commit
``d99df8a``), one for each configuration, and the derivative's
description of ``ring_update_edge`` for its new spare grid (commit
``d7f523d``) were run as well. The runs used
cores 11 to 14 and 4 threads, beside other runs, with ``THREADS=4
PIN_CPUS=11-14``::

  make final-equivalence final-equivalence-faults [GRADE=1200|compact]
  make eco-equivalence eco-check-faults ECO=eco/esao_chroma_bands
  make eco-equivalence eco-check-faults ECO=eco/ring_update_edge
  make eco-equivalence GRADE=1200 ECO=eco/ring_update_edge
  make eco-equivalence GRADE=compact [ECO_FAULT=function] ECO=eco/ring_update_edge
  make eco-equivalence [GRADE=1200|compact] [ECO_FAULT=function] ECO=eco/esao_chroma_bands

The lane fault is made by ``flow/scripts/netlist_fault.py``: in the data
cone of ``u_lane[7].u_lane.partial_low[8]``, the first AND2 or OR2 four
gates or more before the register takes the other function (an OR2 of two
inverted operand bits, which forms one partial product, becomes an AND2).
The output fault turns the inverter that drives ``res_data[0]`` into a
buffer, a fault of the kind that the proof from reset was seen to find.

3 What was tried
================

The table below lists what was tried on the lane fault and on the good
netlists before the method of section 4, with the checker's exit code.

======================================  ===========  ====  ==============================================
Method                                  Netlist      Exit  Result
======================================  ===========  ====  ==============================================
Proof from reset against the RTL,       lane fault,  2     the search for a relation used up its share
one-hour budget                         block              at 2,781 s (2,783 s, 5.7 GB)
Proof from reset against the RTL,       lane fault,  2     the search for a relation used up its share
900 s budget                            1.2 GHz            at 801 s (804 s)
Proof from reset against the RTL,       output       1     differs at ``res_data[0]`` in frame 17,
one-hour budget                         fault,             156 s
                                        block
Registers paired against the RTL's      good,        4, 2  refused beside ``golden_x: dont_care`` and
reference                               1.2 GHz            beside a reset; without them no answer at
                                                           116 s, 28,432 registers without partner (the
                                                           reference's registers are unnamed words, and
                                                           synthesis removed 236 unused bits)
Word-level reference of synthesis       none         none  not written: the RTL's clock gates stand for
(``-words``)                                               no register of the source (FLOW-057)
The lane alone as the compare unit      none         none  not built: the flat netlist has 1,028 cells
                                                           of ``u_lane[7]`` and 293 nets into them from
                                                           other units, scan links and repair cells, so
                                                           its border does not follow the RTL's ports
======================================  ===========  ====  ==============================================

The checker's help lists no setting for arithmetic beyond the word-level
reference and hints, and the stages of synthesis already serve as hints.

4 Proof register by register
============================

The netlist is proved first against the netlist of its own synthesis, with
the registers paired one to one by name (mode strict). Synthesis keeps
every register under its RTL name and polarity, and layout adds scan muxes,
buffers and spares but moves no register, so the pairs hold. Every
register's data pin is then a compare point (29,889 points in all), and a
changed gate shows at the registers that it feeds, whatever state the
design must reach first. The proof against the RTL follows unchanged (its
job file and inputs are byte for byte those of the earlier script), so a
pass still means the netlist equals the RTL. On a fault the first proof
fails and the target stops there.

For an ECO the patched RTL is synthesized by the block's script into the
change's folder (about 15 s), and the change's netlist is proved against
it. A change that adds a register holds it on a spare flip-flop, under another
name and with the inverted value (``ring_update_edge`` samples
``~port_update`` on ``spare_079_ff``). With the names alone that proof
ended with no answer (exit 2, 31 s, ``u_cfg_sync.pending`` differs with
registers that no name pairs), so such a change pairs registers by
behaviour in either polarity. That setting is kept to changes with a
``[[chain]]`` entry, because on the block's lane fault it turned the
difference into no answer too (exit 2, about 40 s).

5 Results
=========

The good netlists pass both proofs. The table below gives the wall time of
each proof as the checker reports it.

=====================================  ==================  =====================
Netlist                                Register by          From reset against
                                       register             the RTL
=====================================  ==================  =====================
1.125 GHz block, final                 exit 0, 6.0 s        exit 0, 47.1 s
1.2 GHz grade, final                   exit 0, 7.0 s        exit 0, 42.7 s
Compact derivative, final              exit 0, 6.2 s        exit 0, 41.3 s
``esao_chroma_bands``, block           exit 0, 7.8 s        exit 0, 89.0 s
``ring_update_edge``, block            exit 0, 64.8 s       exit 0, 108.6 s
``ring_update_edge``, 1.2 GHz grade    exit 0, 49.4 s       exit 0, 616.1 s
``ring_update_edge``, derivative       exit 0, 64.5 s       exit 0, 142.6 s
``esao_chroma_bands`` remapped, block  exit 0, 7.1 s        exit 0, 148.9 s
Remapped, 1.2 GHz grade                exit 0, 11.9 s       exit 0, 526.2 s
Remapped, compact derivative           exit 0, 5.7 s        exit 0, 70.0 s
=====================================  ==================  =====================

Every fault now fails the check. The table below compares the proof from
reset alone (before) with the equivalence targets of this run (after).

=====================================  ======================  ==========================================
Fault                                  Before                  After
=====================================  ======================  ==========================================
Lane gate, block                       exit 2 at 2,783 s       exit 1, 7.3 s, 16 bits of ``partial_low``
Lane gate, 1.2 GHz grade               exit 2 at 804 s         exit 1, 4.8 s, 12 bits
Lane gate, derivative                  not run                 exit 1, 6.0 s, 16 bits
Output inverter, block                 exit 1, 156 s           exit 1, 6.7 s
Output inverter, grade, derivative     not run                 exit 1, 6.1 s and 5.4 s
``esao_chroma_bands`` function         exit 2 at 2,838 s       exit 1, 8.2 s, all 59 choice registers
                                       (eco-02)
``ring_update_edge`` function          exit 1 (eco-02)         exit 1, 72.8 s (block), 73.8 s
                                                               (derivative)
Remapped ``esao_chroma_bands``         not run                 exit 1, 7.5 s, 5.8 s and 5.1 s (block,
function                                                       grade, derivative), 59 choice registers
=====================================  ======================  ==========================================

For the lane and output faults the checker names the changed cell itself,
and for a function fault it lists the 59 choice registers that differ. Two
of its lines::

  diagnosis: suspect: u_lane[7].u_lane._1137_ (AND2x2_ASAP7_75t_L) net u_lane[7].u_lane._0227_,
    should be the golden's u_lane[7].u_lane._0227_; a change here can mend all
  diagnosis: points that differ, with registers paired by name or behaviour (59):
    u_solver.u_esao_engine.best_level[0]$_DFFE_PP_:data, ...

``make eco-check-faults`` passed on the block for both rehearsals (the
descriptions of eco-02) with all its faults
(resize, function, and for ``ring_update_edge`` order and unlinked).

6 Not run
=========

The proof register by register shows that the layout did not change what
synthesis built. It rests on the proof against the RTL for the rest, and a
difference that it finds is a difference from some pair of equal states,
which need not be reachable. The compact derivative's
``ring_update_edge`` description of eco-02 no longer builds,
since it names a repair cell (``rebuffer5457``) that the layout with the
new spare grid lacks, so the derivative's rows use the new description.
The function faults of the remapped ``esao_chroma_bands`` and of the
derivative's ``ring_update_edge`` were run through ``eco-equivalence``
alone, not the whole ``eco-check-faults``, and the grade's
``ring_update_edge`` fault was not run.
