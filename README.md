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

This is release 1.2: both grades with each SRAM's clock gated by its
accesses, which takes the power at TT on the workload from 54.8 to 37.6 mW
at 1.125 GHz and from 57.8 to 38.78 mW at 1.2 GHz, with the same function,
ports, outline, pin order and macro placement.

![Routed layout of the 1.125 GHz block, run power-01 (signed off in signoff-10)](runs/power-01.png)

![Routed layout of the 1.2 GHz grade, run power-01 (signed off in signoff-10)](runs/power-01-1200.png)

## Targets and results

The table gives each target of the requirements against the measured
figures of both grades, from run signoff-10 (`runs/`): the sign-off
command's whole run in both modes and every own script, on the layouts
built in an empty build folder from a clean checkout of commit `b0ed032`.
Every own script passed but the timing model check of the 1.125 GHz block
at SS (below). The release run of 1.2 (signoff-11, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of `d3859cb`, 109 minutes on
15 cores) gave SIGNOFF PASS with the release bars for both grades, the
record compared (17 of 17 figures), both frozen checks and the same own
scripts; its final DEFs equal signoff-10's.
SRAM timing and power rest on typical-only views and are estimates, and the
IR drop rests on assumed feed points.

| Target | Goal | 1.125 GHz | 1.2 GHz | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 889 ps; 833 ps for the grade | setup slack +19.6 ps (func), +6,521 ps (shift) | setup slack +19.0 ps (func), +6,582 ps (shift) | met |
| Hold, also at FF | no violation | +8.1 ps at FF, +24.1 ps at SS | +6.5 ps at FF, +22.2 ps at SS | met |
| Ring clock | 200 MHz, asynchronous | 5 ns, crossings check passed | the same | met |
| Setup and hold uncertainty | 27 ps and 10 ps | in the constraints, checked by the sdc check | the same | met |
| Port budgets | 360 ps in, 400 ps out, 2.5 ns ring | in the constraints, checked by the sdc check | the same, in absolute time | met |
| Modes | functional, scan shift at 100 MHz | both timed; 16 chains, 14,375 scan flip-flops, shift simulated | the same | met |
| Utilization at RTL freeze | 54% | 54.42% at the floorplan (56.85% routed) | 54.54% at the floorplan (57.15% routed) | met |
| Outline | 3:2, long side north; die at most 32,202 um2 | core 217.08 x 144.72 um, die 219.24 x 146.88 um (32,202 um2) | the same | met |
| SLVT share | at most 35% | 6.0% | 7.7% | met |
| RVT share | at least 30% | 78.7% | 75.3% | met |
| Static IR drop | at most 3% per rail | 1.39% (estimate) | 1.43% (estimate) | met |
| Clock path slew | 60 ps (specification) | 51.6 ps at SS | 54.5 ps at SS | met |
| Throughput | at most 3000 cycles per 1000 samples | 3000 | 3000 | met, no margin |
| Result latency | at most 100,000 cycles | 46,224 at most over the bench runs (27,908 in the workload run) | the same | met |
| Power at TT, workload | at most 40.0 mW; 41.5 mW for the grade | 37.55 mW (54.81 in release 1.1) | 38.78 mW (57.79 in release 1.1) | met |
| Standard cells' power | up by no more than the SRAM gates and their logic | 16.49 mW (16.17 in release 1.1; the gates 0.009) | 17.48 mW (17.73 in release 1.1) | open at 1.125 GHz (below); met at 1.2 GHz |
| Leakage at TT | recorded before and after Vt recovery | 0.990 mW before, 0.969 mW after | 1.019 mW before, 0.988 mW after | met |
| Cells | about 50,000 (estimate) | 62,639 synthesized, 70,868 placed at L = 18 | 63,084 synthesized, 71,908 placed | planned size corrected to about 62,000 |
| Coverage | 90% of lines and branches | 99.72% and 99.46% | the same | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | the same | met |

The power at TT holds 16.5 mW that the specification's limits add for the
seven SRAMs (the requirements' 3 mW and 1.5 mW, assumed for the IR
analysis), on top of the SRAMs' own views: 4.56 mW at 1.125 GHz (22.14
mW in release 1.1) and 4.80 mW at 1.2 GHz (23.57 mW). The block is flat
and has one level, so flat timing across a hierarchy does not apply: the
sign-off command times the whole layout at once.

## Closed and open

Closed: the specification, port interface and arithmetic rules; the Python
reference model with its generated cases; the full-size RTL of every unit at
L = 18, frozen with the outline and the pin order; the self-checking
testbench (12 runs, all passing), coverage and mutants; constraints in both
modes, with a clock path slew limit; the flow from synthesis to GDS, with
the scan chains restitched along the clock tree's leaves, the SRAM clock
gates on the register tree and leakage recovery by threshold swaps on the
routed database; the hand-off views and the integration notes; the sign-off
command's whole run, SIGNOFF PASS, and the leakage stage's frozen check for
both grades (signoff-10), with every own script passing but one (below).

