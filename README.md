# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

![Routed layout](runs/layout.png)

The picture shows the cells of the final database of release 1.0, each
channel in its own colour, with the snapshot SRAMs along the north edge and
the orbit and fix SRAMs in the south-west.

The design is not signed off. Release 1.0 (`runs/release-1.0.rst`) is one
`make signoff` on a clean checkout of commit 5832862, and it ended in
SIGNOFF FAIL with 25 checks passed, slack and record failed, and clocks and
electrical open. Setup and hold in func mode pass at every corner, and
routing, DRC, LVS, size, gatesim, equiv, power and IR pass. Slack fails on
two shift-mode paths, one scan input at -5.4 ps at SS and the forwarded
`clk_h_out` at -10.7 ps at FF, and record failed only because its pending
row had nothing left under it. Slew on a few dozen pins, clock pin slew on 4
pins, and clk_core's insertion and skew stay open. Each known miss is a row
of `signoff/pending`.

The RTL was frozen at commit 42c7728 (`runs/rtl-freeze.rst`). Two changes
followed, each with its reason in its commit: the core reset copies
(43f4740, for the setup misses of pass3, reviewed before it was built,
review rows R10 to R18) and the BeiDou residual (9e3600c, for a start that
never converged, row R9). Die 267.516 x 191.700 um and core (1.080, 1.080)
to (266.436, 190.620) um are fixed; the floorplan draws them and prints the
starting utilization, 56.0% for the current netlist.

## Targets and results

Run names are in `runs/README.rst`; a ci- run is `.ci/run` on a clean clone of
that commit. Figures marked "estimate" use parasitics estimated from
placement or global routes, not extracted ones.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| whole `make signoff`, both modes | SIGNOFF PASS | SIGNOFF FAIL: slack, record failed; clocks, electrical open (25 passed) | release 1.0, 5832862 |
| bench on RTL, 12 runs | all pass | all pass (sign-off's bench, 16 of 16 items) | release 1.0, 5832862 |
| pass interval (`bench_pass_cycles`) | at most 4,096 core cycles | 4,096 | release 1.0, 5832862 |
| iteration of one group (`bench_iteration_cycles`) | no goal | 8,496 core cycles | release 1.0, 5832862 |
| mutants caught, all modules / control | 85% / 70% | 93.3% / 85.0% (sign-off's draw); the five survivors of testgaps cannot change an output (`runs/bench.rst`) | release 1.0, 5832862; testgaps, 7f5021c |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.3% | release 1.0, 5832862 |
| gatesim, equiv | all pass | pass (24 of 24, 6 of 6) | release 1.0, 5832862 |
| RTL against the routed netlist (`rtl`) | pass | pass | release 1.0, 5832862 |
| logic cells (specification's `cells` = 310,000) | signoff's size check | 154,919, pass | release 1.0, 5832862 |
| channels | 8 to 16 | 8 | trial-synth-12 |
| setup WNS, SS | 0 ps | +8.6 ps in func (sign-off); -62.7 ps before the threshold swaps | release 1.0, 5832862 |
| hold WNS | 0 ps | func +6.2 / +6.4 / +2.3 ps at SS / TT / FF, pass; shift -5.4 ps at SS on one scan input and -10.7 ps at FF on `clk_h_out`, fail | release 1.0, 5832862 |
| slew, capacitance, port buffers | none over | slew 34 / 62 / 125 pins at SS / TT / FF (worst 339 ps at SS against 320); capacitance and port buffers pass | release 1.0, 5832862 |
| clock pin slew at TT | 60 ps (kit) | 77.0 ps on 4 of 20,491 pins, fail (pass5: 1,671 pins) | release 1.0, 5832862 |
| router violations, DRC, LVS | 0, clean | 0 router violations, 0 DRC markers judged in 108 windows, LVS traced to the cell pins, all pass | release 1.0, 5832862 |
| detailed routing, 8 threads | fits the machine | 46.1 min and 23.8 GB (first routing), 49.0 min and 25.2 GB (ECO routing) | release 1.0, 5832862 |
| static IR drop | 3% per rail | 0.64% (4.45 mV) on VDD, 0.56% on VSS, SRAM power an estimate | release 1.0, 5832862 |
| power in the workload, TT | none | 41.0 mW, SRAM power an estimate | release 1.0, 5832862 |
| SLVT share of cells | at most 25% | 16.6% | release 1.0, 5832862 |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 432.3 / 399.4 / 399.3 ps (core / h / q); core missed after three tree designs | release 1.0, 5832862 |
| skew within a domain | 80 ps at both corners | SS 90.5 / 55.7 / 78.2 ps, FF 46.3 / 42.6 / 56.8 ps (core / h / q); core missed at SS | release 1.0, 5832862 |
| cross-ratio alignment, worst pair | 80 ps at both corners | all 6 pairs pass at both corners, worst 72.1 ps (clk_q to clk_core, SS) (`runs/cross-ratio-release-1.0.txt`) | release 1.0, 5832862 |
| scan shift simulation, 8 chains | every bit after the chain length | pass, chains of 2,560 or 2,561 flops | release 1.0, 5832862 |
| four-state reset simulation | no unknown control output | pass, 8 runs on the RTL and the synthesized netlist | release 1.0, 5832862 |
| hand-off views (`make views`) | every view from the final database | built in 446 s, listed in `doc/integration.rst` | release 1.0, 5832862 |

Open: shift hold on one scan input at SS and on `clk_h_out` at FF, slew on
a few nets that the ECO stage's routing lengthened, clock pin slew on the 4
loads of one cloned enable gate, and clk_core's insertion delay and skew.
Insertion misses its target in all three tree designs (the trunk, mux and
gate take about 140 ps before the tree starts, and the tree must cross
227 um to the farthest corner). The ECO stage routes every net again, which
moved setup by about 70 ps in pass5 and in release 1.0, and threshold swaps
on the routed database then recover it. A clk_h reset during a pass can lose
a capture armed right after it (review row R19). The repository keeps no
tags, so release 1.0 is marked by this table and its record.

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
| `make cts`, `make route`, `make eco`, `make final` | the flow to clock trees, to detailed routing, through the ECO stage, and to the GDS |
| `make signoff` | the GDS, the whole `signoff run`, and the scan, reset and clock checks below; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `make scan-sim` | flushes a pattern through every scan chain of the final netlist |
| `make reset-sim` | four-state reset simulation of the RTL and a netlist (`RESET_SIM_NETLIST`, default the synthesized one) |
| `make targets` | insertion, skew, cross-ratio alignment, utilization and SLVT share at both corners |
| `make views` | the hand-off views: GDS, abstract, netlist, SPEF and timing models of both corners, both SDCs and the cross-ratio report |
| `make image` | draws `runs/layout.png` from a database (`IMAGE_DB`) |

`make test` runs `scripts/ci.sh`: `signoff run signoff/crepe_hse.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops on
an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
or an unconnected supply pin), `signoff run --early` on the placed database,
and the floorplan and scan check. It took about 24 minutes in run ci-167c3d9.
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
