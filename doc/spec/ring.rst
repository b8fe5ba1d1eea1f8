.. ============================================================================
.. ring.rst  Register ring, configuration crossing and reset stages
.. ============================================================================

Register ring and configuration crossing
========================================

The register ring (``u_ring``) holds the 96-bit chain, its port registers and
the shadow on ``ring_clk``. The configuration crossing (``u_cfg_sync``) moves
the shadow into the core as ``cfg_word`` and brings the status counts back to
the ring. Both directions use a four-phase request and acknowledge handshake
through two-stage synchronizers, with the data word held still while it is
taken. The ring side requests in both, and the core answers. The reset stages
(``u_core_reset``, ``u_ring_reset``) turn ``rst_n`` and ``ring_rst_n`` into
synchronous resets of their domains.

Edges are rising edges of the clock named. An action at edge E uses the values
held in the cycle before E. Edge n of a synchronized input is the n-th edge
after the input changes, and may be one edge later where the first
synchronizer stage resolves late.

Reset stages
------------

Each reset input passes a two-stage synchronizer that has no reset of its own,
so both edges of the input are synchronized. The stage outputs are listed
below.

===============  ========  ===========  ===========  ===========================
Reset            Clock     Set after    Cleared      Resets
                           edge         after edge
===============  ========  ===========  ===========  ===========================
port_rst         clk       3            3            port registers of
                                                     ``smp_ready`` and
                                                     ``res_valid``
core_rst         clk       4            5            the rest of the core
ring_rst         ring_clk  3            3            ``u_ring`` and the ring
                                                     side of ``u_cfg_sync``
ring reset view  clk       2            2            core side of the
                                                     configuration handshake
===============  ========  ===========  ===========  ===========================

``core_rst`` is registered from ``port_rst`` or its one-cycle delay, so it
follows ``port_rst`` by one cycle and lasts one cycle longer. The ring reset
view is ``ring_rst_n`` synchronized to ``clk`` inside ``u_cfg_sync``. It acts
from the third edge after ``ring_rst_n`` falls, well before ``ring_rst``
reaches the ring side.

Ring
----

The three ring inputs are registered at the port without a reset. The chain is
held as two register groups, bits [95:64] and bits [63:0], and the shadow is a
third. The action at each edge is listed below in order of priority.

===========================  ============  ===========  ===========  ========
Before the edge              Bits [95:64]  Bits [63:0]  Shadow       ring_so
===========================  ============  ===========  ===========  ========
``ring_rst``                 0             defaults     defaults     0
registered ``ring_update``   status        held         bits [63:0]  bit 0
registered ``ring_shift``    shifted       shifted      held         bit 0
neither                      held          held         held         bit 0
===========================  ============  ===========  ===========  ========

In a shift, bit i takes bit i+1 and bit 95 takes the registered ``ring_si``.
An update loads bits [95:64] with 0 in [95:88] and the ring status copy in
[87:64]. Where the first shift of an access is sampled at edge k, old bit i
appears on ``ring_so`` after edge k+i+1. ``shadow_written`` is the registered
``ring_update`` and marks the cycle before the edge that writes the shadow.

``ring_rst`` is cleared after the third edge after ``ring_rst_n`` rises, and
an access sampled at that edge is the first that takes effect. A host should
therefore sample its first access at the fourth edge, which leaves one edge
for the synchronizer.

Configuration transfer
----------------------

The ring side holds the request, a pending flag and the transfer register. The
core side holds the capture register, two commit stages, the acknowledge,
``cfg_word`` and ``cfg_loaded``. A transfer passes through the phases below.

=============  =======  ===========  ==============================================
Phase          Request  Acknowledge  Action
=============  =======  ===========  ==============================================
Idle           0        0            The ring starts a transfer when the pending
                                     flag is set or its view of ``cfg_loaded`` is
                                     0. At one edge it loads the transfer register
                                     from the shadow, clears the pending flag and
                                     sets the request.
Request        1        0            The core sees the request two edges later and
                                     loads the capture register at the next edge.
Commit         1        0            Two edges after the capture, ``cfg_word`` is
                                     loaded from the capture register and
                                     ``cfg_loaded`` and the acknowledge are set.
Acknowledged   1        1            The ring sees the acknowledge and clears the
                                     request.
Return         0        1            The core sees the request low and clears the
                                     acknowledge.
