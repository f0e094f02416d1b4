# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

![Layout after clock trees and global routing](runs/layout.png)

The picture shows the cells by unit after clock trees and global routing
(run pass2-e5a96b9): SRAMs dark grey, channels blue, solver green, predictor
orange, host interface magenta, sequencer yellow, orbit memory teal.

The design is not signed off. The flow runs from synthesis through clock
trees and global routing with no overflow. Detailed routing was stopped in
the first routed pass after two iterations (49,423 and then 6,292
violations, about 35 minutes each), so no GDS exists yet and the whole `signoff run` has not been made. RTL freeze is
not declared, because the clock-gating structure is the next RTL change that
the clock report calls for (see `runs/clock-tree.rst`).

## Targets and results

Run names are in `runs/README.rst`; a ci- run is `.ci/run` on a clean clone of
that commit. Figures marked "estimate" use parasitics estimated from
placement, not extracted ones.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| bench on RTL, 12 runs | all pass | all pass | ci-e5a96b9, e5a96b9 |
| pass interval (`bench_pass_cycles`) | at most 4,096 core cycles | 4,096 | ci-e5a96b9, e5a96b9 |
| iteration of one group (`bench_iteration_cycles`) | no goal | 8,496 core cycles | ci-e5a96b9, e5a96b9 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | ci-e5a96b9, e5a96b9 |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.2% | ci-e5a96b9, e5a96b9 |
| bench on the synthesized and placed netlists (gatesim) | all pass | 96 of 96 runs pass | gatesim-pass2 (`--only gatesim` on the placed database) |
| equivalence, synthesized against placed netlist | pass | pass (functional mode) | equiv-pass2 (`--only equiv` on the placed database) |
| RTL against placed netlist (`rtl` check) | pass | fails on register correspondence (3,711 of 20,327), no functional difference found | rtl-pass2, `runs/rtl-check.rst` |
| cells (specification ceiling, 1.5 times allowed) | 150,000 logic cells | 157,254 (171,360 after synthesis) | size-pass2, missed |
| channels | 8 to 16 | 8 | trial-synth-12 |
| starting utilization, aspect | 56%, 1.4:1 | 55.8%, 1.400 (core 267.68 x 191.16 um) | ci-e5a96b9, e5a96b9 |
| placed WNS clk_core / clk_h / clk_q at SS | -47 / -94 / -188 ps | -46.7 / met / met | ci-e5a96b9, e5a96b9 |
| global route overflow | 0 | 0 | pass2-e5a96b9 |
| WNS / TNS at SS after global route, functional SDC | 0 ps | -4.0 / -5.8 ps, estimate | pass2-e5a96b9 |
| SLVT share of cells | at most 25% | 16.4% | pass2-e5a96b9 |
| utilization after global route | none | 61.9% | pass2-e5a96b9 |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 799 / 694 / 746 ps (core / h / q), estimate, missed | pass2-e5a96b9 |
| skew within a domain, SS | 80 ps | 365 / 128 / 122 ps, estimate, missed | pass2-e5a96b9 |
| cross-ratio alignment, worst pair at SS | 80 ps | -305 ps (clk_q to clk_core), estimate, missed | pass2-e5a96b9 |
| scan shift simulation, 8 chains | every bit after the chain length | pass on the global-routed netlist (renamed copy) | pass2-e5a96b9 |
| four-state reset simulation | no unknown control output | pass on RTL and synthesized netlist | pass2-e5a96b9 |
| detailed route DRC | 0 | stopped at 6,292 violations after two iterations | pass2-e5a96b9 |
| setup and hold at both corners, extracted | 0 ps | not run | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run (no GDS) | |

Open: the cell count is over the specification's ceiling, because each
channel takes four samples a core cycle into 16 saturating sums (about
14,000 cells a channel, `runs/trial-synthesis.rst`). Clock insertion, skew
and cross-ratio alignment miss their targets because a channel register is
reached through three levels of clock gating (`runs/clock-tree.rst`).
Detailed routing needs the wiring moved off M2 (`runs/first-routed-pass.rst`).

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
| `make cts`, `make route`, `make final` | the flow to clock trees, to detailed routing, and to the GDS |
| `make signoff` | the GDS, the whole `signoff run`, and the scan, reset and clock checks below |
| `make scan-sim` | flushes a pattern through every scan chain of the final netlist |
| `make reset-sim` | four-state reset simulation of the RTL and the synthesized netlist |
| `make targets` | insertion, skew, cross-ratio alignment, utilization and SLVT share at both corners |
| `make views` | the hand-off views: timing models of both corners, abstract, netlist, SPEF, SDC |
| `make image` | draws `runs/layout.png` from a database (`IMAGE_DB`) |

`make test` runs `scripts/ci.sh`: `signoff run signoff/crepe_hse.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops on
an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
or an unconnected supply pin), `signoff run --early` on the placed database,
and the floorplan and scan check. It took about 25 minutes in run ci-e5a96b9.
Each flow stage is redone only when the content of its inputs changes.

The clock report (`make targets`) is the project's own check of the targets
that `signoff` does not measure. Its cross-ratio report,
`build/crepe_hse/reports/cross_ratio.txt`, is a hand-off deliverable.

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
