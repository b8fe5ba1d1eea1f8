.. ============================================================================
.. integration.rst  Notes for integrating the block into the SoC
.. ============================================================================

===============================
Tamega-ALF integration notes
===============================

.. sectnum::
   :depth: 2

Placement in the SoC
====================

The block is one flat hard macro with one instance for each encoder core. Its
sample bus faces the in-loop filter partition and its result stream faces the
partition that takes the parameters. Both wide interfaces are on the north
edge, on M5 and M7, in the pin order that is frozen with the outline. The
ring, clock, reset and scan pins are on the west edge. Signals use M1 to M7
inside the block. M8 and M9 carry its power grid, and its supply pins are on
M9.

Clocks
======

``clk`` and ``ring_clk`` are asynchronous to each other and need no phase
relation. The core's port registers are timed against the mean clock arrival
at those registers, so the SoC budgets its paths to the sample bus and the
result stream from the block's clock pin with the latency given in the
timing views. ``ring_clk`` may stop while the ring is idle. ``clk`` must run
during ``rst_n`` for at least the minimum reset length.

Resets
======

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, each
alone or both together, and need no relation to each other or to either
clock. Each must be held low for its minimum length (section Resets of the
port interface document). After ``rst_n`` the block takes no sample beat
until it has reloaded the configuration from the ring's shadow and cleared
its ESAO statistics. A source that restarts without a reset may simply send a
start beat: the block ends the picture in progress with an invalid result
message and begins again.

Programming sequence
====================

The host programs a picture's configuration as follows:

1. Shift the 96 bits of the ring in from bit 0, with ``ring_shift`` high for
   96 cycles of ``ring_clk``.
2. Pulse ``ring_update`` for one cycle. The shadow takes bits [63:0] and the
   ring takes the current status in bits [95:64].
3. Shift 96 more bits to read the status back on ``ring_so``, if needed.

A configuration reaches the core within about ten ring cycles and takes
effect at the next picture start. A picture in progress keeps the
configuration it started with.

Test
====

The design has full scan in 16 chains. Chains 0 to 14 hold the ``clk``
registers and chain 15 the ``ring_clk`` registers. In shift mode ``scan_en``
is 1 and both clocks run at 100 MHz. Every clock gate passes the clock while
``scan_en`` is 1.
