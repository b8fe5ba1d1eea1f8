# Tamega-ALF

Tamega-ALF is the AVS3 adaptive loop filter (ALF) and enhanced sample offset
(ESAO) parameter estimator of a broadcast encoder SoC. It takes deblocked
and original samples of one 2160p25 4:2:0 10-bit program over a 96-bit
valid/ready bus, gathers the correlation and offset statistics of every
picture, fits the filters by fixed-point LDL^T, merges luma regions, chooses
filter and band counts by rate and distortion, and sends the parameters on a
64-bit result stream. It is one flat ASAP7 block at 1.125 GHz with 18
correlation lanes, about 62,000 cells and seven SRAM macros. A speed grade
of the same block closes at 1.2 GHz (833 ps) in the same outline, with the
same RTL, ports, pin order and macros; it carries 400 Msamples/s, 7% above
a 2160p30 4:2:0 program. A compact derivative of the 1.125 GHz block lays
out the same netlist in a 65% outline (die 26,757 um2, 17% less than the
block's 32,202 um2), with its own floorplan, pin positions and views.

This is release 1.7. The sign-off command passes all three configurations
with the release bars, and with every own script passing, the block, the
grade and the derivative are signed off. Every input but the clocks drives
one buffer within 20 um of its pin, so the timing models follow flat timing
at the ports. Every layout holds spare cells, and `make eco` puts a netlist
change onto a routed database with spare cells, metal and vias alone; a
register that a change adds joins its scan chain by metal.

![Routed layout of the 1.125 GHz block, run signoff-17](runs/signoff-17.png)

The routed layouts of the grade and the derivative are
`runs/signoff-17-1200.png` and `runs/signoff-17-compact.png`.

## Targets and results

The table gives each target of the requirements against the measured
figures of the three configurations from the release run of 1.7,
signoff-17: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit `d2ee255` with an empty build folder, 153 minutes on 15
cores. The sign-off command's whole run with the release bars gave SIGNOFF
PASS for `tamega_alf`, `tamega_alf_1200` and `tamega_alf_compact` (30
checks each, record 17 of 17), each frozen check of the leakage stage
passed (25 of 25), and every own script passed for all three
configurations, the timing models against flat timing (`make
liberty-ports`) among them. The record check compared each configuration
with the figures that the same layout, built on the working machine byte
for byte, recorded before the release (signoff-16 for the block, whose
layout is unchanged, and signoff-17 for the grade and the derivative). The
commits after `d2ee255` change documents, run records, the pending list
and one comment of the leakage stage's script only. SRAM timing and power
rest on typical-only views and are estimates, and the IR drop rests on
assumed feed points.

| Target | Goal | 1.125 GHz block | 1.2 GHz grade | Compact derivative | State |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 889 ps; 833 ps for the grade | setup slack +25.5 ps (func), +3,004 ps (shift) | +22.5 ps, +3,224 ps | +28.7 ps, +2,858 ps | met |
| Hold, also at FF | no violation | +7.8 ps at FF, +24.1 ps at SS | +7.8 ps, +24.2 ps | +7.8 ps, +24.4 ps | met |
| Ring clock | 200 MHz, asynchronous | 5 ns, crossings check passed | the same | the same | met |
| Setup and hold uncertainty | 27 ps and 10 ps | in the constraints, checked by the sdc check | the same | the same | met |
| Port budgets | 360 ps in, 400 ps out, 2.5 ns ring; scan ports 30% of the shift period | in the constraints, checked by the sdc check; `scan_en` timed in shift, +5,226 ps to the registers at SS, hold +30.8 ps at FF | the same, in absolute time; +5,316 ps, +31.5 ps | the same; +5,289 ps, +21.3 ps | met |
| Modes | functional, scan shift at 100 MHz | both timed; 16 chains, 14,374 scan flip-flops, shift simulated | the same | the same | met |
| Utilization | 54% at RTL freeze; 65% at the floorplan for the derivative | 54.32% at the floorplan, 54.76% with the spares (56.47% and 56.92% routed) | 54.62%, 55.07% (56.79% and 57.23% routed) | 65.49%, 65.93% (68.22% and 68.66% routed) | met |
| Outline | 3:2, long side north; die at most 32,202 um2 (26,800 um2 for the derivative) | core 217.08 x 144.72 um, die 219.24 x 146.88 um (32,202 um2) | the same | core 197.64 x 131.76 um, die 199.80 x 133.92 um (26,757 um2) | met |
| Pin order and macro placement | as released; the derivative's own positions | unchanged; abstract equal to release 1.2's | the same | the same order, sides and layers; own spans and macro places; abstract equal to release 1.5's | met |
| SLVT share | at most 35% | 5.0% | 6.3% | 5.5% | met |
| RVT share | at least 30% | 77.7% | 75.1% | 77.0% | met |
| Static IR drop | at most 3% per rail | 1.39% (estimate) | 1.43% (estimate) | 1.46% (estimate) | met |
| Clock path slew | 60 ps (specification) | 49.6 ps at SS | 49.5 ps at SS | 46.2 ps at SS | met |
| SRAM clocks | each within 10 ps of its registers at SS | -0.8 to +7.2 ps | -3.2 to +7.9 ps | -4.7 to +5.5 ps | met |
| Throughput | at most 3000 cycles per 1000 samples (54000/L) | 3000 | 3000 | 3000 | met, no margin |
| Result latency | at most 100,000 cycles | 46,224 at most over the bench runs (27,908 in the workload run) | the same | the same | met |
| Power at TT, workload | at most 40.0 mW; 41.5 mW for the grade | 37.28 mW | 38.52 mW | 37.76 mW | met |
| Standard cells' power | release 1.1's 16.17 mW plus the SRAM gates and spares (1.125 GHz) | 16.22 mW | 17.21 mW | 16.70 mW | open at 1.125 GHz (16.18 mW aimed, below) |
| Leakage at TT | recorded before and after Vt recovery | 0.986 mW before, 0.966 mW after | 1.010 mW before, 0.983 mW after | 0.993 mW before, 0.972 mW after | met |
| Spare cells | 1% to 2% of the standard-cell area, every register within a stated reach | 84 clusters, 1.28%; every register within 22.6 um of a spare flip-flop and 20.3 um of a spare gate (bound 25 um) | 84 clusters, 1.27%; 22.2 and 18.3 um | 69 clusters, 1.05%; 22.2 and 17.7 um | met |
| Cells | about 50,000 (estimate) | 62,319 synthesized, 70,551 placed at L = 18 | 63,294 synthesized, 71,548 placed | the block's netlist, 70,907 placed | planned size corrected to about 62,000 |
| Coverage | 90% of lines and branches | 99.72% and 99.46% | the same | the same | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | the same | the same | met |

The power at TT holds 16.5 mW that the specification's limits add for the
seven SRAMs (the requirements' 3 mW and 1.5 mW, assumed for the IR
analysis), on top of the SRAMs' own views (4.56 mW at 1.125 GHz, 4.81 mW
at 1.2 GHz and 4.56 mW in the derivative). The block is flat and has one
level, so flat timing across a hierarchy does not apply: the sign-off
command times the whole layout at once. The shift mode's worst setup path
runs from `scan_en` to the gated `scan_out[15]`.