The SRAM clock gates: the power by SRAM and unit, the gating, the budgets of
the paths that it touches and the clock tree of the gated branches are in
the specification (section Power) and run power-01. The function did not
change: the locked testbench passes unchanged on the RTL and on both
grades' netlists.

Releases, each named by the commit that its release run built:

- 1.0: `4d7606e` (signoff-07), the 1.125 GHz block.
- 1.1: `2e167c5` (signoff-09), the 1.125 GHz block of 1.0 and the 1.2 GHz
  grade.
- 1.2: `d3859cb` (signoff-11), both grades with the SRAM clock gates.

Open, and listed in the run records, the specification or `signoff/pending`:

- The timing model of the 1.125 GHz block at SS lies +6.97 ps (rise) and
  +5.98 ps (fall) above flat timing at `smp_valid`, over the
  specification's 5 ps bound, so the project's Liberty check fails at SS
  (`signoff/pending`, row `liberty-ports`). The offset is on the safe
  side. `smp_valid` and `res_ready` show it at every corner of both grades
  (2 to 7 ps); the data inputs lie within 0.4 ps. It was traced to the
  model writer's arcs for these two inputs, but not to its mechanism
  (specification, section Hand-off views).
- The standard cells' power at 1.125 GHz rose by 0.32 mW, where the gates
  take 0.009 mW: the new layout's clock tree has 1,065 buffers against
  840 (+0.21 mW) and 4,073 hold buffers against 3,693 (+0.045 mW).
  At 1.2 GHz they fell by 0.25 mW (903 clock buffers against 1,066).
- The SRAMs are clocked 22 to 42 ps (1.125 GHz) and 31 to 50 ps (1.2 GHz)
  after the mean of their registers at SS, through the gate and a buffer;
  hanging each gate one level higher in the tree was not tried (power-01).
- The throughput goal is met exactly (3000 cycles per 1000 samples), with
  no margin, at both grades.
- The leakage stage judges only the worst slack of each mode and corner.
  Its 7 ps guard for the extraction was measured again on both grades'
  layouts with `make extraction-guard`: timed in the layout tool, the
  stage's extraction read at most 0.35 ps (SS) and 0.23 ps (FF) more setup
  slack than the command's parasitics at 1.125 GHz, and 0.27 and 5.23 ps
  at 1.2 GHz. That does not cover a difference between the two timers.
- One mutant survives (a step limit of the fold stuck at 1), which the
  verification section of the specification argues is equivalent.
- The sign-off command's rtl check rests 699 of its 43,977 compare points
  at 1.125 GHz (lane partial product bits) on random simulation. The final
  netlist of each grade is also proved equal to the RTL by the project's
  equivalence run (`make final-equivalence`), with scan held off. That run
  found a changed output inverter, but for one gate changed deep in a lane
  it ended with no answer at its one-hour budget (which fails the target).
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
checks, the equivalence proof and the early sign-off. It took about
14 minutes on 15 cores shared with a sign-off run (commit `b0ed032`, a
clean clone with an empty HOME).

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
timing models against flat timing, and the equivalence of the final netlist
with the RTL. The logs are `build/signoff_commands.log` and
`build/signoff_scripts.log`. `make signoff-grade GRADE=1200` judges one
grade alone. A whole run of one grade took 94 minutes on 8 cores
(signoff-06 for the block; 84 for the grade alone, signoff-08); both
grades together took 125 minutes on 15 cores, with at most 25 GB in use
(signoff-09). For the release bars,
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
`make routed-picture`, `make vt-mix`, `make utilization`,
`make check-floorplan`, `make liberty-ports`, `make final-equivalence`,
`make path-classes` (near and failing endpoints of a stage by path
class and unit, as the run records give them), `make power-breakdown`
(the last sign-off run's power by SRAM, unit and cell kind, with each
SRAM's enable duty) and `make extraction-guard` (the leakage stage's
extraction against the last sign-off run's parasitics).

Required tools: the sign-off command `signoff` (its verdict is the project's
sign-off), Verilator, OpenROAD, Yosys, KLayout, Python 3.11 and the ASAP7
platform of OpenROAD-flow-scripts. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the block specification with floorplan, clocking
  and hand-off views
- `doc/interface.rst`: ports, beats, result words, ring map and resets
- `doc/algorithms.rst`: the integer rules of the statistics and the solver
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for integration into the SoC
- `runs/`: the run table and a record of each decisive run
