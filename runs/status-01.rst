.. ============================================================================
.. status-01.rst  Status handshake kept in step through a core reset
.. ============================================================================

=========================================================
status-01: the status handshake through a core reset
=========================================================

1 Problem
=========

The status counts cross from the core to the ring by a four-phase
handshake: the ring requests, the core loads the status hold and raises
its acknowledge, and the ring copies the hold when its two-stage
synchronizer shows the acknowledge. The constraints bound the path from
the hold to the ring status copy by one ring period (5 ns), with no hold
check, on the promise that a copy takes a hold that has been still since
the two synchronizer edges before it.

``core_rst`` cleared the core's acknowledge. Where ``rst_n`` fell while
the core answered a request, the ring's synchronizer had already sampled
the acknowledge at 1. After the reset the core answered the standing
request again without loading the hold, the ring saw the pulse from
before the reset, copied, dropped its request and raised it again while
its synchronizer still held the second answer. From then on the loop ran
every 10 ns instead of 30 ns, and each copy followed a hold load by 1.4 to
2.7 ns, until the next reset. A layout whose hold-to-copy path is longer
than about 1 ns would then copy a word while it changes.

2 Fix
=====

``core_rst`` no longer acts on the status handshake (``rtl/cfg_sync.sv``):
the acknowledge is set by the ring reset view, set by a load and cleared
when the request is seen low, and the hold is loaded for every request
seen with the acknowledge low. The drain state and its flag are gone.
During a core reset the hold takes the counts as the reset clears them.
The ring copies a hold no earlier than the third ring edge after its load,
so the 5 ns bound leaves a ring period of margin after either reset.

3 Checks
========

The assertion ``a_status_settled`` (ring side of ``cfg_sync``) checks at
every copy that the hold has not changed at the two ring edges before it.
It was committed before the fix (``4f75d1a``):

========================  ======================  ==========================
Run                       Handshake of 4f75d1a    Handshake of c3b7e0d
========================  ======================  ==========================
``core_reset``            fails at 45.75 us       passes
other eleven bench runs   pass                    pass
``status_reset``          fails at its 58th reset passes
========================  ======================  ==========================

``status_reset`` is a run of the bench outside the sign-off command's
twelve (``make bench-extra``). It resets the core alone at its minimum
length at 401 phases, 0.1 ns apart, over 40 ns (eight ring cycles, more
than one status loop), with a short picture after each reset so that the
counts change, and checks the ring status afterwards.

With the fix, a monitor bound into the bench for this run alone (not kept
in the repository) read the time from each hold load to the copy that took
it: 12.33 to 13.22 ns in the ``workload``, ``core_reset`` and
``config_update`` runs, and up to 38.2 ns where a ring reset came between
the two. The first copy after ``ring_rst_n`` rose came 31.2 to 37.3 ns
later (at most eight ring cycles).