## Closed and open

Closed: the specification, port interface and arithmetic rules; the Python
reference model with its generated cases; the full-size RTL of every unit at
L = 18, frozen with the outline and the pin order; the self-checking
testbench (12 runs in the sign-off command, all passing, and two more runs
by `make bench-extra`), coverage and mutants; constraints in both modes,
with a clock path slew limit and `scan_en` timed in the shift mode; the flow
from synthesis to GDS, with the spare clusters placed before global
placement, a planned clock tree that clocks each SRAM with its registers,
the scan chains restitched along the tree's leaves, hold repaired again on
the final global routes, and leakage recovery by threshold swaps on the
routed database; the metal-only ECO stage with its base-layer, equivalence
and scan checks; the hand-off views and the integration notes; the sign-off
command's release run, SIGNOFF PASS, and the leakage stage's frozen check
for all three configurations, with every own script passing for all three
(signoff-17).

The status crossing (specification, ring section; run status-01): the core
reset does not act on the status handshake, so the ring's view of the
acknowledge never falls a phase behind and every copy takes a still hold.
The assertion `a_status_settled` checks at every copy that the hold has
been still for the two ring edges before it, in every bench run and in
the run `status_reset` of `make bench-extra`, which resets the core alone
at 401 phases 0.1 ns apart across the handshake.

Lane count of 27 (specification, sections Window and Lane count of 27;
run win27-01): the window's FIFO depth and its packer's take follow L, so
a block built with L = 27 keeps full CTUs at 2000 cycles per 1000 centres,
in the cycle model and in the testbench, whose workload run fails above
54000/L. No L = 27 layout was made.