Ring wait      0        0            The ring waits until its view of the
                                     acknowledge is 0, and the handshake is then
                                     idle.
=============  =======  ===========  ==============================================

``ring_update`` always writes the shadow and sets the pending flag. A start
clears the flag unless the shadow is written at the same edge. The transfer
register then takes the previous shadow, and the flag stays set for the next
transfer. The transfer register changes only at a start and during a ring
reset, and a start waits for the ring's view of the acknowledge to be 0, so the
word is still while the core captures it.

In simulation a shadow written while the handshake was idle was committed 8.6
to 9.5 ns after the edge that wrote it. A shadow written during a transfer is
sent when that transfer has ended, about 30 ns later.

Reload after a core reset
-------------------------

``core_rst`` clears ``cfg_loaded``, and the next commit sets it. The ring side
synchronizes ``cfg_loaded`` and starts a transfer from the shadow whenever it
is idle and sees ``cfg_loaded`` at 0. ``core_rst`` sets the acknowledge, so the
ring starts the reload only after the core reset has ended. A request that
stands at the reset is answered without a commit. In simulation ``cfg_loaded``
rose at most 26.7 ns after ``core_rst`` was released.

Status transfer
---------------

The status {``tag_errors``, ``pictures_done``} crosses through a handshake of
the same form. The ring raises its request when its view of the acknowledge is
0. The core loads the hold register when it sees the request rise, and sets its
acknowledge. The ring copies the hold into the ring status copy when it sees
the acknowledge, and clears its request. The hold changes only while the
acknowledge is 0, so the ring copies a still word.

Here the core holds the data, and ``core_rst`` does not act on the status
handshake. The core's acknowledge, its request synchronizer and the hold run
on through a core reset, so the ring never sees an acknowledge that a reset cut
short. During the reset the hold takes the counts as the reset clears them.
``ring_rst`` clears the request and the ring status copy, and the ring reset
view sets the core's acknowledge as on the configuration side. The ring copies
nothing while it is in reset, and an answer to a request that the ring reset
cut short is absorbed into the set acknowledge.

The core loads the hold every six ring cycles (30 ns at 200 MHz) and the
ring copies it three ring cycles less two or three ``clk`` cycles after each
load (12.3 to 13.3 ns at 200 MHz), so a count that changes just after a load
reaches the ring status copy up to nine ring cycles later (45 ns at
200 MHz).

Resets and requests that meet
-----------------------------

A reset may set an acknowledge only on the side that holds no data. The outcome
of each reset and request that meet is listed below. A phase is that of the
configuration transfer when the reset is seen in its own domain.

+------------------------------------+---------------------------------------------+
| Case                               | Outcome                                     |
+====================================+=============================================+
| Ring reset alone, idle             | Nothing is sent. The pending flag is        |
|                                    | clear and ``cfg_loaded`` is 1, so the       |
|                                    | defaults never reach the core.              |
+------------------------------------+---------------------------------------------+
| Ring reset alone, from the request | No commit where the ring reset view         |
| to the commit                      | arrives by the commit edge, as it does for  |
|                                    | every capture taken after ``ring_rst_n``    |
|                                    | falls. The view also sets the               |
|                                    | acknowledge, and ``ring_rst`` clears the    |
|                                    | request.                                    |
+------------------------------------+---------------------------------------------+
| Ring reset alone, acknowledged,    | The commit has been made and stays.         |
| return or ring wait                |                                             |
+------------------------------------+---------------------------------------------+
| Ring reset alone with a shadow     | The pending shadow is lost, because the     |
| pending                            | ring reset returns the shadow to its        |
|                                    | defaults, and the core keeps its            |
|                                    | configuration.                              |
+------------------------------------+---------------------------------------------+
| Core reset alone, any phase        | A capture in progress is dropped and the    |
|                                    | request is answered. The reload then sends  |
|                                    | the shadow, and ``cfg_loaded`` rises at its |
|                                    | commit.                                     |
+------------------------------------+---------------------------------------------+
| Both resets                        | The reload carries the defaults.            |
+------------------------------------+---------------------------------------------+
| ``ring_update`` during a transfer  | The next transfer sends the new shadow.     |
+------------------------------------+---------------------------------------------+
| ``ring_update`` during a reload    | The reload, or the transfer after it,       |
|                                    | sends the new shadow.                       |
+------------------------------------+---------------------------------------------+
| Ring reset during a reload         | The reload is sent again after the ring     |
|                                    | reset and carries the defaults.             |
+------------------------------------+---------------------------------------------+
| Core reset during a reload         | The reload starts again after the reset.    |
+------------------------------------+---------------------------------------------+

