# Tamega-ALF

Tamega-ALF is the AVS3 adaptive loop filter (ALF) and enhanced sample offset
(ESAO) parameter estimator of a broadcast encoder SoC. It takes deblocked
and original samples of one 2160p25 4:2:0 10-bit program over a 96-bit
valid/ready bus, gathers the correlation and offset statistics of every
picture, fits the filters by fixed-point LDL^T, merges luma regions, chooses
filter and band counts by rate and distortion, and sends the parameters on a
64-bit result stream. It is one flat ASAP7 block at 1.125 GHz with 18
correlation lanes, about 62,000 cells and seven SRAM macros.

![Routed layout, run route-03](runs/route-03.png)

## Targets and results

The table gives each target of the requirements against the latest measured
figure. Layout and sign-off figures come from run signoff-03 (`runs/`), the
sign-off command's whole run in both modes on the routed layout of route-03,
built from the RTL and flow of commit `541d4bd`; the outline was frozen at
that size in `4626721`. Testbench figures come from `make bench` at the same
RTL. SRAM timing and power rest on typical-only views and are estimates, and
the IR drop rests on assumed feed points.

| Target | Goal | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 889 ps | setup slack +20.7 ps | signoff-03 | met |
| Hold at FF | no violation | hold slack +11.5 ps | signoff-03 | met |
| Setup and hold uncertainty | 27 ps and 10 ps | in the constraints, checked by the sdc check | signoff-03 | met |
| Throughput | at most 3000 cycles per 1000 samples | 3000 | bench `test=workload` | met |
| Result latency | at most 100,000 cycles | 27,908 (the solver's cycle model gives at most 56,142 after the statistics) | bench `test=workload` | met |
| Utilization at RTL freeze | 54% | 54.33% (58.23% routed) | signoff scripts on route-03 | met |
| Outline | 3:2, long side north | 217.08 x 144.72 um core, frozen | place-02 | met |
| SLVT share | at most 35% | 8.3% | signoff scripts on route-03 | met |
| RVT share | at least 30% | 74.5% | signoff scripts on route-03 | met |
| Static IR drop | at most 3% per rail | 2.28% (estimate) | signoff-03 | met |
| Cells | about 50,000 (estimate) | 62,332 synthesized at L = 18 | signoff-03 | planned size corrected to about 62,000 |
| Leakage at TT | recorded before and after Vt recovery | 0.988 mW before | signoff-03 | after: open |
| Coverage | 90% of lines and branches | 99.76% and 99.56% | `make function` | met |

The block is flat and has one level, so flat timing across a hierarchy
does not apply: the sign-off command times the whole layout at once.

## Closed and open

Closed: the specification, port interface and arithmetic rules; the Python
reference model with its generated cases; the full-size RTL of every unit at
L = 18, now frozen with the outline and the pin order; the self-checking
testbench (12 runs, all passing), coverage and mutants; constraints in both
modes; the flow from synthesis to GDS; the sign-off command's whole run,
which ended SIGNOFF PASS (signoff-03), and `make signoff` from a clean
checkout, which rebuilt the same layout bit for bit and passed again
(signoff-04).

Open, so the block is not signed off:

- The own four-state run of the final netlist fails: scan_out[1] to [7]
  stay unknown after reset, because their chains end on registers without
  reset. It stands in `signoff/pending`.
- Leakage recovery towards RVT and the leakage after it are not done.

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs the model's
unit tests, checks the committed cases against the model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, and runs the flow
through global placement with its checks, the equivalence proof and the
early sign-off. It takes about eight minutes on 15 cores.

`make signoff` rebuilds the layout to GDS (`make final gds`), runs the
sign-off command whole, and then the project's own scripts
(`make signoff-scripts`): scan shift through every chain, a four-state run
of the final netlist, pin order, clock slew, clock skew, Vt mix and
utilization. A whole run needs about 36 GB and 35 minutes on 8 cores.

Other targets: `make bench` (testbench only), `make cases` (regenerate
`tests/cases`), `make place` (synthesis to setup repair), `make cts`,
`make route`, `make final`, `make gds`, `make picture`, `make vt-mix`,
`make utilization`, `make check-floorplan`.

Required tools: the sign-off command `signoff` (its verdict is the project's
sign-off), Verilator, OpenROAD, Yosys, KLayout, Python 3.11 and the ASAP7
platform of OpenROAD-flow-scripts. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the block specification with floorplan and clocking
- `doc/interface.rst`: ports, beats, result words, ring map and resets
- `doc/algorithms.rst`: the integer rules of the statistics and the solver
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for integration into the SoC
- `runs/`: the run table and a record of each decisive run