The scan enable (specification, section Modes; run scanen-01): `scan_en`
is free in the shift mode and timed against both shift clocks with its
3 ns budget, so its buffer tree to every scan flip-flop and clock gate
test enable is timed; the functional and ring inputs are listed as static
crossings in that mode, and the reset crossings name it.

The extraction guard (specification, section Leakage recovery; runs
guard-01 and signoff-17): `make extraction-guard` compares hold slack as
well as setup slack at SS and FF, and the leakage stage keeps a hold guard
of its own, 12 ps. It fails at sample port registers far from the worst
(open list below).

The input port buffers (specification, section Hand-off views; run
signoff-17): every input but the two clocks drives one buffer within 20 um
of its pin, so no port drives a long wire to its first cell, and every arc
of the timing models lies between 0.27 ps below and 0.61 ps above flat
timing at every corner of all three configurations (`make liberty-ports`).

The compact derivative (specification, section Compact derivative;
integration notes): the block's netlist in a 197.64 x 131.76 um core at
65.2% by the specification's measure, die 26,757 um2. Its east line
buffer stands between the two buses with no pin over it (run compact-01).
Its spare grid keeps the nominal column pitch and adds one line (11 by 9
points, 18.0 by 14.6 um), which gives 69 clusters with every register
within the reach (compact-02). The spare report fails a share outside 1%
to 2%.