After either reset the core captures only once its acknowledge has fallen,
which needs the request seen low, and the ring raises a request only once it
has seen the acknowledge low. The configuration handshake stops when there is
nothing to send, and it was also simulated with ring periods from 0.7 to
25 ns. The status handshake runs without pause, and neither reset changes
its period. The hold changes only at a load, which raises the acknowledge,
and the ring copies the hold no earlier than the third ``ring_clk`` edge
after that, so every copy takes a word that has been still for at least two
ring periods. The assertion ``a_status_settled`` checks this at every copy,
and the bench's ``status_reset`` run resets the core at swept phases of the
handshake.

Minimum reset lengths
---------------------

The minimum lengths of section Minimum lengths of the port interface document
cover the ring and the crossing for the reasons below.

``rst_n`` held low for 8 cycles of ``clk`` keeps ``core_rst`` set for at least
8 cycles. The core side of the configuration handshake is reset by one edge
of ``core_rst``, and its synchronizers need no reset, so any length of
``core_rst`` gives a defined handshake. The status handshake does not see
``core_rst``.

``ring_rst_n`` held low for 4 cycles of ``ring_clk`` keeps ``ring_rst`` set for
at least 3 cycles. The ring needs two edges of ``ring_rst``, because the shadow
takes its defaults at the first and the transfer register copies them from the
shadow at the second. The core sees the ring reset within three ``clk`` edges
of the fall, which is within one ``ring_clk`` cycle. It then holds the core side
of the handshake in reset until two or three edges after ``ring_rst_n`` rises.
A request that the synchronizer still shows after that is answered and waits
until it is seen low.

Clock gates
-----------

The clock gates of the ring and the crossing are listed below. Every gate has
its test enable on ``scan_en``.

=============================  ========  ==================  =====================
Gate                           Clock     Registers           Enable
=============================  ========  ==================  =====================
u_ring/u_status_gate           ring_clk  chain [95:64]       ``ring_rst``, update
                                                             or shift
u_ring/u_config_gate           ring_clk  chain [63:0]        ``ring_rst``, shift
                                                             without update
u_ring/u_shadow_gate           ring_clk  shadow              ``ring_rst``, update
u_cfg_sync/u_transfer_gate     ring_clk  transfer register   ``ring_rst``, start
u_cfg_sync/u_status_gate       ring_clk  ring status copy    ``ring_rst``, copy
u_cfg_sync/u_capture_gate      clk       capture register    capture
u_cfg_sync/u_cfg_gate          clk       ``cfg_word``        commit
u_cfg_sync/u_status_hold_gate  clk       status hold         hold load
=============================  ========  ==================  =====================

The capture register, ``cfg_word`` and the status hold have no reset, so their
gates need no reset term. The hold must not take one, because a reset would
change it under a copy in the ring.

Crossings
---------

The signals that cross between the clocks are listed below.

=======================  =========  =========  ====================================
Signal                   From       To         Scheme
=======================  =========  =========  ====================================
``rst_n``                pin        clk        u_core_reset/u_rst_sync
``ring_rst_n``           pin        ring_clk   u_ring_reset/u_ring_rst_sync
``ring_rst_n``           pin        clk        u_cfg_sync/u_ring_rst_sync
request                  ring_clk   clk        u_cfg_sync/u_request_sync
acknowledge              clk        ring_clk   u_cfg_sync/u_acknowledge_sync
``cfg_loaded``           clk        ring_clk   u_cfg_sync/u_loaded_sync
status request           ring_clk   clk        u_cfg_sync/u_status_request_sync
status acknowledge       clk        ring_clk   u_cfg_sync/u_status_ack_sync
transfer [63:0]          ring_clk   clk        held, taken through u_capture_gate
status hold [23:0]       clk        ring_clk   held, taken through u_status_gate
=======================  =========  =========  ====================================

A held word is still from at least two edges of the capturing clock before its
capture until the handshake has ended, after either reset in any phase. Its
paths therefore need a maximum delay below one period of the capturing clock,
0.889 ns for the transfer register and 5.0 ns for the status hold, which leaves
a period of margin.
