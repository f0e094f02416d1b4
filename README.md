# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

![Routed layout](runs/layout.png)

The picture shows the cells of the final database of run pass5, each channel
in its own colour, with the snapshot SRAMs along the north edge and the orbit
and fix SRAMs in the south-west.

The design is not signed off. The last whole `make signoff` (run pass5,
`runs/closure-pass5.rst`) ended in SIGNOFF FAIL, with 21 checks passed and
rtl, routing, drc, lvs, slack, clocks, electrical and record failed. Setup
and hold in func mode pass at every corner, and size, gatesim, equiv, power
and IR pass. Routing, drc and lvs failed because the ECO stage wrote its
database after extraction, which drops the router's patches. That is fixed,
and on the routed database with the patches kept, `signoff run --only
drc,lvs,routing` passes all three (run pass5-layout). Still open are shift hold on eight scan inputs, slew on a
few dozen pins, clock pin slew at TT, and the clock insertion and skew
targets. Each known miss is a row of `signoff/pending`.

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
| whole `make signoff`, both modes | SIGNOFF PASS | SIGNOFF FAIL: rtl, routing, drc, lvs, slack, clocks, electrical, record (21 passed) | pass5, 8b6cff8 |
| bench on RTL, 12 runs | all pass | all pass (sign-off's bench, 16 of 16 items) | pass5, 8b6cff8 |
| pass interval (`bench_pass_cycles`) | at most 4,096 core cycles | 4,096 | pass5, 8b6cff8 |
| iteration of one group (`bench_iteration_cycles`) | no goal | 8,496 core cycles | pass5, 8b6cff8 |
| mutants caught, all modules / control | 85% / 70% | pass (sign-off's mutants check); 28 of 30 / 17 of 20 in testgaps, the five survivors cannot change an output (`runs/bench.rst`) | pass5, 8b6cff8; testgaps, 7f5021c |
| coverage, lines / branches | 90% / 90% | pass (sign-off's coverage check); 98.6% / 97.3% in testgaps | pass5, 8b6cff8; testgaps, 7f5021c |
| gatesim, equiv | all pass | pass (24 of 24, 6 of 6) | pass5, 8b6cff8 |
| RTL against the routed netlist (`rtl`) | pass | every register paired; the check fails only because the pending row for it was still listed, now removed | pass5, 8b6cff8 |
| logic cells (specification's `cells` = 310,000) | signoff's size check | 154,919, pass | pass5, 8b6cff8 |
| channels | 8 to 16 | 8 | trial-synth-12 |
| setup WNS, SS | 0 ps | +5.0 ps in func (sign-off); -63.8 ps before the threshold swaps | pass5, 8b6cff8 |
| hold WNS | 0 ps | func +9.6 / +7.5 / +2.6 ps at SS / TT / FF, pass; shift -60.2 / -46.1 / -37.3 ps on scan_in[4] to SI pins, fail | pass5, 8b6cff8 |
| slew, capacitance, port buffers | none over | slew 26 / 52 / 138 pins at SS / TT / FF (worst 331 ps at SS against 320); capacitance and port buffers pass | pass5, 8b6cff8 |
| clock pin slew at TT | 60 ps (kit) | 118 ps on 1,671 of 20,491 pins, fail | pass5, 8b6cff8 |
| router violations, DRC, LVS | 0, clean | in the whole run routing, drc and lvs failed on router patches lost at extraction; with the patches kept all three pass (0 router violations, 0 DRC markers judged in 108 windows, LVS traced to the cell pins) | pass5, 8b6cff8; pass5-layout, ccb85fd |
| detailed routing, 8 threads | fits the machine | 47.6 min and 24.0 GB (first routing), 51.3 min and 25.7 GB (ECO routing) | pass5, 8b6cff8 |
| static IR drop | 3% per rail | 0.60% (4.2 mV), SRAM power an estimate | pass5, 8b6cff8 |
| power in the workload, TT | none | 41.1 mW, SRAM power an estimate | pass5, 8b6cff8 |
| SLVT share of cells | at most 25% | 16.6% | pass5, 8b6cff8 |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 430.6 / 426.6 / 414.0 ps (core / h / q); core and h missed after three tree designs | pass5, 8b6cff8 |
| skew within a domain | 80 ps at both corners | SS 84.1 / 69.9 / 88.7 ps, FF 39.3 / 47.5 / 60.0 ps (core / h / q); core and q missed at SS | pass5, 8b6cff8 |
| cross-ratio alignment, worst pair | 80 ps at both corners | all 6 pairs pass at both corners, worst 71.0 ps (clk_q to clk_core, SS) (`runs/cross-ratio-pass5.txt`) | pass5, 8b6cff8 |
| scan shift simulation, 8 chains | every bit after the chain length | pass, chains of 2,560 or 2,561 flops | pass5, 8b6cff8 |
| four-state reset simulation | no unknown control output | pass, 8 runs on the RTL and the synthesized netlist | pass5, 8b6cff8 |

Open: shift hold on eight scan inputs into channel 2, slew on a few dozen
pins, clock pin slew at TT (the leaf drivers take up to 16 registers), and
insertion delay and skew. Insertion misses its target in all three tree
designs (the trunk, mux and gate take about 140 ps before the tree starts,
and the tree must cross 227 um to the farthest corner). The ECO stage routes
every net again, which moved setup by 81 ps in pass5, and threshold swaps on
the routed database then recover it. A clk_h reset during a pass can lose a
capture armed right after it (review row R19).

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
| `make signoff` | the GDS, the whole `signoff run`, and the scan, reset and clock checks below |
| `make scan-sim` | flushes a pattern through every scan chain of the final netlist |
| `make reset-sim` | four-state reset simulation of the RTL and a netlist (`RESET_SIM_NETLIST`, default the synthesized one) |
| `make targets` | insertion, skew, cross-ratio alignment, utilization and SLVT share at both corners |
| `make views` | the hand-off views: GDS, abstract, netlist, SPEF and timing models of both corners, both SDCs and the cross-ratio report |
| `make image` | draws `runs/layout.png` from a database (`IMAGE_DB`) |

`make test` runs `scripts/ci.sh`: `signoff run signoff/crepe_hse.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops on
an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
or an unconnected supply pin), `signoff run --early` on the placed database,
and the floorplan and scan check. It took about 25 minutes in run ci-79364c9.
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