Engineering changes (specification, section Engineering changes; integration
notes; runs eco-01 to eco-04 and equiv-01): `make eco ECO=eco/NAME [GRADE=1200|compact]`
with `eco-base-layers`, `eco-equivalence`, `eco-timing`, `eco-scan-shift`,
`eco-signoff` and `eco-check-faults`. A register that a change adds joins
its scan chain by metal (`[[chain]]`), and `make eco-scan-shift` runs the
scan shift simulation on the change's netlist. The rehearsal
`eco/ring_update_edge` (an added register bit and an added term in the
ring's update decode) links its spare flip-flop into chain 15: scan shift,
base layers and equivalence pass on both grades and on the derivative
(eco-02), and the command's timing, layout, decks and frozen groups pass
on the block and on the derivative's new layout, where the link holds
+35.8 and +27.7 ps at FF in the shift mode by the command (eco-04). The second rehearsal,
`eco/esao_chroma_bands` (Cb and Cr held to at most 8 ESAO bands, an added
term in the band choice's hold select), lies on `clk` paths with 31.0 to
36.4 ps of setup slack at SS. On the select's late input, through an
AO22x1 spare 11 um away, the block missed by 49.4 ps in the flow and
34.6 ps by the command (eco-02). On the select's early input, the state
decode, each configuration's own description keeps every choice register
within 0.1 ps of its start slack, and setup and hold are met at SS and FF
by the flow and by the command in all three configurations (eco-03).
Neither rehearsal is applied to `rtl/` or to a released layout. Their
descriptions name spares, pins and nets of the layouts of release 1.5, so
they run at commit `aaef209`, whose `make final` rebuilds those layouts;
they are outside `make signoff` and CI and do not resolve on the layouts
of 1.7.

Releases, each named by the commit that its release run built:

- 1.0: `4d7606e` (signoff-07), the 1.125 GHz block.
- 1.1: `2e167c5` (signoff-09), the 1.125 GHz block of 1.0 and the 1.2 GHz
  grade.
- 1.2: `d3859cb` (signoff-11), both grades with the SRAM clock gates.
- 1.3: `ef48f33` (signoff-12), both grades with spare cells, the ECO stage
  and the planned clock tree.
- 1.4: `934ebe0` (signoff-14), the two grades of 1.3 and the compact
  derivative.
- 1.5: `f9d2449` (signoff-15), the two grades of 1.3 and the compact
  derivative with its spare grid fitted to its core.
- 1.6: `cb8c0d9` (signoff-16), all three configurations laid out anew
  with the status crossing kept in step through a core reset and
  `scan_en` timed in the shift mode; the derivative is not signed off
  (its timing model misses flat timing on one arc).
- 1.7: `d2ee255` (signoff-17), the block of 1.6, and the grade and the
  derivative laid out with every input buffered within 20 um of its pin;
  all three signed off.

Open, and listed in the run records, the specification or `signoff/pending`
(rows `cell-power` and `extraction-guard`):

- `make extraction-guard` fails in the block and the derivative (signoff-17).
  Against the command's parasitics, within 100 ps of the worst, the
  leakage stage's extraction reads at most 1.1 ps more setup slack at SS
  and 4.1 ps at FF in all three configurations, within its 7 ps guard, but
  more hold slack than its 12 ps hold guard at sample port registers far
  from the worst: at SS up to 19.1 ps in the block (74 ps above the worst)
  and 16.6 ps in the derivative (48 ps above), and at FF 22.8 ps in the
  derivative (58 ps above the worst; 9.6 ps at most in the block). The
  grade passes. The stage's swaps only slow cells, and it checks after them
  that no worst slack fell in its own extraction.
- The standard cells' power at 1.125 GHz is 16.22 mW, 0.04 mW over
  release 1.1's 16.17 mW with the SRAM gates (0.009 mW) and the spares
  (0.001 mW). The planned tree reached 16.16 mW on a layout without the
  spares (run tree-01). The attempts so far: the SRAM gates' placement
  (power-01), the tree plan (tree-01) and the release layouts (signoff-12,
  signoff-16); the tree still moves by about 0.1 mW with the placement
  (962 clock buffers of `clk` and 3,018 hold buffers in the block's
  layout, counted in signoff-16 on the layout that signoff-17 signs off).
- The skew aim of the tree plan is missed in the block and the grade: the
  skew at the flip-flops is 32.4 and 37.6 ps in the flow against 30 ps
  (31.1 and 34.7 ps by the command); the derivative meets it (21.9 ps).
  The mean insertion at SS meets its 319 ps aim in the flow (315.6, 314.2
  and 315.0 ps). No check bounds either, and the command's clock and slack
  checks pass.
- Hold at FF is +7.8 ps in all three configurations by the command, under
  the flow's 8 ps repair margin, though met.
- The throughput goal is met exactly (3000 cycles per 1000 samples), with
  no margin, in every configuration.
- One mutant survives (a step limit of the fold stuck at 1), which the
  verification section of the specification argues is equivalent.
- The sign-off command's rtl check rests 695 of its 43,974 compare
  points at 1.125 GHz (lane partial product bits) on random simulation. The
  final netlist of each configuration is also proved equal to the RTL by
  the project's equivalence run (`make final-equivalence`), with scan held
  off, first register by register against the configuration's synthesis
  and then from reset against the RTL. The proof from reset alone ended
  with no answer on one gate changed deep in a lane (at its one-hour
  budget) and on the function fault of `esao_chroma_bands` (eco-02). The
  proof register by register fails both in seconds, so
  `make final-equivalence-faults` and `make eco-check-faults` see every
  fault fail (equiv-01). The proof register by register shows only that
  the layout kept what synthesis built; equality with the RTL still rests
  on the proof from reset.
- The rehearsals' testbench and four-state runs were not made on the
  patched RTL, the command was not run on `ring_update_edge` with its
  scan link on the 1.2 GHz grade, and the power and IR checks of
  `esao_chroma_bands` could not run on any configuration, as the bench's
  workload fails on a function that the reference model does not have.
- An ECO description names pins of the layout it was written for (repair
  buffers among them), so each configuration needs its own.
- The bench cannot see the status hold, so the `status_reset` run relies
  on the RTL assertion `a_status_settled` for its verdict; its reads of
  the ring status alone would not show a copy of a changing hold.
- The SRAMs have typical-only views, so paths through them, their power
  and the IR drop are estimates. The IR drop also rests on assumed feed
  points.
- The flow's own LVS target fails as installed and is not run. The kit has
  no LVS deck, so the command's LVS traces metal and vias to the cells'
  pins without device extraction, and its DRC deck samples a fifth of the
  die's windows (66 of 330 in the block, 56 of 280 in the derivative).

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs the model's
unit tests, checks the committed cases against the model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, the two bench
runs outside the sign-off command (`make bench-extra`: `status_reset`, and
the workload of a build whose default L is 27, which must give 2000
cycles per 1000 samples), and then, for every configuration side by side,
the flow through global placement with its checks (the spare clusters
among them), the equivalence proof and the early sign-off; the block's
netlist, which the derivative lays out, is synthesized first. It took 12.9
minutes on 15 cores with nothing beside it (commit `0a1ae50`, a clean
clone with an empty HOME).

`GRADE` selects the configuration of every flow target: `GRADE=1125` (the
default) builds the 1.125 GHz block into `build/flow`, `GRADE=1200` the
1.2 GHz grade into `build/1200/flow`, and `GRADE=compact` the compact
derivative into `build/compact/flow` from the block's synthesized netlist,
with their settings in `flow/grade.mk`.

`make signoff` builds every configuration's layout to GDS and its hand-off
views (`make layouts`: the block and then the derivative on cores 0 to 7,
the grade beside them), then runs the sign-off command whole on one
configuration at a time, each followed by the frozen check of its leakage
stage (`signoff/tamega_alf_leakage.toml` and the like), while the project's
own scripts (`make signoff-scripts`) run beside it for each configuration
in turn: scan shift through every chain, a four-state run of the final
netlist, pin order, clock slew, clock skew, Vt mix, utilization, the spare
clusters, the timing models against flat timing, and the equivalence of
the final netlist with the RTL. The logs are `build/signoff_commands.log`
and `build/signoff_scripts.log`, and the last lines name each
configuration with what failed in it. `make signoff-grade GRADE=compact`
judges one configuration alone; `GRADES="1125 compact"` limits
`make signoff` and `make ci` to those named. A whole run of one
configuration took 45 to 94 minutes on 7 or 8 cores (signoff-06,
signoff-13, signoff-15); the release run of 1.3 took 125 minutes for two grades
(signoff-12). For the release bars, `make signoff SIGNOFF_ARGS=--release`.
`make leakage-before` builds a configuration's layout without threshold
swaps and has the sign-off command power it, for the leakage before
recovery.

`make views` writes the GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF, stand-alone SDC for each mode and corner, and the pin order into
`build/views` (`build/1200/views` and `build/compact/views` for the grade
and the derivative, named `tamega_alf_1200_*` and `tamega_alf_compact_*`);
`views/` keeps the LEF and the timing models of each configuration (the
grade's LEF is the block's), and `make views-update` renews them after a
layout change.

Other targets: `make bench` (testbench only), `make cases` (regenerate
`tests/cases`), `make place` (synthesis to setup repair), `make cts`,
`make route`, `make final`, `make gds`, `make picture`,
`make routed-picture`, `make vt-mix`, `make utilization`, `make spares`
(the spare clusters against the stage that placed them, and their reach),
`make check-floorplan`, `make liberty-ports`, `make final-equivalence`,
`make final-equivalence-faults` (one gate changed at an output and one deep
in a lane, which the equivalence run must fail),
`make path-classes` (near and failing endpoints of a stage by path
class and unit, as the run records give them), `make power-breakdown`
(the last sign-off run's power by SRAM, unit and cell kind, with each
SRAM's enable duty), `make extraction-guard` (the leakage stage's
extraction against the last sign-off run's parasitics, setup and hold at
SS and FF) and `make bench-extra` (the two bench runs outside the sign-off
command).

Engineering changes: `make eco ECO=eco/NAME [GRADE=1200|compact]`
applies the change described in `eco/NAME` to the configuration's final
database, and `make eco-base-layers`, `eco-equivalence`, `eco-timing`,
`eco-scan-shift`, `eco-signoff` and `eco-check-faults` check it
(`eco/README.rst`).

Required tools, by the part of the project that runs them:

| Part | Tool |
|---|---|
| Sign-off (`make signoff`, `make function`, CI) | the sign-off command `signoff`, whose verdict is the project's sign-off; it brings the simulators, provers and checkers that its checks run |
| Synthesis, layout, hand-off views, Liberty check | the synthesis and layout tools named in `tools/README.rst` |
| Scan shift and four-state runs of the final netlist | the simulator named in `tools/README.rst` |
| Equivalence of layout, final and engineering-change netlists | the equivalence checker named in `tools/README.rst` |
| Clock slew and skew checks, pictures | OpenROAD |
| GDS merge, base-layer check of engineering changes | KLayout (its Python module) |
| Reference model, cases, reports | Python 3.11 |
| Cells, SRAM views, rules | the ASAP7 platform of OpenROAD-flow-scripts |

`tools/README.rst` gives each tool's version and the steps that it runs.

## Documents

- `doc/specification.rst`: the block specification with floorplan, clocking
  and hand-off views
- `doc/interface.rst`: ports, beats, result words, ring map and resets
- `doc/algorithms.rst`: the integer rules of the statistics and the solver
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for integration into the SoC
- `runs/`: the run table and a record of each decisive run
