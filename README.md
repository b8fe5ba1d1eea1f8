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

This is release 1.1: the 1.125 GHz block of release 1.0, unchanged, and the
1.2 GHz grade.

![Routed layout of the 1.125 GHz block, run signoff-06](runs/signoff-06.png)

![Routed layout of the 1.2 GHz grade, run grade-01 (signed off in signoff-08)](runs/grade-01.png)

## Targets and results

The table gives each target of the requirements against the measured
figures of both grades. The 1.125 GHz figures come from run signoff-06
(`runs/`): the sign-off command's whole run in both modes, with every own
script, on the layout built in an empty build folder from commit
`f391c26`. The 1.2 GHz figures come from run signoff-08: the same for
`signoff/tamega_alf_1200.toml` on the grade's layout of commit `1f596a6`.
Coverage and mutant figures come from `make function` with the testbench
of commit `d8a86fb` (the grade's run gave the same). The 1.125 GHz layout
is the one of release 1.0 (signoff-07). The release run of 1.1 (signoff-09,
from a clean checkout of `2e167c5`) passed for both grades with every
figure of the table equal. SRAM timing and power rest on typical-only views and are
estimates, and the IR drop rests on assumed feed points.

| Target | Goal | 1.125 GHz (signoff-06) | 1.2 GHz (signoff-08) | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 889 ps; 833 ps for the grade | setup slack +32.2 ps (func), +6,589 ps (shift) | setup slack +19.5 ps (func), +6,665 ps (shift) | met |
| Hold, also at FF | no violation | +7.9 ps at FF, +23.9 ps at SS | +8.0 ps at FF, +25.2 ps at SS | met |
| Ring clock | 200 MHz, asynchronous | 5 ns, crossings check passed | the same | met |
| Setup and hold uncertainty | 27 ps and 10 ps | in the constraints, checked by the sdc check | the same | met |
| Port budgets | 360 ps in, 400 ps out, 2.5 ns ring | in the constraints, checked by the sdc check | the same, in absolute time | met |
| Modes | functional, scan shift at 100 MHz | both timed; 16 chains, 14,375 scan flip-flops, shift simulated | the same | met |
| Utilization at RTL freeze | 54% | 54.35% at the floorplan (56.61% routed) | 54.56% at the floorplan (57.04% routed) | met |
| Outline | 3:2, long side north; die at most 32,202 um2 | core 217.08 x 144.72 um, die 219.24 x 146.88 um (32,202 um2) | the same | met |
| SLVT share | at most 35% | 5.1% | 6.6% | met |
| RVT share | at least 30% | 78.3% | 75.5% | met |
| Static IR drop | at most 3% per rail | 2.25% (estimate) | 2.39% (estimate) | met |
| Clock path slew | 60 ps (specification) | 47.4 ps at SS | 46.7 ps at SS | met |
| Throughput | at most 3000 cycles per 1000 samples | 3000 | 3000 | met, no margin |
| Result latency | at most 100,000 cycles | 46,224 at most over the bench runs (27,908 in the workload run) | the same | met |
| Leakage at TT | recorded before and after Vt recovery | 0.984 mW before, 0.967 mW after | 1.002 mW before, 0.981 mW after | met |
| Power at TT, workload | recorded | 54.81 mW (SRAMs' views 38.64 mW) | 57.79 mW (SRAMs' views 40.07 mW) | recorded |
| Cells | about 50,000 (estimate) | 62,357 synthesized, 69,957 placed at L = 18 | 62,990 synthesized, 71,262 placed | planned size corrected to about 62,000 |
| Coverage | 90% of lines and branches | 99.72% and 99.46% | the same | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | the same | met |

The block is flat and has one level, so flat timing across a hierarchy
does not apply: the sign-off command times the whole layout at once.

## Closed and open

Closed: the specification, port interface and arithmetic rules; the Python
reference model with its generated cases; the full-size RTL of every unit at
L = 18, frozen with the outline and the pin order; the self-checking
testbench (12 runs, all passing), coverage and mutants; constraints in both
modes, with a clock path slew limit; the flow from synthesis to GDS, with
the scan chains restitched along the clock tree's leaves and leakage
recovery by threshold swaps on the routed database; the hand-off views and
the integration notes; the sign-off command's whole run, SIGNOFF PASS, the
leakage stage's frozen check and every own sign-off script passing, for the
1.125 GHz block (signoff-06) and for the 1.2 GHz grade (signoff-08).
`signoff/pending` holds no row.

The 1.2 GHz grade: the released layout timed at 833 ps, by path class and
unit, the budgets at 833 ps, the threshold plan and the settings by grade
are in the specification (section Speed grade 1.2 GHz) and run grade-01.
The grade needed no RTL change, so the 1.125 GHz block of release 1.0 stands
as it was.

Release 1.0 is commit `4d7606e` (signoff-07). Release 1.1 is commit
`2e167c5` (tag `release-1.1`); its release run, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout, ended SIGNOFF PASS for both
grades with the release bars, the frozen checks and every own script
passing (signoff-09).

Open, and listed in the run records or the specification:

- Two mutants survive, the SRAM enable of the solver's store stuck at 1
  and one step limit of the fold stuck at 1. The verification section of
  the specification argues that both are equivalent.
- The throughput goal is met exactly (3000 cycles per 1000 samples), with
  no margin, at both grades.
- The leakage stage judges only the worst slack of each mode and corner,
  and its 7 ps guard for the extraction was measured on the 1.125 GHz
  layout (leak-01) and not measured again on the grade's.
- 3,693 hold buffers remain in the 1.125 GHz block (route-04), and about
  4,150 in the grade (grade-01), on short paths between leaves and at the
  SRAM inputs, which the requirements' 10 ps hold uncertainty and the
  macros' 50 ps hold call for.
- The grade's worst setup slack, +19.5 ps at SS, is set by the repair's aim
  on the close classes (the lane and solver multipliers and the solver's
  ESAO engine); the threshold plan for registers raised the flow's figure
  by only 1 ps (grade-01).
- The sign-off command's rtl check rests 705 of its 43,970 compare points
  (697 for the grade; lane accumulator and partial product bits) on random
  simulation. The final netlist of each grade is also proved equal to the
  RTL by the project's equivalence run (`make final-equivalence`), with
  scan held off. That run found a changed output inverter, but for one gate
  changed deep in a lane it ended with no answer at its one-hour budget
  (which fails the target).
- The SRAMs have typical-only views, so paths through them, their power
  and the IR drop are estimates. The IR drop also rests on assumed feed
  points.
- The flow's own LVS target fails as installed and is not run. The kit has
  no LVS deck, so the command's LVS traces metal and vias to the cells'
  pins without device extraction, and its DRC deck samples 66 of the die's
  330 windows.

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs the model's
unit tests, checks the committed cases against the model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, and then, for
both grades side by side, the flow through global placement with its
checks, the equivalence proof and the early sign-off. It took about
12 minutes on 15 cores (commit `6f031b4`, a clean clone with an empty HOME).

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
and `make path-classes` (near and failing endpoints of a stage by path
class and unit, as the run records give them).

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
