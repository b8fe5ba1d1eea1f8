# Tamega-ALF

Tamega-ALF is the AVS3 adaptive loop filter (ALF) and enhanced sample offset
(ESAO) parameter estimator of a broadcast encoder SoC. It takes deblocked
and original samples of one 2160p25 4:2:0 10-bit program over a 96-bit
valid/ready bus, gathers the correlation and offset statistics of every
picture, fits the filters by fixed-point LDL^T, merges luma regions, chooses
filter and band counts by rate and distortion, and sends the parameters on a
64-bit result stream. It is one flat ASAP7 block at 1.125 GHz with 18
correlation lanes, about 62,000 cells and seven SRAM macros.

![Placed layout, run place-02](runs/place-02.png)

## Targets and results

The table gives each target of the requirements against the latest measured
figure. Testbench figures come from commit `7b6d30c` (`make bench`). Layout
figures come from run place-02 in `runs/`, which run place-03 repeated
exactly from a clean checkout of commit `7b6d30c`.

| Target | Goal | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS with OCV | 889 ps | +23.8 ps WNS, ideal clocks | place-02 | placed only |
| Hold at FF | met | not yet run (no clock tree) | - | open |
| Throughput | at most 3000 cycles per 1000 samples | 3000 | bench `test=workload` | met |
| Result latency | at most 100,000 cycles | 27,908 (worst case by the solver's cycle model 56,142 after the statistics) | bench `test=workload` | met |
| Utilization at freeze | 54% | 54.3% at floorplan, 55.1% placed | place-02 | outline not frozen |
| Outline | 3:2, long side north | 217.08 x 144.72 um core | place-02 | met |
| SLVT share | at most 35% | 9.7% | place-02 | met at placement |
| RVT share | at least 30% | 68.4% | place-02 | met at placement |
| Static IR drop | at most 3% per rail | not yet run | - | open |
| Cells | about 50,000 (estimate) | 62,205 at L = 18 | first synthesis, place-01 | planned size corrected |
| Leakage at TT | recorded before and after recovery | not yet run | - | open |

## Closed and open

Closed: the specification, port interface and arithmetic rules; the Python
reference model with its generated cases; the full-size RTL of every unit at
L = 18; the self-checking testbench (12 runs, all passing); the sign-off
command's lock, design, bench and mutant checks; constraints in both modes;
the flow through placement with equivalence of the placed netlist to the RTL
and the early sign-off.

Open: scan stitching, clock trees, routing, GDS and the whole sign-off run;
hold at the fast corner; IR drop; leakage before and after Vt recovery;
coverage; RTL freeze with the outline and the pin order. The block is not
signed off.

## Using the repository

The test command is `make ci` (also run by `.ci/run`). It runs the model's
unit tests, checks the committed cases against the model, runs the sign-off
command's lock, design, bench and mutant checks, and runs the flow through
global placement with its checks, the equivalence proof and the early
sign-off. It takes about seven minutes on 15 cores.

Other targets: `make bench` (testbench only), `make cases` (regenerate
`tests/cases`), `make place` (synthesis to setup repair), `make picture`,
`make vt-mix`, `make utilization`, `make check-floorplan`.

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
