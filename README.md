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
a 2160p30 4:2:0 program.

This is release 1.3: both grades ready for metal-only engineering changes.
Each layout holds 84 clusters of spare cells (1,176 cells, 1.3% of the
standard-cell area), and `make eco` puts a netlist change onto a routed
database with spare cells, metal and vias alone, with its own checks. The
clock tree is planned (section Clock tree of the specification), which
clocks every SRAM within 10 ps of its registers. The function, ports,
outline, pin order and macro placement are those of release 1.2.

![Routed layout of the 1.125 GHz block, run signoff-12](runs/signoff-12.png)

![Routed layout of the 1.2 GHz grade, run signoff-12](runs/signoff-12-1200.png)

## Targets and results

The table gives each target of the requirements against the measured
figures of both grades from the release run of 1.3, signoff-12: `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit `ef48f33`
with an empty build folder, 125 minutes on 15 cores. The sign-off command's
whole run with the release bars gave SIGNOFF PASS for `tamega_alf` and
`tamega_alf_1200` (30 checks each, record 17 of 17), both frozen checks
passed (25 of 25), and every own script passed at both grades. The leakage
before recovery comes from `make leakage-before` on the same layouts
(recorded with signoff-12). The commits after `ef48f33` change only the
rehearsal's ECO descriptions, documents and run records. SRAM timing and
power rest on typical-only views and are estimates, and the IR drop rests
on assumed feed points.

| Target | Goal | 1.125 GHz | 1.2 GHz | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 889 ps; 833 ps for the grade | setup slack +25.3 ps (func), +6,604 ps (shift) | setup slack +25.4 ps (func), +6,665 ps (shift) | met |
| Hold, also at FF | no violation | +8.5 ps at FF, +25.1 ps at SS | +7.7 ps at FF, +24.3 ps at SS | met |
| Ring clock | 200 MHz, asynchronous | 5 ns, crossings check passed | the same | met |
| Setup and hold uncertainty | 27 ps and 10 ps | in the constraints, checked by the sdc check | the same | met |
| Port budgets | 360 ps in, 400 ps out, 2.5 ns ring | in the constraints, checked by the sdc check | the same, in absolute time | met |
| Modes | functional, scan shift at 100 MHz | both timed; 16 chains, 14,375 scan flip-flops, shift simulated | the same | met |
| Utilization at RTL freeze | 54% | 54.42% at the floorplan, 54.86% with the spares (56.63% and 57.08% routed) | 54.54% at the floorplan (56.76% and 57.20% routed) | met |
| Outline | 3:2, long side north; die at most 32,202 um2 | core 217.08 x 144.72 um, die 219.24 x 146.88 um (32,202 um2) | the same | met |
| Pin order and macro placement | as released | unchanged; abstract equal to release 1.2's | the same | met |
| SLVT share | at most 35% | 4.8% | 6.6% | met |
| RVT share | at least 30% | 77.9% | 75.1% | met |
| Static IR drop | at most 3% per rail | 1.39% (estimate) | 1.42% (estimate) | met |
| Clock path slew | 60 ps (specification) | 46.8 ps at SS | 47.1 ps at SS | met |
| Throughput | at most 3000 cycles per 1000 samples | 3000 | 3000 | met, no margin |
| Result latency | at most 100,000 cycles | 46,224 at most over the bench runs (27,908 in the workload run) | the same | met |
| Power at TT, workload | at most 40.0 mW; 41.5 mW for the grade | 37.40 mW (37.55 in release 1.2) | 38.35 mW (38.78 in release 1.2) | met |
| Standard cells' power | release 1.1's 16.17 mW plus the SRAM gates and spares (1.125 GHz) | 16.34 mW | 17.05 mW (17.48 in release 1.2) | open at 1.125 GHz (16.18 mW aimed, below); met at 1.2 GHz |
| Leakage at TT | recorded before and after Vt recovery | 0.988 mW before, 0.966 mW after | 1.006 mW before, 0.982 mW after | met |
| Spare cells | 1% to 2% of the standard-cell area, every register within a stated reach | 84 clusters, 1.27%; every register within 22.5 um of a spare flip-flop and 19.4 um of a spare gate (bound 25 um) | 84 clusters, 1.27%; 22.1 and 19.3 um | met |
| Cells | about 50,000 (estimate) | 62,639 synthesized, 71,078 placed at L = 18 | 63,084 synthesized, 71,511 placed | planned size corrected to about 62,000 |
| Coverage | 90% of lines and branches | 99.72% and 99.46% | the same | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | the same | met |

The power at TT holds 16.5 mW that the specification's limits add for the
seven SRAMs (the requirements' 3 mW and 1.5 mW, assumed for the IR
analysis), on top of the SRAMs' own views (4.56 mW at 1.125 GHz and 4.80
mW at 1.2 GHz). The block is flat and has one level, so flat timing across
a hierarchy does not apply: the sign-off command times the whole layout at
once.

## Closed and open

Closed: the specification, port interface and arithmetic rules; the Python
reference model with its generated cases; the full-size RTL of every unit at
L = 18, frozen with the outline and the pin order; the self-checking
testbench (12 runs, all passing), coverage and mutants; constraints in both
modes, with a clock path slew limit; the flow from synthesis to GDS, with
the spare clusters placed before global placement, a planned clock tree
that clocks each SRAM with its registers, the scan chains restitched along
the tree's leaves, hold repaired again on the final global routes, and
leakage recovery by threshold swaps on the routed database; the metal-only
ECO stage with its base-layer and equivalence checks; the hand-off views
and the integration notes; the sign-off command's release run, SIGNOFF
PASS, and the leakage stage's frozen check for both grades (signoff-12),
with every own script passing.

Engineering changes (specification, section Engineering changes; integration
notes): 84 spare clusters in each layout, kept out of repair, threshold
swaps, the tree, the chains and fill (`make spares`); `make eco
ECO=eco/NAME` with `eco-base-layers`, `eco-equivalence`, `eco-timing`,
`eco-signoff` and `eco-check-faults`. The rehearsal `eco/ring_update_edge`
(an added register bit and an added term in the ring's update decode, never
applied to `rtl/`) was taken through every step (run eco-01): on the first
layout with spares, the sign-off command's timing, layout, decks and frozen
groups passed (PARTIAL by design); on both grades' release layouts, the
base layers are unchanged, the ECO netlist is proved equal to the patched
RTL, and the flow's timing holds.

Findings of the review of release 1.2, each closed:

- The timing model check of the 1.125 GHz block failed at SS: the model
  writer times the inputs with every output at its model pin's largest
  load, and two inputs reach gates that also read an output. The check now
  times the inputs at that load, and every setup arc of both grades lies
  within -0.24 to +0.52 ps (run liberty-02; the check passes at every
  corner in signoff-12). The views stay as the writer writes them.
- The clock tree's growth in release 1.2 came from a 30 ps skew bound below
  the builder's own reserve (run tree-01). The tree is now planned
  (specification, section Clock tree): leaves of up to 32 pins within 50 um, no skew bound below the builder's reserve, and each SRAM's gate balanced with the tree and trimmed by threshold flavour, which clocks every SRAM within 10 ps of its registers at SS at both grades (22 to 50 ps after them in release 1.2) and takes the tree to 933 and 876 buffers.
- `make signoff` names each grade with what failed in it, in its own words.
- The grade's hold at FF ended under the flow's 8 ps margin because the
  global route after repair moved clock arrivals; hold is now repaired
  again on the final routes (run hold-01).

Releases, each named by the commit that its release run built:

- 1.0: `4d7606e` (signoff-07), the 1.125 GHz block.
- 1.1: `2e167c5` (signoff-09), the 1.125 GHz block of 1.0 and the 1.2 GHz
  grade.
- 1.2: `d3859cb` (signoff-11), both grades with the SRAM clock gates.
- 1.3: `ef48f33` (signoff-12), both grades with spare cells, the ECO stage
  and the planned clock tree.

Open, and listed in the run records, the specification or `signoff/pending`
(row `cell-power`):

- The standard cells' power at 1.125 GHz is 16.34 mW, 0.16 mW over
  release 1.1's 16.17 mW with the SRAM gates (0.009 mW) and the spares
  (0.001 mW). The planned tree reached 16.16 mW on a layout without the
  spares (run tree-01); with them and the second hold repair, the builder
  made 933 clock buffers (3.68 mW) against 920 (3.58 mW) and 3,412 hold
  buffers against 3,171. The attempts so far: the SRAM gates' placement
  (power-01), the tree plan (tree-01) and the release layout (signoff-12);
  the tree still moves by about 0.1 mW with the placement. At 1.2 GHz the
  standard cells fell from 17.48 to 17.05 mW.
- Two aims of the tree plan are missed: the 1.125 GHz block's mean
  insertion is 328 ps in the flow against 319 ps, and the grade's skew at
  the flip-flops 33.7 ps against 30 ps (33.3 ps by the command). No check
  bounds either, and the command's clock and slack checks pass.
- The grade's hold at FF is +7.7 ps by the command (+8.0 ps in the flow's
  extraction), still under the flow's 8 ps repair margin, though met.
- The throughput goal is met exactly (3000 cycles per 1000 samples), with
  no margin, at both grades.
- The main figures in `runs/signoff.csv` are those of signoff-10 (release
  1.2); the release run compared signoff-12's figures with them, within
  2%, and no run with `--record` was made on the release 1.3 layouts.
- The leakage stage judges only the worst slack of each mode and corner,
  with a 7 ps guard for its extraction, measured on release 1.2's layouts
  (`make extraction-guard`), not again on these.
- One mutant survives (a step limit of the fold stuck at 1), which the
  verification section of the specification argues is equivalent.
- The sign-off command's rtl check rests 701 of its 43,977 compare
  points at 1.125 GHz (lane partial product bits) on random simulation. The
  final netlist of each grade is also proved equal to the RTL by the
  project's equivalence run (`make final-equivalence`), with scan held off.
  That run found a changed output inverter, but for one gate changed deep
  in a lane it ended with no answer at its one-hour budget (which fails the
  target).
- The rehearsal's register is not on a scan chain (its scan input and
  enable stay tied), and the scan, four-state and testbench runs were not
  made on the ECO netlist or the patched RTL. The command's function and
  logic groups were not run on the ECO layouts, and its timing, layout and
  decks groups ran on the first layout with spares, not on the release
  layouts.
- An ECO description names pins of the layout it was written for, so the
  rehearsal's scan link had to follow each release layout's chain order.
- The SRAMs have typical-only views, so paths through them, their power
  and the IR drop are estimates. The IR drop also rests on assumed feed
  points.
- The flow's own LVS target fails as installed and is not run. The kit has
  no LVS deck, so the command's LVS traces metal and vias to the cells'
  pins without device extraction, and its DRC deck samples 66 of the
  die's 330 windows.

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs the model's
unit tests, checks the committed cases against the model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, and then, for
both grades side by side, the flow through global placement with its
checks (the spare clusters among them), the equivalence proof and the
early sign-off. It took 17 minutes on 15 cores shared with the release run
(commit `ef48f33`, a clean clone with an empty HOME).

`GRADE` selects the grade of every flow target: `GRADE=1125` (the default)
builds the 1.125 GHz block into `build/flow`, `GRADE=1200` the 1.2 GHz grade
into `build/1200/flow`, with its settings in `flow/grade.mk`.

`make signoff` builds both grades' layouts to GDS and their hand-off views
side by side (`make layouts`), then runs the sign-off command whole on one
grade at a time, each followed by the frozen check of its leakage stage
(`signoff/tamega_alf_leakage.toml`, `signoff/tamega_alf_1200_leakage.toml`),
while the project's own scripts (`make signoff-scripts`) run beside it for
each grade in turn: scan shift through every chain, a four-state run of the
final netlist, pin order, clock slew, clock skew, Vt mix, utilization, the
spare clusters, the timing models against flat timing, and the equivalence
of the final netlist with the RTL. The logs are
`build/signoff_commands.log` and `build/signoff_scripts.log`, and the last
lines name each grade with what failed in it. `make signoff-grade GRADE=1200` judges one
grade alone. A whole run of one grade took 94 minutes on 8 cores
(signoff-06 for the block; 84 for the grade alone, signoff-08); both
grades together took 125 minutes on 15 cores, with at most 25 GB in use
(signoff-09), and the release run of 1.3 took 125 minutes beside other
runs (signoff-12). For the release bars,
`make signoff SIGNOFF_ARGS=--release`. `make leakage-before` builds a
grade's layout without threshold swaps and has the sign-off command power
it, for the leakage before recovery.

`make views` writes the GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF, stand-alone SDC for each mode and corner, and the pin order into
`build/views` (`build/1200/views` for the grade, named `tamega_alf_1200_*`);
`views/` keeps the LEF and the timing models of both grades, and
`make views-update` renews them after a layout change (the grade's LEF must
equal the block's).

Other targets: `make bench` (testbench only), `make cases` (regenerate
`tests/cases`), `make place` (synthesis to setup repair), `make cts`,
`make route`, `make final`, `make gds`, `make picture`,
`make routed-picture`, `make vt-mix`, `make utilization`, `make spares`
(the spare clusters against the stage that placed them, and their reach),
`make check-floorplan`, `make liberty-ports`, `make final-equivalence`,
`make path-classes` (near and failing endpoints of a stage by path
class and unit, as the run records give them), `make power-breakdown`
(the last sign-off run's power by SRAM, unit and cell kind, with each
SRAM's enable duty) and `make extraction-guard` (the leakage stage's
extraction against the last sign-off run's parasitics).

Engineering changes: `make eco ECO=eco/NAME [GRADE=1200]` applies the
change described in `eco/NAME` to the grade's final database, and `make
eco-base-layers`, `eco-equivalence`, `eco-timing`, `eco-signoff` and
`eco-check-faults` check it (`eco/README.rst`).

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
