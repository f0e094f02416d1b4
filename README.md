# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

![Placement](runs/placement.png)

The design is not signed off. It is built through placement: the RTL, the
bench, the reference model, the constraints and the flow to a placed and
scan-stitched database. Clock trees, routing, GDS and the whole sign-off run
come next. No sign-off run of the full command has been made yet, so no check
beyond those in the table below has a verdict.

## Targets and results

Run names are in `runs/README.rst`; a ci- run is `.ci/run` on a clean clone of that commit. Slack is at SS before the clock tree, with
ideal clocks and estimated parasitics.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| bench on RTL, 12 runs | all pass | all pass, 3.5 s together | ci-fd41a09, fd41a09 |
| pass interval (`bench_pass_cycles`) | at most 4,096 core cycles | 4,096 | ci-fd41a09, fd41a09 |
| iteration of one group (`bench_iteration_cycles`) | no goal | 8,496 core cycles | ci-fd41a09, fd41a09 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | ci-fd41a09, fd41a09 |
| cells (specification ceiling) | 100,000 | 176,602 after synthesis | ci-fd41a09, fd41a09 |
| channels | 8 to 16 | 8 | trial-synth-12 |
| starting utilization, aspect | 56%, 1.4:1 | 55.7%, 1.400 (die 272.05 x 194.94 um) | ci-fd41a09, fd41a09 |
| placed cell area, utilization | none | 30,554 um2, 59% | ci-fd41a09, fd41a09 |
| placed WNS clk_core | no worse than -47 ps at placement | -51.1 ps (TNS -5,805 ps) | ci-fd41a09, fd41a09 |
| placed WNS clk_h | no worse than -94 ps at placement | -36.6 ps | ci-fd41a09, fd41a09 |
| placed WNS clk_q | no worse than -188 ps at placement | met | ci-fd41a09, fd41a09 |
| scan chains | 8, balanced within 10% | 8 of 2,584 or 2,585 flops, 3 lockup latches | ci-fd41a09, fd41a09 |
| constraints and taps (`signoff run --early`) | pass | PARTIAL with every judged check passed | ci-fd41a09, fd41a09 |
| floorplan and scan targets (own check) | pass | all passed | ci-fd41a09, fd41a09 |
| setup and hold at both corners, extracted | 0 ps | not run | |
| skew within a domain | 80 ps | not run (no clock tree) | |
| insertion delay | 350 ps core, 420 ps divided | not run (no clock tree) | |
| cross-ratio alignment | 80 ps | not run (no clock tree) | |
| SLVT share of cells | at most 25% | not measured | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run (not routed) | |

Open: the cell count is 1.8 times the specification's ceiling, because each
channel takes four samples a core cycle into 16 saturating sums (about 14,500
cells a channel), and clk_core misses the placement target by 4 ps on the
channel read mux that pass control addresses. Both are recorded in `runs/`.

## Using the repository

You need these tools on the PATH: `signoff` (the sign-off command), OpenROAD
and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow.
Python 3 with NumPy runs the reference model.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (the command that CI runs) |
| `make bench` | the bench on the RTL through `signoff run --only lock,design,bench` |
| `make cases` | regenerates the bench's case files from the reference model |
| `make place` | synthesis and the flow through placement, into `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make image` | draws `runs/placement.png` from the placed database |

`make test` runs `scripts/ci.sh`: `signoff run signoff/crepe_hse.toml --only
lock,design,bench,mutants`, the flow through placement (which stops on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply pin), `signoff run --early` on the placed database, and
the floorplan and scan check. It took 28 minutes on 8 threads in run ci-fd41a09. Each
flow stage is redone only when the content of its inputs changes.

`build/` is a local folder, or a link to one, and is never committed. The
`signoff` command is the project's sign-off: only its SIGNOFF PASS signs the
design off.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/predictor.rst`, `doc/solver.rst`: the arithmetic of the predictor and the solver
- `doc/design_review.rst`: the review of the plan
- `doc/integration.rst`: integration notes
- `runs/`: the run table and the records of the runs that decided something
