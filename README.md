# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

![Routed layout](runs/layout.png)

The picture shows the cells of the routed database by unit (run pass3):
SRAMs dark grey, channels blue, solver green, predictor orange, host
interface magenta, sequencer yellow, orbit memory teal.

The design is not signed off. The first full pass (pass3, `runs/full-pass.rst`)
routed the block to a GDS with no router or DRC violation, and the whole
`signoff run` in both modes ended in SIGNOFF FAIL on four checks: size, rtl,
slack and electrical. Each miss is a row of `signoff/pending`.

The RTL is frozen as of commit 42c7728 (`runs/rtl-freeze.rst`): 166,464
synthesized cells, 154,703 logic cells, die 267.516 x 191.700 um, core
265.356 x 189.540 um, 55.9% starting utilization. pass3 was made on the RTL
of 0f6ca96, before the last two RTL changes, so the frozen RTL has not been
routed yet. An RTL change after freeze needs a reason from a report, the
design review or a failing test, written in its commit and run record.

## Targets and results

Run names are in `runs/README.rst`; a ci- run is `.ci/run` on a clean clone of
that commit. Figures marked "estimate" use parasitics estimated from
placement, not extracted ones.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| whole `signoff run`, both modes | SIGNOFF PASS | SIGNOFF FAIL: size, rtl, slack, electrical (24 passed) | pass3, 4aff1cd |
| bench on RTL, 12 runs | all pass | all pass | pass3, 4aff1cd |
| pass interval (`bench_pass_cycles`) | at most 4,096 core cycles | 4,096 | pass3, 4aff1cd |
| iteration of one group (`bench_iteration_cycles`) | no goal | 8,496 core cycles | pass3, 4aff1cd |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | pass3, 4aff1cd; the same on the frozen RTL with the new case (98a4aac) |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.2% | pass3, 4aff1cd |
| gatesim, synthesized and routed netlists | all pass | pass | pass3, 4aff1cd |
| equiv, synthesized against routed netlist | pass | pass | pass3, 4aff1cd |
| RTL against routed netlist (`rtl`) | pass | fail, 3,711 registers unpaired; passes on the frozen RTL's synthesized netlist | pass3, 4aff1cd; rtl-fix-2 (`runs/rtl-check.rst`) |
| logic cells (1.5 times the planned 100,000) | 150,000 | 157,254 (pass3), 154,703 (frozen RTL), missed | pass3; frz-42c7728 |
| channels | 8 to 16 | 8 | trial-synth-12 |
| setup WNS, SS, extracted | 0 ps | -50.9 ps (327 endpoints) | pass3, 4aff1cd |
| hold WNS, FF, extracted | 0 ps | -17.2 ps func, -28.6 ps shift | pass3, 4aff1cd |
| slew, capacitance, port buffers | none over | 61 slew pins, 1 capacitance pin, 72 ports unbuffered | pass3, 4aff1cd |
| router violations, DRC, LVS | 0, clean, clean | 0, 0 (108 windows), pass | pass3, 4aff1cd |
| static IR drop | 3% per rail | 0.83% (5.8 mV), SRAM power an estimate | power3-dc60250 |
| power in the workload, TT | none | 44.1 mW, SRAM power an estimate | power3-dc60250 |
| SLVT share of cells | at most 25% | 16.4% | pass3, 4aff1cd |
| utilization, routed | none | 61.9% | pass3, 4aff1cd |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 615.0 / 591.8 / 627.5 ps (core / h / q), missed | pass3, 4aff1cd |
| skew within a domain, SS | 80 ps | 265.8 / 113.0 / 89.6 ps, missed | pass3, 4aff1cd |
| cross-ratio alignment, worst pair | 80 ps at both corners | -269.3 ps (clk_q to clk_core, SS), 2 of 6 pairs pass at SS, missed | pass3, 4aff1cd (`runs/cross-ratio-pass3.txt`) |
| scan shift simulation, 8 chains | every bit after the chain length | pass on the routed netlist | pass3, 4aff1cd |
| four-state reset simulation | no unknown control output | pass on RTL, synthesized and routed netlists | pass3, 4aff1cd; routed netlist with 31e6f9c |

Open: the cell count is over the specification's ceiling, because each
channel takes four samples a core cycle into 16 saturating sums (about
14,400 cells a channel). Clock insertion, skew and cross-ratio alignment miss
their targets (review row R6; the frozen RTL's shallower trees are measured
in `runs/rtl-freeze.rst` from placement only). The setup misses come from the
core reset launched at the end of the root delay chain, and the hold, slew and
capacitance misses are for the ECO stage (`make eco`), which has been tried
only on a global-routed database.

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
