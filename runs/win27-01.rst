.. ============================================================================
.. win27-01.rst  Window at L = 27: cycle model and testbench
.. ============================================================================

==================================================
win27-01 and win27-02: the window at L = 27
==================================================

1 Problem
=========

With L = 27 the sample period is two cycles and the throughput goal is
54000/L = 2000 cycles per 1000 samples. The window and its cycle model were
sized for L = 18 alone. Built at L = 27, the block gave 2065 cycles per
1000 centres on full CTUs (192x128, source always valid, sink always
ready). Two causes were found, in the cycle model and by a probe on the
popped FIFO entries of an RTL build (not kept):

- The tap FIFO (four entries behind its head) covered the eight steps
  without a centre at a luma row change at a pop every three cycles, but
  not the ten steps of a 32-wide chroma row change at a pop every two.
- With a deeper FIFO, 42 to 44 cycles were still lost once per CTU, at the
  first centre of the luma frame after a Cr frame. The luma rows 0 to 6
  get their row slots one per Cr centre row, 64 cycles apart, but the
  packer took a word only with its write queue empty, about three cycles a
  beat, so an 18-beat row took 54 to 60 cycles to write and row 6 came
  after the window had reached the frame.

2 Fix
=====

The window takes L from the top. At a two-cycle sample period the FIFO
keeps seven entries behind its head and the packer also takes a word in
the cycle that grants the last write of the word before it; at L = 18 both
stay as they were, and the synthesized L = 18 netlist is byte for byte the
same as before (62,326 cells). At L = 27 synthesis gives 67,165 cells
against 66,600 (``u_win`` 6,491 against 5,793 cells). The worst path of
the L = 27 window in the synthesized netlist keeps 136 ps of slack at SS
without wires (in ``u_win_taps``, whose logic did not change); the
packer's new take leaves 176 ps on the window control paths. No L = 27
layout was made.

3 Runs
======

win27-01 is the cycle model, ``python3 model/window_schedule.py --sweep
--sizing``, at both lane counts. It now fails (exit 1, and a unit test of
``model/test_model.py``) on a full-CTU figure other than 54000/L, and
did so on the window as it was (2065.1, 2380 bubble cycles at 192x128).

win27-02 is the testbench built with a copy of the top whose default L is
27 (``make bench-extra`` makes the same build). Its workload run fails
above 54000/L.

=====================  ==============  ==============  ==============
Figure                 L = 27 before   L = 27 after    L = 18 after
=====================  ==============  ==============  ==============
Model, 192x128         2065.1          2000.0          3000.0
Model, 192x176         2065.3          2000.0          3000.0
Model, 192x144         2065.8          2000.0          3000.0
Model, 3840x128        2065.1          2000.0          3000.0
Model, 160x128         2079.1          2003.3          3001.5
Model, 200x136         2114.1          2037.3          3018.8
Model, 72x72           2599.6          2432.3          3265.6
Bench, workload        2065 (fails)    2000            3000
=====================  ==============  ==============  ==============

Either part alone falls short: seven entries with the old packer rule give
2007.2, and the new rule with five entries gives 2062.5. All twelve bench
runs pass at L = 27 and at L = 18 after the fix (latency at L = 27:
27,717 cycles). The model has no fold, so pictures with 16-centre chroma
frames also lose the fold stall that it leaves out.
