.. ============================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ============================================================================

=========================
Tamega-ALF design review
=========================

1 Findings
==========

The plan was reviewed twice before the RTL, by reading it against the
requirements and working concrete cases through it. The table below lists
every finding with its failing case, its severity, the fix taken (or the
reason for none) and the testbench run, assertion or flow run that covers it.
Testbench runs are named by their plusargs (section Verification of the
specification). Rows 18 to 24 are the cases of the SRAM clock gates
(section Power of the specification), rows 25 to 32 the cases of the
spare cells and the ECO stage (section Engineering changes), and rows 33
to 37 the cases of the compact derivative's floorplan (section Compact
derivative), worked through its outline before its first layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ESAO unit read its neighbourhood from the window, which steps
       faster than one centre per period. Two adjacent centres of one class
       left one cycle apart, so the second read missed the first write, and
       the single port saw two accesses in one cycle.
     - serious
     - The window computes class, band and error and sends them in the tap
       FIFO entry. The lanes and the ESAO unit pop it together, one entry per
       sample period.
     - runs ``test=workload`` and ``test=flat`` (every ESAO decision and
       offset against the model); assertion of one access per ESAO memory
       per cycle in the ESAO unit
   * - 2
     - The centre coefficient overflowed a 7-bit field. The identity filter
       (64) wrapped to -64, and c8 spans -944 to 1088.
     - serious
     - c0 to c7 are clipped to -64 .. 63 and c8 is derived after the clip, in
       a 12-bit field.
     - run ``test=flat`` (all 1023, all 0: identity filters); model test of
       the clip-then-derive order
   * - 3
     - Classes not written in a picture kept the sums of an earlier picture or
       of power-up, and the solver fitted and merged them.
     - serious
     - The fold unit keeps an 18-bit written-class vector, and unwritten
       classes read as zero.
     - runs ``test=large_small`` and ``test=one_ctu`` (from a random start)
   * - 4
     - The tag could not mark a picture start, so after ``rst_n`` alone the
       block stayed out of step with the source for every later picture.
     - serious
     - Tag bits 80 and 81 are picture-start and picture-end flags. After a
       reset or a tag error, beats are discarded until a start beat.
     - runs ``test=core_reset`` (next whole picture checked) and
       ``test=malformed``
   * - 5
     - The toggle handshake delivered defaults after a ring reset alone, and
       missed the reload after ``rst_n`` following an even number of updates.
     - serious
     - Four-phase request and acknowledge, request reset to 0, a reload
       request after ``rst_n``, and minimum reset lengths that cover the
       round trip.
     - runs ``test=ring_reset``, ``test=core_reset`` and
       ``test=both_resets`` (after one and after two updates, and in each
       cycle of a transfer)
   * - 6
     - Port registers with a synchronous reset still completed a transfer at
       the first edge after ``rst_n`` fell.
     - serious
     - Every result word carries a type field. ``smp_ready`` and
       ``res_valid`` are driven low from flip-flops before the logic behind
       them is reset (finding 14 replaces the asynchronous gating).
     - testbench assertion that no handshake completes while the logic
       behind a port is in reset; run ``test=core_reset`` at every offset
       of a result message
   * - 7
     - The logic budget assumed an SLVT flop. An RVT SDFHx1 at SS leaves
       about 680 ps, not 730 ps.
     - serious
     - Budget restated; LVT flops on the binding paths (about 715 ps).
     - placed timing at SS in the runs record
   * - 8
     - RVT at 30% or more failed with only flops and clock cells in RVT.
     - serious
     - Non-critical logic starts in RVT, and the Vt mix is measured at every
       placement in CI.
     - Vt-mix script in CI, seen to fail on a bad input
   * - 9
     - Soft blockages on every macro channel pushed the fold and ESAO logic
       into a crowded middle band.
     - serious
     - Blockages only on macro halos and narrow edge channels.
     - placement picture and utilization in the runs record; floorplan check
       in CI
   * - 10
     - L = 27 was allowed but not carried through to the ESAO schedule and
       the throughput goal.
     - serious if L = 27
     - L is decided at the first synthesis and carried through the
       schedules and the goal.
     - the lane count decision in the specification; ``FIGURE
       cycles_per_ksample`` of run ``test=workload``
   * - 11
     - The ALF budget of 60,000 cycles was not derived, and re-solving every
       pair at every merge costs about 60,700 cycles.
     - minor
     - Pair costs are cached and the cycle count is derived from the
       solver's cycle model.
     - ``FIGURE latency_cycles`` of run ``test=workload`` against 100,000
   * - 12
     - The cell ceiling lets synthesis reach 150,000 cells.
     - minor
     - None in the limits. L is chosen nearest 50,000 cells and the planned
       size corrected instead of padding or cutting.
     - cell count by unit in the first synthesis record
   * - 13
     - A ``ring_*`` port pattern also matched ``ring_clk`` and ``ring_rst_n``.
     - minor
     - The ring data ports are listed by name in the limits.
     - ``signoff run --early`` in CI
   * - 14
     - Gating ``smp_ready`` and ``res_valid`` with the asynchronously
       asserted reset changed them at any phase of clk, inside the
       neighbours' setup window, from a path that no budget covers.
     - serious
     - ``rst_n`` is synchronized on both edges. The port registers drive
       both outputs low one cycle before the logic behind them is reset, and
       no asynchronous gating remains.
     - run ``test=core_reset``; the flow's check that no path from ``rst_n``
       reaches ``smp_ready`` or ``res_valid`` without a register
   * - 15
     - A ring reset during a transfer made the request copy a stale
       acknowledge, so the acknowledge circulated and loaded defaults into
       the core for as long as the reset lasted.
     - serious
     - The request is reset to 0, the core sees the ring reset through its
       own synchronizer, and it commits a capture two cycles later only if no
       ring reset was seen.
     - run ``test=ring_reset`` (reset in each phase of a transfer, the next
       picture checked against the old configuration)
   * - 16
     - A ``ring_update`` while the shadow was held for a reload was either
       lost or mixed two configurations.
     - serious
     - ``ring_update`` always writes the shadow. Transfers leave from a
       separate register loaded while the handshake is idle, and a pending
       flag starts the next transfer.
     - run ``test=config_update`` (second update during a transfer, the
       core ends with it complete) and ``test=both_resets``
   * - 17
     - An out-of-place start beat was both the tag error and the point of
       realignment, and the plan left open whether it was dropped or used
       with stale ESAO sums.
     - serious
     - The beat ends the old picture and starts the new one. It is held
       until the invalid result has been sent and the ESAO entries cleared.
     - run ``test=malformed`` (the next picture checked against the model)
   * - 18
     - The gate checks the SRAM's enable at its own clock pin, a gate and a
       buffer ahead of the SRAM's, so an enable that met the SRAM's 50 ps
       setup could miss the gate's 45 ps by 60 ps or more.
     - serious
     - The enable stays the access of that cycle, since every enable meets
       the gate at both grades (worst +90.8 ps at 1.125 GHz and +33.2 ps at
       1.2 GHz on the flow's extraction). It would be registered a cycle
       early where it did not.
     - path class "SRAM clock enable" in run power-01; the sign-off
       command's setup check of both grades (run signoff-10)
   * - 19
     - The gate's delay in the SRAM's clock moves the capture of the address
       and write data later and the launch of read data later.
     - minor
     - None needed: the inputs gain the delay as setup margin, and repair
       closes the reads (worst read +31.4 ps at 1.125 GHz, +25.4 ps at
       1.2 GHz).
     - path classes "SRAM address and write data" and "SRAM read" in run
       power-01; the command's setup check (run signoff-10)
   * - 20
     - The SRAM inputs need 50 ps of hold, and the later SRAM clock adds
       the gate's delay to it, so more hold buffers would be needed at the
       SRAMs' pin edges.
     - minor
     - Hold repair at FF with the 8 ps margin, in the soft halo along each
       pin edge.
     - hold at the SRAM inputs at FF in run power-01 (worst +10.7 ps and
       +13.1 ps); the command's hold check at SS and FF (run signoff-10)
   * - 21
     - A gate placed midway between its leaf buffer and the SRAM drove a
       long wire to the clock pin, with up to 63 ps of slew at SS against
       the 60 ps clock path limit.
     - serious
     - The strongest gate (ICGx5, LVT) still gives 60 ps into the pin alone,
       so it drives a BUFx12 at the SRAM's pin edge, which gives 27 ps.
     - the project's clock slew script at every corner and mode; the
       command's clock check (run signoff-10)
   * - 22
     - A gate left closed in shift mode would stop the SRAMs' clocks and
       leave their outputs unknown to the scan flip-flops behind them.
     - serious
     - ``scan_en`` opens every SRAM gate, as it opens the block's other
       gates.
     - scan shift through every chain and the four-state run on both
       grades' final netlists (run signoff-10)
   * - 23
     - A gate whose enable differs from the chip enable would drop an
       access or add one.
     - serious
     - The gate's enable is the chip enable itself, and the chip enable
       stays on the SRAM's pin, so the SRAM sees exactly the accesses that
       it saw before.
     - the twelve testbench runs, unchanged, on the RTL and both grades'
       netlists; the command's rtl check and the project's equivalence run
       (run signoff-10)
   * - 24
     - The power figures mixed the SRAMs' views with the fixed power that
       the limits add for each SRAM, so the saving could not be read from
       them.
     - minor
     - ``make power-breakdown`` gives the views and the fixed part apart,
       by SRAM with its enable duty.
     - run signoff-10 (section Power of the specification)
   * - 25
     - A stage after global placement (legalization, repair, threshold
       swaps, fill) moves, resizes or removes a spare, so the spares of the
       released layout differ from the plan and an ECO finds a cell gone.
     - serious
     - The spares are placed fixed before the placer; the gates and the tie
       nets are do-not-touch, the leakage stage keeps every register, and
       the stitch skips them.
     - ``make spares`` on each final layout against the global placement
       (runs spares-01 and signoff-12)
   * - 26
     - A spare input left floating would draw crowbar current and read as
       an unknown in simulation.
     - serious
     - Every spare input is on one of its cluster's two tie nets.
     - ``make spares``; the command's structure and gatesim checks (run
       spares-01)
   * - 27
     - One tie cell for a whole cluster drives 29 pins over the cluster's
       6 um, past what a single tie cell should carry.
     - minor
     - Two tie cells a cluster, 14 and 15 loads; the check allows 16.
     - ``make spares``, which failed on the first layout with 17 loads on
       one tie net (run spares-01)
   * - 28
     - A spare flip-flop on the clock tree would switch its clock pin every
       cycle for nothing, and a tied one shows as an unclocked register.
     - minor
     - The spare's clock is tied; the design check accepts an unclocked
       clock pin only on a spare flip-flop, and an ECO that takes it
       connects it to a leaf net beside it.
     - the design check of every placed stage in both modes; the ECO
       rehearsal's timing (run eco-01)
   * - 29
     - An ECO that resizes, moves or swaps a cell changes a base layer, so
       the fix would need new masks below the metal.
     - serious
     - The ECO stage only connects and disconnects pins and routes again.
       Its base-layer check compares every layer below the first routing
       metal and every cell's master, place and orientation with the start.
     - the base-layer check, seen to fail on an ECO that resizes a cell
       (run eco-01)
   * - 30
     - An ECO description that wires the spares wrongly gives a layout that
       routes and times but does not do what the changed RTL does.
     - serious
     - The ECO netlist is proved equal to the patched RTL, and register
       by register to the patched RTL's synthesis.
     - the ECO's equivalence run, seen to fail on a description that
       implements another function (run eco-01), also where the function
       acts only late in the solver's schedule (run equiv-01)
   * - 31
     - An ECO path of the original logic through a spare up to a pitch
       away misses setup at SS, or a shorter one misses hold at FF. The
       case occurred: one AO22x1 spare 11 um from the select it drives
       took 59 registers of the band choice from +33.7 ps to -49.4 ps at
       SS, while hold at FF gained.
     - serious
     - The ECO layout is timed by the flow and by the sign-off command at
       SS and FF in both modes and routed with no violation before it is
       accepted. A term that joins a path with less slack than one spare
       gate costs (60 to 90 ps at SS with its wire) is mapped onto an early
       input of the logic it joins, chosen from the start layout's arrival
       times, never onto the late one.
     - the flow's ECO timing, slack before and after at every endpoint,
       and the command's timing, layout and decks groups on the ECO
       layouts (runs eco-01 and eco-02, where the late input's miss
       stands); the same term on the select's early input closes setup
       and hold at SS and FF in all three configurations, by the flow and
       by the command (run eco-03)
   * - 32
     - A spare threshold chosen too slow cannot be changed after the base
       layers.
     - minor
     - LVT gates and buffer, RVT flip-flop of the block's own kind. On the
       near-critical path an RVT spare would have lost 25 ps more and an
       SLVT one gained 15 ps, while the x2 drive gained 32 ps, so the
       spares' drive limits before their threshold. Even the x2 drive
       missed by 17.3 ps on that path, and the early input closed with the
       x1 gates, so the clusters keep their gates and thresholds.
     - the ECO rehearsal on the core clock, with the timer's what-if of
       the spare's threshold and drive (run eco-02), and the same change
       on an early input in all three configurations (run eco-03)
   * - 33
     - The derivative's north band (47.7 um above the large macros) holds
       the line buffers, the window and the pins. With the block's rules,
       the sample bus's last pins stand over the east line buffer, and
       their wires must turn round it on a 198 um edge.
     - serious
     - The east line buffer stands between the two buses: the sample bus
       ends 3 um west of it and the result stream starts 3 um east of it.
     - global route of runs A and B (run compact-01): the tightest spot
       leaves the north edge, and the three failing endpoints of run A
       (-10.3 ps on the estimate) are gone
   * - 34
     - The pins of the derivative's shorter north edge stand closer:
       1.06 um for the sample bus and 0.99 um for the result stream,
       against 1.25 and 1.14 um in the block.
     - minor
     - None needed: on each layer they stand 2.12 and 1.98 um apart, at
       least 31 tracks of M5 or M7.
     - the floorplan check in CI and the pin script on the final layout
       (runs compact-01 and signoff-13)
   * - 35
     - The spare grid at the block's pitch fits fewer points in a smaller
       core, and the points inside macros take no cluster, so a register
       may lie farther than the bound from a spare.
     - serious
     - The grid is fitted to the derivative's core with the nominal column
       pitch and one line more (11 by 9 points, 17.97 by 14.64 um, 69
       clusters, 1.04% of the standard-cell area). The nominal grid of 11
       by 8 points left 65 clusters, 0.99%, under the 1% floor.
     - ``make spares`` at global placement in CI and on the final layout,
       which also judges the share (21.8 um at most to a spare flip-flop;
       run compact-02)
   * - 36
     - The block's feed points at 175 um east and 125 um north could fall
       outside the smaller die, or on no strap.
     - minor
     - None needed: the die is 199.80 by 133.92 um and its M9 straps stand
       where the block's do, so the same 12 points of each rail lie on
       straps inside it.
     - the sign-off command's grid and IR checks on the derivative
       (run signoff-13)
   * - 37
     - At 65% the repair and hold buffers have less room beside the
       registers, so hold at FF may end under the flow's margin after
       extraction.
     - minor
     - None taken: hold is repaired with the block's 8 ps margin at the
       global route and stays positive after extraction.
     - the sign-off command's hold slack at FF (run signoff-13); listed in
       the README when under the margin
   * - 38
     - ``rst_n`` alone that falls while the core answers a status request
       cleared the core's acknowledge after the ring's synchronizer had
       sampled it. The drain then answered the standing request, the ring
       fell one phase behind, and every later copy followed a hold load
       by 1.4 to 2.7 ns, inside the 5 ns that the constraints allow.
     - serious
     - ``core_rst`` does not act on the status handshake, so each copy
       comes no earlier than the third ring edge after its load, after
       either reset in any phase.
     - the assertion ``a_status_settled`` in every bench run, and the
       bench's ``status_reset`` run, which sweeps ``rst_n`` across the
       handshake (run status-01)
   * - 39
     - At L = 27 the window gave 2065 cycles per 1000 centres on full
       CTUs against 2000: its FIFO did not cover a chroma row change at a
       pop every two cycles, and the luma rows after a Cr frame were
       written too slowly to keep the window fed.
     - serious if L = 27
     - The FIFO depth and the packer's take follow L (seven entries
       behind the head and a take at the last write's grant at L = 27),
       with L = 18 unchanged.
     - the cycle model at both lane counts and the bench's workload at
       L = 27, which fail above 54000/L (runs win27-01 and win27-02)
   * - 40
     - ``scan_en`` was held under case analysis in both modes, so its tree
       to the scan flip-flops and the clock gates' test enables was timed
       in no mode, and its port budget bounded nothing.
     - serious
     - ``scan_en`` is free in ``shift`` and timed against both shift
       clocks with its 3 ns budget.
     - the sign-off command's timing in ``shift`` (runs scanen-01 and
       signoff-16)
   * - 41
     - The leakage stage carried its 7 ps extraction guard to hold, which
       had never been measured.
     - minor
     - The hold side is measured, and hold has a guard of its own, 12 ps,
       which covers the FF corner in the block and the grade (at most
       9.6 ps). At sample port registers 48 to 74 ps above the worst hold
       slack the stage reads up to 22.8 ps more (derivative, FF); that
       miss is listed.
     - ``make extraction-guard`` on each final layout (runs guard-01 and
       signoff-17)
   * - 42
     - The flow took an input whose single load was a buffer as buffered,
       wherever that buffer stood, so an input could drive a long wire
       to its first cell (59 um at the derivative's ``smp_data[81]``),
       and its timing model's setup arc lay 0.92 ps below flat timing.
     - serious
     - A single buffer load counts as the port's buffer only within a
       reach of the pin (specification, section Hand-off views); any
       other input gets a buffer at the pin.
     - ``make liberty-ports`` on each final layout (runs signoff-16 and
       signoff-17)

2 Checked and found sound
=========================

The accumulator and statistic widths (34, 45, 23 and 34 bits) at the largest
picture, the memory fill (486 and 408 of 512 words), the macro area
(6,701 um2), the north-edge pin capacity on M5 and M7, the throughput of 375
against 311 Msamples/s, the ESAO schedule at L = 18, the SRAM timing and the
port budgets were worked through and held.
