# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

![Routed layout](runs/layout.png)

The picture shows the cells of the detailed-routed database of run pass4b,
each channel in its own colour, with the snapshot SRAMs along the north edge
and the orbit and fix SRAMs in the south-west.

The design is not signed off. The last whole `signoff run` (pass3,
`runs/full-pass.rst`) ended in SIGNOFF FAIL on size, rtl, slack and
electrical. Since then the specification's size ceiling was corrected
(size now passes at 154,919 logic cells), the core reset is distributed
through one registered copy per unit, the BeiDou residual was fixed, every
signal port has a buffer, and the clock trees were rebuilt to an insertion
budget. Run pass4b took that design through detailed routing (18 rect-only
router violations left on three clock nets) and the ECO stage's repairs,
whose last step, detailed routing of the changed nets, failed with 266 nets
left open, so pass4b has no GDS and no whole `signoff run` has been made on
it. Each known miss is a row of
`signoff/pending`.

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
| whole `signoff run`, both modes | SIGNOFF PASS | SIGNOFF FAIL: size, rtl, slack, electrical (24 passed); not yet run on pass4b | pass3, 4aff1cd |
| bench on RTL, 12 runs | all pass | all pass | testgaps, 7f5021c |
| pass interval (`bench_pass_cycles`) | at most 4,096 core cycles | 4,096 | testgaps, 7f5021c |
| iteration of one group (`bench_iteration_cycles`) | no goal | 8,496 core cycles | testgaps, 7f5021c |
| mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20; the five survivors cannot change an output (`runs/bench.rst`) | testgaps, 7f5021c |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.3% | testgaps, 7f5021c |
| gatesim, equiv | all pass | pass on pass3; not run on the current RTL | pass3, 4aff1cd |
| RTL against the routed netlist (`rtl`) | pass | fail on pass3 (RTL of 0f6ca96); not run on the current RTL | pass3, 4aff1cd |
| logic cells (specification's `cells` = 310,000) | signoff's size check | 154,919, pass | pass4b synthesis, 43f4740 |
| channels | 8 to 16 | 8 | trial-synth-12 |
| setup WNS, SS | 0 ps | +9.5 ps after the ECO stage (-42.1 ps over 27 endpoints before), the flow's extraction | pass4b, 4bc38f7 with c80e105's ECO fix |
| hold WNS at FF | 0 ps | +5.0 ps func after the ECO stage (-12.3 ps on 183 endpoints before), +12.8 ps shift with no repair, the flow's extraction; 3,343 hold cells before routing | pass4b, 4bc38f7 with c80e105's ECO fix |
| slew, capacitance, port buffers | none over | 1,986 slew pins at SS and 2,234 at FF after the ECO stage, mostly SE pins of cloned enable gates (repair does not see them on its estimate); 0 capacitance pins; every switching port buffered (flow's own check) | pass4b, 4bc38f7 with c80e105's ECO fix |
| router violations | 0 | 18 rect-only, on three double-width clock nets | pass4b, 4bc38f7 |
| DRC, LVS | clean | 0 in 108 windows, pass; not run on pass4b | pass3, 4aff1cd |
| detailed routing, 8 threads | fits the machine | 73 min, 23.9 GB peak (pass3: 2 h 25 min, 47.5 GB) | pass4b, 4bc38f7 (`runs/route-memory.rst`) |
| static IR drop | 3% per rail | 0.83% (5.8 mV), SRAM power an estimate | power3-dc60250 |
| power in the workload, TT | none | 44.1 mW, SRAM power an estimate | power3-dc60250 |
| SLVT share of cells | at most 25% | 16.4% | pass3, 4aff1cd |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 452.7 / 474.7 / 466.8 ps (core / h / q), extracted, missed after three designs; design C 449.2 ps (estimate) | pass4b, 4bc38f7; pass4c (`runs/closure-clocks.rst`) |
| skew within a domain | 80 ps at both corners | SS 69.4 / 72.9 / 104.4 ps, FF 41.9 / 50.6 / 62.7 ps (core / h / q), extracted; clk_q at SS missed | pass4b, 4bc38f7 |
| cross-ratio alignment, worst pair | 80 ps at both corners | all 6 pairs pass at both corners, worst 75.0 ps (clk_q to clk_core, SS), extracted (`runs/cross-ratio-pass4b.txt`) | pass4b, 4bc38f7 |
| scan shift simulation, 8 chains | every bit after the chain length | pass on pass3; not run on pass4b | pass3, 4aff1cd |
| four-state reset simulation | no unknown control output | pass, 8 runs on the RTL and the synthesized netlist | resetsim-43f4740 (netlist of pass4b) |

Open: insertion delay misses its target in all three tree designs (the
trunk, mux and gate take about 140 ps before the tree starts, and the tree
must cross 227 um to the farthest corner), and clk_q's skew at SS misses by
24 ps. The ECO stage's final routing leaves nets open on a routed database. pass4b's routed database carries
18 rect-only violations, which the flow avoids from pass4c on (not yet
routed), and slew misses on the cloned gates' test-enable nets, which neither the
clock stage nor the ECO stage's repair sees on its own estimate. The whole
sign-off run, gatesim, equiv, rtl, the clock report at both corners and the
scan simulation wait for a routed pass of the current flow. A clk_h reset
during a pass can lose a capture armed right after it (review row R19).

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
| `make views` | the hand-off views: timing models of both corners, abstract, netlist, SPEF, SDC |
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
