# Tamega-ALF

Tamega-ALF is the AVS3 adaptive loop filter (ALF) and enhanced sample offset
(ESAO) parameter estimator of a broadcast encoder SoC. It takes deblocked
and original samples of one 2160p25 4:2:0 10-bit program over a 96-bit
valid/ready bus, gathers the correlation and offset statistics of every
picture, fits the filters by fixed-point LDL^T, merges luma regions, chooses
filter and band counts by rate and distortion, and sends the parameters on a
64-bit result stream. It is one flat ASAP7 block at 1.125 GHz with 18
correlation lanes, about 62,000 cells and seven SRAM macros.

This is release 1.0.

![Routed layout, run signoff-06](runs/signoff-06.png)

## Targets and results

The table gives each target of the requirements against the measured
figure. Layout and sign-off figures come from run signoff-06 (`runs/`): the
sign-off command's whole run in both modes, with every own script, on the
layout built in an empty build folder from commit `f391c26`, which holds
the RTL, constraints and flow of this release. Coverage and mutant figures
come from `make function` with the testbench of commit `d8a86fb`, which
added the check of the first `smp_ready` after reset. The release run from
a clean checkout of the release commit `4d7606e` is signoff-07, which
passed with every figure of the table equal. SRAM timing and power
rest on typical-only views and are estimates, and the IR drop rests on
assumed feed points.

| Target | Goal | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 889 ps | setup slack +32.2 ps (func), +6,589 ps (shift) | signoff-06 | met |
| Hold, also at FF | no violation | hold slack +7.9 ps at FF, +23.9 ps at SS | signoff-06 | met |
| Ring clock | 200 MHz, asynchronous | 5 ns, crossings check passed | signoff-06 | met |
| Setup and hold uncertainty | 27 ps and 10 ps | in the constraints, checked by the sdc check | signoff-06 | met |
| Port budgets | 360 ps in, 400 ps out, 2.5 ns ring | in the constraints, checked by the sdc check | signoff-06 | met |
| Modes | functional, scan shift at 100 MHz | both timed; 16 chains, 14,375 scan flip-flops, shift simulated | signoff-06 | met |
| Utilization at RTL freeze | 54% | 54.35% at the floorplan (56.61% routed) | signoff-06 scripts | met |
| Outline | 3:2, long side north; die at most 32,202 um2 | core 217.08 x 144.72 um, die 219.24 x 146.88 um (32,202 um2) | signoff-06 | met |
| SLVT share | at most 35% | 5.1% | signoff-06 scripts | met |
| RVT share | at least 30% | 78.3% | signoff-06 scripts | met |
| Static IR drop | at most 3% per rail | 2.25% (estimate) | signoff-06 | met |
| Clock path slew | 60 ps (specification) | 47.4 ps at SS | signoff-06 scripts | met |
| Throughput | at most 3000 cycles per 1000 samples | 3000 | signoff-06 bench | met, no margin |
| Result latency | at most 100,000 cycles | 46,224 at most over the bench runs (27,908 in the workload run) | signoff-06 bench | met |
| Leakage at TT | recorded before and after Vt recovery | 0.984 mW before, 0.967 mW after | leak-01, signoff-06 | met |
| Power at TT, workload | recorded | 54.81 mW (SRAMs' views 38.64 mW) | signoff-06 | recorded |
| Cells | about 50,000 (estimate) | 62,357 synthesized, 69,957 placed at L = 18 | signoff-06 | planned size corrected to about 62,000 |
| Coverage | 90% of lines and branches | 99.72% and 99.46% | `make function`, `d8a86fb` | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | `make function`, `d8a86fb` | met |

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
leakage stage's frozen check and every own sign-off script passing
(signoff-06). `signoff/pending` holds no row.

Release 1.0 is commit `4d7606e`. Its release run, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout, ended SIGNOFF PASS with
every own script passing (signoff-07).

Open, and listed in the run records or the specification:

- Two mutants survive, the SRAM enable of the solver's store stuck at 1
  and one step limit of the fold stuck at 1. The verification section of
  the specification argues that both are equivalent.
- The throughput goal is met exactly (3000 cycles per 1000 samples), with
  no margin.
- The leakage stage judges only the worst slack of each mode and corner,
  and its 7 ps guard for the extraction was measured on this layout
  (leak-01).
- 3,693 hold buffers remain, on short paths between leaves and at the SRAM
  inputs, which the requirements' 10 ps hold uncertainty and the macros'
  50 ps hold call for (route-04).
- The sign-off command's rtl check rests 705 of its 43,970 compare points
  (lane accumulator bits) on random simulation. The final netlist is also
  proved equal to the RTL by the project's equivalence run
  (`make final-equivalence`), with scan held off. That run found a
  changed output inverter, but for one gate changed deep in a lane it
  ended with no answer at its one-hour budget (which fails the target).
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
command's lock, design, bench, coverage and mutant checks, and runs the flow
through global placement with its checks, the equivalence proof and the
early sign-off. It takes about eight minutes on 15 cores.

`make signoff` rebuilds the layout to GDS (`make final gds`) and the
hand-off views (`make views`), runs the sign-off command whole, then the
frozen check of the leakage stage (`signoff/tamega_alf_leakage.toml`), and
then the project's own scripts (`make signoff-scripts`): scan shift through
every chain, a four-state run of the final netlist, pin order, clock slew,
clock skew, Vt mix, utilization, the timing models against flat timing, and
the equivalence of the final netlist with the RTL. A whole run took 94
minutes on 8 cores (signoff-06), and only one runs on the machine at a
time. For the release bars, `make signoff SIGNOFF_ARGS=--release`.

`make views` writes the GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF, stand-alone SDC for each mode and corner, and the pin order into
`build/views`; `views/` keeps the LEF and the three timing models, and
`make views-update` renews them after a layout change.

Other targets: `make bench` (testbench only), `make cases` (regenerate
`tests/cases`), `make place` (synthesis to setup repair), `make cts`,
`make route`, `make final`, `make gds`, `make picture`,
`make routed-picture`, `make vt-mix`, `make utilization`,
`make check-floorplan`, `make liberty-ports`, `make final-equivalence`.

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
