.. ============================================================================
.. README.rst  Engineering changes on the routed block
.. ============================================================================

===================
Engineering changes
===================

.. sectnum::

A change to the frozen block is made in metal alone, on the spare cells
that the layout places in clusters over the rows. The RTL and the flow
scripts stay as they were, so that ``make final`` still rebuilds the frozen
database. Each change has a folder here with its description and the RTL
change it implements, and ``make eco`` applies it to the grade's final
database.

Folder
======

A change folder holds the files below.

=====================  ==================================================
File                   Content
=====================  ==================================================
``eco.toml``           the description: new nets, cuts, spares taken and
                       their connections
``eco_1200.toml``,     optional, a description for the 1.2 GHz grade or
``eco_compact.toml``   the compact derivative where it takes other spares
                       or pins than the block
``rtl.patch``          the RTL change, applied with ``patch -p1`` to a copy
                       of ``rtl/`` in the build folder, never to ``rtl/``
=====================  ==================================================

Description
===========

The description is TOML with the keys below. A pin is written
``INSTANCE/PIN``, and a net either by its name or as ``@INSTANCE/PIN``,
the net on that pin in the start database. Every reference is resolved
before the first edit.

=================  ==============================================================
Key                Meaning
=================  ==============================================================
``nets``           names of the nets the change creates
``[[cut]]``        sinks that leave their net: ``loads_of`` a driver pin (every
                   sink of its net) or a list of ``pins``, less the pins under
                   ``except``; with ``to``, they join that new net
``[[spare]]``      a spare cell taken (``name``) and the function it takes
                   (``takes``, free text for the records)
``[connect]``      pin of a listed spare = net it joins; a spare input leaves
                   its tie net, an output was free
``[[chain]]``      a spare flip-flop (``spare``) that joins the scan chain ahead of
                   the register ``next``, which is named without a pin
=================  ==============================================================

A spare is taken only while all its inputs are on its cluster's tie nets
(``spare_NNN_lo_0`` and ``_lo_1``) and its output is free, so a spare used
by one change cannot be taken again by the next. The clock pin of a spare
flip-flop must join a clock leaf net of the tree, normally the net on the
clock pin of a register next to it. Existing sinks move only by a cut, and
no cell is added, moved, resized or swapped.

Scan chains
===========

Every spare flip-flop that a change takes must have a ``[[chain]]``
entry, so that the added register is scanned like the rest of the block.
The stage moves the scan input of ``next`` from its old scan source to the
net on the spare's QN, connects the spare's scan input to that old source
and its scan enable to the net on the scan enable pin of ``next``. The
spare thus sits between two neighbours of the chain, in the chain and
clock domain of ``next``, which is chosen so that both neighbours lie
near the spare, because the spare's x1 QN drives the wire to ``next``. In the
derivative the register that follows the port register of
``ring_update_edge`` stands about 185 um away at the west edge, so that
description links the spare ahead of the port register instead. The
spare's QN is also its function output, so the description must connect
it, and where the scan input of ``next`` sits on a net that the change
cuts, the cut must leave that pin where it is (``except``). SDFHx1 has
only QN, so the chain gains one inversion.

The stitch is not run again after a change, so the chain file of the
change is written from the start's (``reports/scan_chains.txt`` of the
grade) with each linked spare inserted ahead of ``next``, inverting.
The scan chain check traces the chains of the change's netlist against
that file, and the scan shift simulation then shifts through every chain
of the netlist. A spare flip-flop whose clock pin is tied is idle and must
be on no chain. One whose clock reaches a clock port must be on its chain.

Flow
====

The targets below take ``ECO=eco/NAME`` and ``GRADE=1125`` (default),
``GRADE=1200`` or ``GRADE=compact``, and write into ``build/flow/eco/NAME``,
``build/1200/flow/eco/NAME`` or ``build/compact/flow/eco/NAME``.

========================  ================================================================
Target                    Work
========================  ================================================================
``eco``                   the change on the final database: edits, incremental global
                          route, detailed route of the touched nets; database, DEF,
                          netlist, GDS and the hand-off views (``views/``)
``eco-timing``            setup and hold at SS and FF in both modes, start and change,
                          the worst paths through each new net and into each spare
                          flip-flop, and every endpoint reached through a new net with
                          its slack on the start (``reports/endpoints.txt``); the
                          summary goes into ``reports/timing.txt``
``eco-base-layers``       every layer below M1 equal to the start's (XOR per layer) and
                          every cell's master, place and orientation equal; lists the
                          metal and via layers that changed
``eco-equivalence``       the patched RTL synthesized by the block's script, then the
                          netlist of the change against that netlist register by
                          register and against the patched RTL, with scan held off;
                          only exit 0 passes
``eco-scan-shift``        the chain file of the change (``scan_chains.txt``), the scan
                          chain check and the block's scan shift simulation on the
                          change's netlist, in ``checks/``
``eco-signoff``           the sign-off command's timing, layout, decks and frozen groups
                          on the change, into ``build/signoff/eco_NAME``
``eco-check-faults``      the own checks on changes made wrong at run time: a spare
                          gate resized (base layers must fail), an input of the new
                          logic tied low (equivalence must fail), and where the change
                          links a spare flip-flop, a chain file with the spare one
                          place late and a layout without the link (the scan chain
                          check must fail both)
========================  ================================================================

The start is the grade's final database, DEF, GDS and scan chain file.
``ECO_START_ODB``, ``ECO_START_DEF``, ``ECO_START_GDS`` and
``ECO_START_CHAINS`` name another start, such as the layout of an earlier
change and its chain file.

Rehearsals
==========

The folders ``ring_update_edge`` and ``esao_chroma_bands`` hold rehearsals
of the flow, never applied to ``rtl/`` or to a released layout. Their
descriptions name spares, pins and nets of the layouts of release 1.5, and
they run at commit ``aaef209``, whose ``make final`` rebuilds those
layouts. The layouts since then are new, so the descriptions no longer
resolve on them. They are kept as the record of runs eco-02 to eco-04 and
are not part of ``make signoff`` or of CI.
